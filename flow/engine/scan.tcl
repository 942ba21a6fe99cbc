# ====================================================================
# scan.tcl: engine scan flop swap after the floorplan
# ====================================================================

set design_name svx_engine
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

load_stage 1_floorplan

# Every engine flop is scanned. The engine has no synchronizer, and its
# clock gates take test_mode or scan_en as their test enable.
swap_scan_flops {}
global_connect

report_design_area
save_stage 2_scan
