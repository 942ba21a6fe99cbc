--- a/tb/svx_tb.sv
+++ b/tb/svx_tb.sv
@@ -1546,11 +1546,9 @@
   endtask
 
   // ==================================================================
-  // Test: BIST start on each edge of a table access
+  // Test: BIST start on the edges of each kind of access
   // ==================================================================
 
-  localparam int EDGE_TARGETS = 11;
-
   realtime axi_edge_time;
 
   always @(posedge axi_clk)
@@ -1560,6 +1558,7 @@
   int edge_misplaced  = 0;
   int edge_mismatches = 0;
   int edge_bist_runs  = 0;
+  int edge_bist_cut   = 0;
   int edge_refusals   = 0;
 
   function automatic string response_name(logic [1:0] response);
@@ -1570,10 +1569,22 @@
     endcase
   endfunction
 
-  function automatic string start_name(bit running, bit rejected);
-    if (running)
-      return "BIST started";
-    return rejected ? "start refused" : "start lost";
+  function automatic string start_name(bit running, bit rejected, bit run);
+    string name;
+    if (!running)
+      return rejected ? "start refused" : "start lost";
+    name = run ? "BIST started with run set" : "BIST started";
+    return rejected ? {name, " and bist_rejected set"} : name;
+  endfunction
+
+  function automatic string outcome_name(access_outcome_t want);
+    if (want.started)
+      return want.refused ? "BIST, access refused" : "BIST, access done";
+    return want.refused ? "start and access refused" : "start refused";
+  endfunction
+
+  function automatic bit entry_access(access_kind_t kind);
+    return kind inside {TABLE_READ, TABLE_WRITE_HIGH, TABLE_WRITE_LOW};
   endfunction
 
   // The tck edge that leaves Update-DR comes 120 ns after the tck edge on
@@ -1588,56 +1599,130 @@
   // whose S has the parity that the target needs.
   //
   // BIST writes 0 to every word of both tables last, so after a run the
