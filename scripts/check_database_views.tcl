# ====================================================================
# check_database_views.tcl: netlist and parasitics of a layout database
# ====================================================================

set database $::env(CHECK_DATABASE)
set netlist  $::env(CHECK_NETLIST)

read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist

# --------------------------------------------------------------------
# Parasitics of a routed database
# --------------------------------------------------------------------

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
}
