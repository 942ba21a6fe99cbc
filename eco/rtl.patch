--- a/rtl/top/svx_register_file.sv
+++ b/rtl/top/svx_register_file.sv
@@ -76,8 +76,6 @@
   assign start = axi_edge_next & reg_request & axi_core_rst_n
                & ~reg_response & ~table_wait & ~table_ready;
 
-  assign table_busy = table_wait | table_ready;
-
   // ------------------------------------------------------------------
   // Address decode
   // ------------------------------------------------------------------
@@ -103,6 +101,12 @@
   assign table_allowed = ~run & idle & ~bist_running;
   assign config_absent = (table_number == TABLE_CONFIG) && (int'(entry) >= CONFIG_ENTRIES);
 
+  // An access to the table window taken on this edge holds off a BIST
+  // start already, so that the start cannot take the macros from under
+  // it. The address bit alone is decoded because the full table decode
+  // arrives too late for the sequencer.
+  assign table_busy = table_wait | table_ready | (start & table_space);
+
   // ------------------------------------------------------------------
   // Counters and sticky flags
   // ------------------------------------------------------------------
