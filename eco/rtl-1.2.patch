--- a/rtl/top/svx_register_file.sv
+++ b/rtl/top/svx_register_file.sv
@@ -101,11 +101,11 @@
   assign table_allowed = ~run & idle & ~bist_running;
   assign config_absent = (table_number == TABLE_CONFIG) && (int'(entry) >= CONFIG_ENTRIES);
 
-  // An access to the table window taken on this edge holds off a BIST
-  // start already, so that the start cannot take the macros from under
-  // it. The address bit alone is decoded because the full table decode
-  // arrives too late for the sequencer.
-  assign table_busy = table_wait | table_ready | (start & table_space);
+  // Any access taken on this edge holds off a BIST start already, so
+  // that a start cannot meet a write of CONTROL.run or take the macros
+  // from under a table access. No address is decoded, because release
+  // 1.2 only rewires the gates of release 1.1.
+  assign table_busy = table_wait | table_ready | start;
 
   // ------------------------------------------------------------------
   // Counters and sticky flags
