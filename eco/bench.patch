--- a/tb/svx_tb.sv
+++ b/tb/svx_tb.sv
@@ -1284,6 +1284,8 @@
     wait_drained();
     check_counters();
     check_latency(1'b1);
+
+    bist_access_edges();
   endtask
 
   // ==================================================================
@@ -1544,6 +1546,232 @@
   endtask
 
   // ==================================================================
+  // Test: BIST start on each edge of a table access
+  // ==================================================================
+
+  localparam int EDGE_TARGETS = 11;
+
+  realtime axi_edge_time;
+
+  always @(posedge axi_clk)
+    axi_edge_time = $realtime;
+
+  int edge_cases      = 0;
+  int edge_misplaced  = 0;
+  int edge_mismatches = 0;
+  int edge_bist_runs  = 0;
+  int edge_refusals   = 0;
+
+  function automatic string response_name(logic [1:0] response);
+    case (response)
+      RESP_OKAY:   return "OKAY";
+      RESP_SLVERR: return "SLVERR";
+      default:     return $sformatf("%0d", response);
+    endcase
+  endfunction
+
+  function automatic string start_name(bit running, bit rejected);
+    if (running)
+      return "BIST started";
+    return rejected ? "start refused" : "start lost";
+  endfunction
+
+  // The tck edge that leaves Update-DR comes 120 ns after the tck edge on
+  // which the scan begins, so the first clk edge S after it is known
+  // ahead. Only tck edges a quarter of a clk period or more from every
+  // clk edge are used, so that the synchronizer's first stage takes the
+  // start on S and it arrives on S+2. A miss of that stage would put it
+  // on S+3, and the bench cannot see one.
+  //
+  // The access is presented so that its handshake H falls on S+2 less the
+  // target. H is an axi_clk edge, so the scan begins only on a tck edge
+  // whose S has the parity that the target needs.
+  //
+  // BIST writes 0 to every word of both tables last, so after a run the
+  // entry must read 0 and a write made before the run cannot be seen. The
+  // write is checked in the entry only where the start was refused.
+  task automatic bist_edge_case(int engine, int table_id, bit write_case, int target,
+                                realtime period);
+    logic [63:0] loaded;
+    logic [63:0] entry_after;
+    logic [63:0] entry_want;
+    logic [31:0] written;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] bist_result;
+    logic [31:0] scanned;
+    logic [1:0]  response;
+    bit          completed;
+    bit          found;
+    bit          placed;
+    bit          access_refused;
+    int          entry;
+    int          updates;
+    int          accepts;
+    int          first;
+    int          passed;
+    int          arrival;
+    real         offset;
+    real         phase;
+    realtime     scan_edge;
+    realtime     reference;
+    realtime     update_time;
+    realtime     first_edge;
+    realtime     handshake;
+    bist_start_t want;
+    string       name;
+    string       result;
+    string       expected;
+    string       outcome;
+
+    entry   = 40 + target + (write_case ? 20 : 0);
+    loaded  = {8'hB0 | 8'(engine), 8'(target), 16'hC3A5,
+               8'h50 | 8'(table_id), 8'(entry), 16'h1E5D};
+    written = ~loaded[63:32];
+    name    = $sformatf("bist_edges: engine %0d %s %s start H+%0d", engine,
+                        table_id == 0 ? "geometry" : "scattering", write_case ? "write" : "read",
+                        target);
+    edge_cases++;
+
+    // refusal flag cleared, entry loaded and the low half staged
+    core_reset(10);
+    wait_cycles(4);
+    status_bit(STATUS_BIST_REJECTED, 1'b0);
+    table_write(engine, table_id, entry, loaded);
+
+    // tck edge on which the scan begins
+    found = 1'b0;
+    for (int i = 0; i < 64 && !found; i++) begin
+      @(posedge tck);
+      scan_edge = $realtime;
+      @(negedge clk);
+      reference = axi_edge_time;
+      offset    = (scan_edge + 12 * u_tap.HALF_PERIOD - reference) / period;
+      first     = int'($floor(offset)) + 1;
+      phase     = offset - $floor(offset);
+      found     = phase > 0.25 && phase < 0.75 && (first - target) % 2 == 0;
+    end
+    if (!found) begin
+      fail($sformatf("%s: no tck edge found for the update", name));
+      edge_misplaced++;
+      return;
+    end
+    passed  = int'($floor(($realtime - reference) / period));
+    updates = u_tap.updates;
+    accepts = u_axi.address_accepts;
+
+    // The master presents the access on the clk falling edge before an
+    // axi_clk edge E, and the idle port completes the handshake on E+4.
+    fork
+      u_tap.scan_dr(1, 32'h1, scanned);
+      begin
+        repeat (first - target - 3 - passed)
+          @(posedge clk);
+        @(negedge clk);
+        if (write_case)
+          u_axi.write(table_address(engine, table_id, entry, 1'b1), written, 4'hF, response,
+                      completed);
+        else
+          u_axi.read(table_address(engine, table_id, entry, 1'b0), value, response, completed);
+      end
+      begin
+        wait (u_tap.updates != updates);
+        @(posedge tck);
+        update_time = $realtime;
+        @(posedge clk);
+        first_edge = $realtime;
+      end
+    join
+
+    // arrival measured against H
+    handshake = write_case ? u_axi.write_accept_time : u_axi.read_accept_time;
+    arrival   = start_arrival(int'((first_edge - handshake) / period), 1'b0);
+    phase     = (first_edge - update_time) / period;
+    placed    = u_axi.address_accepts == accepts + 1 && phase >= 0.25 && phase <= 0.75
+                && arrival == target;
+
+    // outcome
+    reg_read(REG_STATUS, status);
+    if (status[STATUS_BIST_RUNNING]) begin
+      edge_bist_runs++;
+      wait_bist_done();
+    end else if (status[STATUS_BIST_REJECTED]) begin
+      edge_refusals++;
+    end
+    reg_read(REG_BIST, bist_result);
+    reg_read(table_address(engine, table_id, entry, 1'b0), entry_after[31:0]);
+    reg_read(table_address(engine, table_id, entry, 1'b1), entry_after[63:32]);
+    model_set(engine, table_id, entry, entry_after);
+
+    // expected outcome of the target edge
+    want           = bist_start(target, 1'b0, 1'b1, 1'b0, 0);
+    access_refused = table_access_refused(0, target);
+    if (want.started)
+      entry_want = '0;
+    else
+      entry_want = write_case ? {written, loaded[31:0]} : loaded;
+    if (access_refused)
+      outcome = "BIST, access refused";
+    else if (want.started)
+      outcome = "BIST, access done";
+    else
+      outcome = "start refused";
+
+    result   = $sformatf("%s, response %s, %s 0x%08h, BIST 0x%04h, entry 0x%016h",
+                         start_name(status[STATUS_BIST_RUNNING], status[STATUS_BIST_REJECTED]),
+                         completed ? response_name(response) : "none",
+                         write_case ? "wrote" : "data", write_case ? written : value,
+                         bist_result[15:0], entry_after);
+    expected = $sformatf("%s, response %s, %s 0x%08h, BIST 0x%04h, entry 0x%016h",
+                         start_name(want.started, want.rejected),
+                         response_name(access_refused ? RESP_SLVERR : RESP_OKAY),
+                         write_case ? "wrote" : "data",
+                         write_case ? written : access_refused ? 32'h0 : loaded[31:0],
+                         want.started ? 16'h00FF : 16'h0000, entry_want);
+
+    if (!placed) begin
+      edge_misplaced++;
+      fail($sformatf("%s: placed on H+%0d, S %0.2f clk periods after tck, %0d accesses, %s",
+                     name, arrival, phase, u_axi.address_accepts - accepts, result));
+    end else if (result != expected) begin
+      edge_mismatches++;
+      fail($sformatf("%s: %s, expected %s (%s)", name, result, outcome, expected));
+    end else begin
+      note($sformatf("%s: %s, expected %s", name, result, outcome));
+    end
+  endtask
+
+  task automatic bist_access_edges();
+    int      engines [2] = '{1, 6};
+    realtime previous;
+    realtime period;
+
+    u_tap.move(1'b0);
+    tap_expect_ir(IR_MBIST);
+
+    // clk period as simulated, after rounding to the time precision
+    @(posedge clk);
+    previous = $realtime;
+    @(posedge clk);
+    period = $realtime - previous;
+
+    foreach (engines[i])
+      for (int table_id = 0; table_id < 2; table_id++)
+        for (int kind = 0; kind < 2; kind++)
+          for (int target = 0; target < EDGE_TARGETS; target++)
+            bist_edge_case(engines[i], table_id, kind == 1, target, period);
+
+    note($sformatf("bist_edges: %0d cases, %0d placed, %0d differ, %0d BIST runs, %0d refused",
+                   edge_cases, edge_cases - edge_misplaced, edge_mismatches, edge_bist_runs,
+                   edge_refusals));
+  endtask
+
+  task automatic test_bist_edges();
+    power_up();
+    bist_access_edges();
+  endtask
+
+  // ==================================================================
   // Test: cases from the protocol models
   // ==================================================================
 
@@ -1910,7 +2138,7 @@
     note($sformatf("test %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns));
     case (test_name)
       "workload", "random", "pipeline", "backpressure", "core_reset", "axi_reset", "tap",
-      "tables", "bist", "protocol":
+      "tables", "bist", "protocol", "bist_edges":
         bench_ready = 1'b1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
@@ -1999,5 +2227,13 @@
       finish();
     end
   end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "bist_edges") begin
+      test_bist_edges();
+      finish();
+    end
+  end
 
 endmodule
--- a/tb/svx_tb_model_pkg.sv
+++ b/tb/svx_tb_model_pkg.sv
@@ -350,4 +350,45 @@
     end
   endfunction
 
+  // ------------------------------------------------------------------
+  // Memory BIST start beside a table access
+  // ------------------------------------------------------------------
+
+  // Edges are rising edges of clk. A table access is counted from the
+  // axi_clk edge that completes its address handshake.
+  localparam int ACCESS_TAKEN    = 2;
+  localparam int ACCESS_ANSWERED = 8;
+  localparam int START_DELAY     = 2;
+
+  typedef struct {
+    bit started;
+    bit rejected;
+  } bist_start_t;
+
+  // first_edge is the first clk edge after the tck edge that leaves
+  // Update-DR, which the synchronizer may miss
+  function automatic int start_arrival(int first_edge, bit missed);
+    return first_edge + START_DELAY + int'(missed);
+  endfunction
+
+  // The edge that takes the access already holds off a start.
+  function automatic bit access_in_progress(int handshake, int arrival);
+    return arrival >= handshake + ACCESS_TAKEN && arrival <= handshake + ACCESS_ANSWERED;
+  endfunction
+
+  function automatic bist_start_t bist_start(int arrival, bit run, bit idle, bit running,
+                                             int handshake);
+    bist_start_t result;
+    result.rejected = run || !idle || running || access_in_progress(handshake, arrival);
+    result.started  = !result.rejected;
+    return result;
+  endfunction
+
+  // An allowed access beside the one start near it, which nothing else
+  // refuses. BIST outlasts any access, so a start before the access is
+  // taken still runs when it is.
+  function automatic bit table_access_refused(int handshake, int arrival);
+    return arrival < handshake + ACCESS_TAKEN;
+  endfunction
+
 endpackage
