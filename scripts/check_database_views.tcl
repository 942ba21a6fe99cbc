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
  # The database keeps the flow's cut resistances. The platform's RC
  # script is not sourced here, because with no Liberty read its via
  # values land in ohms instead of kilohms (run 021).
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
}