-  // entry must read 0 and a write made before the run cannot be seen. The
-  // write is checked in the entry only where the start was refused.
-  task automatic bist_edge_case(int engine, int table_id, bit write_case, int target,
-                                realtime period);
-    logic [63:0] loaded;
-    logic [63:0] entry_after;
-    logic [63:0] entry_want;
-    logic [31:0] written;
-    logic [31:0] value;
-    logic [31:0] status;
-    logic [31:0] bist_result;
-    logic [31:0] scanned;
-    logic [1:0]  response;
-    bit          completed;
-    bit          found;
-    bit          placed;
-    bit          access_refused;
-    int          entry;
-    int          updates;
-    int          accepts;
-    int          first;
-    int          passed;
-    int          arrival;
-    real         offset;
-    real         phase;
-    realtime     scan_edge;
-    realtime     reference;
-    realtime     update_time;
-    realtime     first_edge;
-    realtime     handshake;
-    bist_start_t want;
-    string       name;
-    string       result;
-    string       expected;
-    string       outcome;
-
-    entry   = 40 + target + (write_case ? 20 : 0);
-    loaded  = {8'hB0 | 8'(engine), 8'(target), 16'hC3A5,
-               8'h50 | 8'(table_id), 8'(entry), 16'h1E5D};
-    written = ~loaded[63:32];
-    name    = $sformatf("bist_edges: engine %0d %s %s start H+%0d", engine,
-                        table_id == 0 ? "geometry" : "scattering", write_case ? "write" : "read",
-                        target);
+  // entry must read 0 and a write made before the run cannot be seen. A
+  // staged low half is seen through a write of the high half made after
+  // BIST. Where the access reads or writes no entry, BIST is left to the
+  // core reset of the next case rather than run for its 1,285 edges, so
+  // those cases check that it started and not its result.
+  task automatic bist_edge_case(access_kind_t kind, int engine, int table_id, bit write_case,
+                                int target, realtime period);
+    logic [63:0]     loaded;
+    logic [63:0]     entry_after;
+    logic [63:0]     entry_want;
+    logic [31:0]     written;
+    logic [31:0]     high_after;
+    logic [31:0]     data_want;
+    logic [31:0]     register_after;
+    logic [31:0]     register_want;
+    logic [31:0]     value;
+    logic [31:0]     status;
+    logic [31:0]     bist_result;
+    logic [31:0]     scanned;
+    logic [15:0]     address;
+    logic [15:0]     register_address;
+    logic [1:0]      response;
+    bit              completed;
+    bit              found;
+    bit              placed;
+    int              entry;
+    int              updates;
+    int              accepts;
+    int              first;
+    int              passed;
+    int              arrival;
+    real             offset;
+    real             phase;
+    realtime         scan_edge;
+    realtime         reference;
+    realtime         update_time;
+    realtime         first_edge;
+    realtime         handshake;
+    access_outcome_t want;
+    string           table_name;
+    string           access;
+    string           register_name;
+    string           name;
+    string           result;
+    string           expected;
+
+    case (kind)
+      TABLE_READ:       entry = 40 + target;
+      TABLE_WRITE_HIGH: entry = 60 + target;
+      TABLE_WRITE_LOW:  entry = 80 + target;
+      TABLE_ABSENT:     entry = CONFIG_ENTRIES + target;
+      default:          entry = target;
+    endcase
+    loaded     = {8'hB0 | 8'(engine), 8'(target), 16'hC3A5,
+                  8'h50 | 8'(table_id), 8'(entry), 16'h1E5D};
+    written    = ~loaded[63:32];
+    high_after = ~loaded[63:32];
+    table_name = table_id == 0 ? "geometry" : "scattering";
+
+    register_address = REG_ID;
+    register_name    = "";
+    register_want    = ID_VALUE;
+    case (kind)
+      TABLE_READ: begin
+        address = table_address(engine, table_id, entry, 1'b0);
+        access  = $sformatf("engine %0d %s read", engine, table_name);
+      end
+      TABLE_WRITE_HIGH: begin
+        address = table_address(engine, table_id, entry, 1'b1);
+        access  = $sformatf("engine %0d %s high half write", engine, table_name);
+      end
+      TABLE_WRITE_LOW: begin
+        address = table_address(engine, table_id, entry, 1'b0);
+        written = ~loaded[31:0];
+        access  = $sformatf("engine %0d %s low half write", engine, table_name);
+      end
+      TABLE_ABSENT: begin
+        address = table_address(engine, table_id, entry, 1'b1);
+        access  = $sformatf("engine %0d configuration entry %0d %s", engine, entry,
+                            write_case ? "write" : "read");
+      end
+      TABLE_UNMAPPED: begin
+        address = table_address(engine, table_id, entry, 1'b0);
+        access  = $sformatf("engine %0d table 3 %s", engine, write_case ? "write" : "read");
+      end
+      REGISTER_READ: begin
+        address = REG_STATUS;
+        access  = "STATUS read";
+      end
+      RUN_WRITE_SET, RUN_WRITE_CLEAR: begin
+        address          = REG_CONTROL;
+        written          = kind == RUN_WRITE_SET ? 32'd1 : 32'd0;
+        access           = $sformatf("CONTROL write of run %0d", written);
+        register_address = REG_CONTROL;
+        register_name    = "CONTROL";
+      end
+      REGISTER_WRITE: begin
+        address          = REG_MARGIN;
+        written          = 32'h0000_A500 | 32'(target);
+        access           = "MARGIN write";
+        register_address = REG_MARGIN;
+        register_name    = "MARGIN";
+        register_want    = written;
+      end
+      READ_ONLY_WRITE: begin
+        address       = REG_ID;
+        access        = "ID write";
+        register_name = "ID";
+      end
+      default: begin
+        address = 16'h0024;
+        access  = "offset 0x0024 read";
+      end
+    endcase
+    name = $sformatf("bist_edges: %s start H+%0d", access, target);
     edge_cases++;
 
-    // refusal flag cleared, entry loaded and the low half staged
+    // refusal flag cleared, BIST ended, entry loaded and the low half staged
     core_reset(10);
     wait_cycles(4);
-    status_bit(STATUS_BIST_REJECTED, 1'b0);
-    table_write(engine, table_id, entry, loaded);
+    reg_expect(REG_STATUS, 32'h0, (32'd1 << STATUS_RUN) | (32'd1 << STATUS_BIST_RUNNING)
+                                  | (32'd1 << STATUS_BIST_REJECTED));
+    if (entry_access(kind))
+      table_write(engine, table_id, entry, loaded);
 
     // tck edge on which the scan begins
     found = 1'b0;
@@ -1669,10 +1754,9 @@
           @(posedge clk);
         @(negedge clk);
         if (write_case)
-          u_axi.write(table_address(engine, table_id, entry, 1'b1), written, 4'hF, response,
-                      completed);
+          u_axi.write(address, written, 4'hF, response, completed);
         else
-          u_axi.read(table_address(engine, table_id, entry, 1'b0), value, response, completed);
+          u_axi.read(address, value, response, completed);
       end
       begin
         wait (u_tap.updates != updates);
@@ -1694,40 +1778,60 @@
     reg_read(REG_STATUS, status);
     if (status[STATUS_BIST_RUNNING]) begin
       edge_bist_runs++;
-      wait_bist_done();
+      if (entry_access(kind))
+        wait_bist_done();
+      else
+        edge_bist_cut++;
     end else if (status[STATUS_BIST_REJECTED]) begin
       edge_refusals++;
     end
-    reg_read(REG_BIST, bist_result);
-    reg_read(table_address(engine, table_id, entry, 1'b0), entry_after[31:0]);
-    reg_read(table_address(engine, table_id, entry, 1'b1), entry_after[63:32]);
-    model_set(engine, table_id, entry, entry_after);
+    if (entry_access(kind)) begin
+      reg_read(REG_BIST, bist_result);
+      if (kind == TABLE_WRITE_LOW)
+        reg_write(table_address(engine, table_id, entry, 1'b1), high_after);
+      reg_read(table_address(engine, table_id, entry, 1'b0), entry_after[31:0]);
+      reg_read(table_address(engine, table_id, entry, 1'b1), entry_after[63:32]);
+      model_set(engine, table_id, entry, entry_after);
+    end else if (register_name != "") begin
+      reg_read(register_address, register_after);
+    end
 
     // expected outcome of the target edge
-    want           = bist_start(target, 1'b0, 1'b1, 1'b0, 0);
-    access_refused = table_access_refused(0, target);
-    if (want.started)
-      entry_want = '0;
-    else
-      entry_want = write_case ? {written, loaded[31:0]} : loaded;
-    if (access_refused)
-      outcome = "BIST, access refused";
-    else if (want.started)
-      outcome = "BIST, access done";
-    else
-      outcome = "start refused";
-
-    result   = $sformatf("%s, response %s, %s 0x%08h, BIST 0x%04h, entry 0x%016h",
-                         start_name(status[STATUS_BIST_RUNNING], status[STATUS_BIST_REJECTED]),
+    want = start_beside_access(kind, 0, target);
+    case (kind)
+      TABLE_READ:       data_want = want.refused ? 32'h0 : loaded[31:0];
+      REGISTER_READ:    data_want = (32'd1 << STATUS_IDLE)
+                                  | (32'(want.running_when_taken) << STATUS_BIST_RUNNING);
+      default:          data_want = 32'h0;
+    endcase
+    case (kind)
+      TABLE_WRITE_HIGH: entry_want = want.started ? 64'h0 : {written, loaded[31:0]};
+      TABLE_WRITE_LOW:  entry_want = {high_after, want.refused ? loaded[31:0] : written};
+      default:          entry_want = want.started ? 64'h0 : loaded;
+    endcase
+    if (kind == RUN_WRITE_SET)
+      register_want = 32'(want.run);
+    else if (kind == RUN_WRITE_CLEAR)
+      register_want = 32'h0;
+
+    result   = $sformatf("%s, response %s, %s 0x%08h",
+                         start_name(status[STATUS_BIST_RUNNING], status[STATUS_BIST_REJECTED],
+                                    status[STATUS_RUN]),
                          completed ? response_name(response) : "none",
-                         write_case ? "wrote" : "data", write_case ? written : value,
-                         bist_result[15:0], entry_after);
-    expected = $sformatf("%s, response %s, %s 0x%08h, BIST 0x%04h, entry 0x%016h",
-                         start_name(want.started, want.rejected),
-                         response_name(access_refused ? RESP_SLVERR : RESP_OKAY),
-                         write_case ? "wrote" : "data",
-                         write_case ? written : access_refused ? 32'h0 : loaded[31:0],
-                         want.started ? 16'h00FF : 16'h0000, entry_want);
+                         write_case ? "wrote" : "data", write_case ? written : value);
+    expected = $sformatf("%s, response %s, %s 0x%08h",
+                         start_name(want.started, want.rejected, want.started && want.run),
+                         response_name(want.refused ? RESP_SLVERR : RESP_OKAY),
+                         write_case ? "wrote" : "data", write_case ? written : data_want);
+    if (entry_access(kind)) begin
+      result   = {result, $sformatf(", BIST 0x%04h, entry 0x%016h", bist_result[15:0],
+                                    entry_after)};
+      expected = {expected, $sformatf(", BIST 0x%04h, entry 0x%016h",
+                                      want.started ? 16'h00FF : 16'h0000, entry_want)};
+    end else if (register_name != "") begin
+      result   = {result, $sformatf(", %s 0x%08h", register_name, register_after)};
+      expected = {expected, $sformatf(", %s 0x%08h", register_name, register_want)};
+    end
 
     if (!placed) begin
       edge_misplaced++;
@@ -1735,12 +1839,15 @@
                      name, arrival, phase, u_axi.address_accepts - accepts, result));
     end else if (result != expected) begin
       edge_mismatches++;
-      fail($sformatf("%s: %s, expected %s (%s)", name, result, outcome, expected));
+      fail($sformatf("%s: %s, expected %s (%s)", name, result, outcome_name(want), expected));
     end else begin
-      note($sformatf("%s: %s, expected %s", name, result, outcome));
+      note($sformatf("%s: %s, expected %s", name, result, outcome_name(want)));
     end
   endtask
 
+  // The accesses of release 1.1 run on every edge from H to H+10, one
+  // table on each engine. Every other kind runs on H+1 to H+3, where the
+  // start arrives before, on and after the edge that takes the access.
   task automatic bist_access_edges();
     int      engines [2] = '{1, 6};
     realtime previous;
@@ -1755,15 +1862,42 @@
     @(posedge clk);
     period = $realtime - previous;
 
-    foreach (engines[i])
-      for (int table_id = 0; table_id < 2; table_id++)
-        for (int kind = 0; kind < 2; kind++)
-          for (int target = 0; target < EDGE_TARGETS; target++)
-            bist_edge_case(engines[i], table_id, kind == 1, target, period);
-
-    note($sformatf("bist_edges: %0d cases, %0d placed, %0d differ, %0d BIST runs, %0d refused",
-                   edge_cases, edge_cases - edge_misplaced, edge_mismatches, edge_bist_runs,
-                   edge_refusals));
+    // table window
+    foreach (engines[i]) begin
+      for (int target = 0; target <= 10; target++)
+        bist_edge_case(TABLE_READ, engines[i], i, 1'b0, target, period);
+      for (int target = 0; target <= 10; target++)
+        bist_edge_case(TABLE_WRITE_HIGH, engines[i], i, 1'b1, target, period);
+      for (int target = 1; target <= 3; target++)
+        bist_edge_case(TABLE_WRITE_LOW, engines[i], i, 1'b1, target, period);
+      for (int target = 1; target <= 3; target++)
+        bist_edge_case(TABLE_ABSENT, engines[i], 2, i == 1, target, period);
+      for (int target = 1; target <= 3; target++)
+        bist_edge_case(TABLE_UNMAPPED, engines[i], 3, i == 0, target, period);
+    end
+
+    // registers
+    for (int target = 1; target <= 3; target++)
+      bist_edge_case(REGISTER_READ, 0, 0, 1'b0, target, period);
+    for (int target = 1; target <= 3; target++)
+      bist_edge_case(RUN_WRITE_SET, 0, 0, 1'b1, target, period);
+    for (int target = 1; target <= 3; target++)
+      bist_edge_case(RUN_WRITE_CLEAR, 0, 0, 1'b1, target, period);
+    for (int target = 1; target <= 3; target++)
+      bist_edge_case(REGISTER_WRITE, 0, 0, 1'b1, target, period);
+    for (int target = 1; target <= 3; target++)
+      bist_edge_case(READ_ONLY_WRITE, 0, 0, 1'b1, target, period);
+    for (int target = 1; target <= 3; target++)
+      bist_edge_case(REGISTER_UNMAPPED, 0, 0, 1'b0, target, period);
+
+    // BIST of the last case ended
+    core_reset(10);
+    wait_cycles(4);
+
+    note({$sformatf("bist_edges: %0d cases, %0d placed, %0d differ, ", edge_cases,
+                    edge_cases - edge_misplaced, edge_mismatches),
+          $sformatf("%0d BIST runs, %0d cut short, %0d refused", edge_bist_runs, edge_bist_cut,
+                    edge_refusals)});
   endtask
 
   task automatic test_bist_edges();
--- a/tb/svx_tb_model_pkg.sv
+++ b/tb/svx_tb_model_pkg.sv
@@ -351,44 +351,106 @@
   endfunction
 
   // ------------------------------------------------------------------
-  // Memory BIST start beside a table access
+  // Memory BIST start beside an access
   // ------------------------------------------------------------------
 
-  // Edges are rising edges of clk. A table access is counted from the
-  // axi_clk edge that completes its address handshake.
+  // Edges are rising edges of clk. An access is counted from the axi_clk
+  // edge that completes its address handshake.
   localparam int ACCESS_TAKEN    = 2;
   localparam int ACCESS_ANSWERED = 8;
   localparam int START_DELAY     = 2;
 
+  typedef enum int {
+    TABLE_READ,
+    TABLE_WRITE_HIGH,
+    TABLE_WRITE_LOW,
+    TABLE_ABSENT,
+    TABLE_UNMAPPED,
+    REGISTER_READ,
+    RUN_WRITE_SET,
+    RUN_WRITE_CLEAR,
+    REGISTER_WRITE,
+    READ_ONLY_WRITE,
+    REGISTER_UNMAPPED
+  } access_kind_t;
+
   typedef struct {
     bit started;
     bit rejected;
   } bist_start_t;
 
+  typedef struct {
+    bit started;
+    bit rejected;
+    bit running_when_taken;
+    bit refused;
+    bit run;
+  } access_outcome_t;
+
+  // kinds of access
+  function automatic bit window_access(access_kind_t kind);
+    return kind inside {TABLE_READ, TABLE_WRITE_HIGH, TABLE_WRITE_LOW, TABLE_ABSENT,
+                        TABLE_UNMAPPED};
+  endfunction
+
+  function automatic bit waits_for_macro(access_kind_t kind);
+    return kind inside {TABLE_READ, TABLE_WRITE_HIGH};
+  endfunction
+
+  function automatic bit always_refused(access_kind_t kind);
+    return kind inside {TABLE_UNMAPPED, READ_ONLY_WRITE, REGISTER_UNMAPPED};
+  endfunction
+
+  function automatic bit refused_while_running(access_kind_t kind);
+    return window_access(kind) || kind == RUN_WRITE_SET;
+  endfunction
+
   // first_edge is the first clk edge after the tck edge that leaves
   // Update-DR, which the synchronizer may miss
   function automatic int start_arrival(int first_edge, bit missed);
     return first_edge + START_DELAY + int'(missed);
   endfunction
 
-  // The edge that takes the access already holds off a start.
   function automatic bit access_in_progress(int handshake, int arrival);
     return arrival >= handshake + ACCESS_TAKEN && arrival <= handshake + ACCESS_ANSWERED;
   endfunction
 
+  // The edge that takes any access already holds off a start. A table
+  // access holds it off until it is answered.
+  function automatic bit access_holds_start(access_kind_t kind, int handshake, int arrival);
+    return arrival == handshake + ACCESS_TAKEN
+        || (waits_for_macro(kind) && access_in_progress(handshake, arrival));
+  endfunction
+
   function automatic bist_start_t bist_start(int arrival, bit run, bit idle, bit running,
-                                             int handshake);
+                                             bit held);
     bist_start_t result;
-    result.rejected = run || !idle || running || access_in_progress(handshake, arrival);
+    result.rejected = run || !idle || running || held;
     result.started  = !result.rejected;
     return result;
   endfunction
 
-  // An allowed access beside the one start near it, which nothing else
-  // refuses. BIST outlasts any access, so a start before the access is
-  // taken still runs when it is.
-  function automatic bit table_access_refused(int handshake, int arrival);
-    return arrival < handshake + ACCESS_TAKEN;
+  // One access and the one start near it, in a core that is idle with
+  // run at 0. BIST outlasts any access, so a start that arrives before
+  // the access is taken still runs when it is. An accepted write of run
+  // with 1 refuses every start that arrives after the edge that takes it.
+  function automatic access_outcome_t start_beside_access(access_kind_t kind, int handshake,
+                                                         int arrival);
+    access_outcome_t result;
+    bist_start_t     start;
+    bit              run_seen;
+
+    result.running_when_taken = arrival < handshake + ACCESS_TAKEN;
+    result.refused = always_refused(kind)
+                  || (result.running_when_taken && refused_while_running(kind));
+    result.run     = kind == RUN_WRITE_SET && !result.refused;
+
+    run_seen = result.run && arrival > handshake + ACCESS_TAKEN;
+    start    = bist_start(arrival, run_seen, 1'b1, 1'b0,
+                          access_holds_start(kind, handshake, arrival));
+    result.started  = start.started;
+    result.rejected = start.rejected;
+    return result;
   endfunction
 
 endpackage
