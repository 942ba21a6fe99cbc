# ====================================================================
# svx_top6.common.sdc: top port environment, TAP and resets
# ====================================================================

# --------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The engines' SRAM macros have a typical view only, so their delays
# carry twice the derate of the standard cells. They are absent where
# the engines are read as abstracts, which hold the derate already.
set typical_only [get_lib_cells -quiet {*/fakeram7_128x64 */fakeregfile_128x64}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# TAP
# --------------------------------------------------------------------

# The tester drives tms and tdi on the falling edge of tck and samples
# tdo, which the TAP launches on the falling edge, at the rising edge.
set tap_launch [at_mean_arrival tck]
set tap_budget 4000

set_input_delay  {*}$tap_launch -clock_fall -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tap_launch -clock_fall -min 0           [get_ports {tms tdi}]
set_output_delay {*}$tap_launch -max $tap_budget             [get_ports tdo]
set_output_delay {*}$tap_launch -min 0                       [get_ports tdo]

# --------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------

set reset_inputs [get_ports {rst_n axi_rst_n trst_n}]

# rst_n feeds a synchronizer and, in test mode, the core resets, while
# axi_rst_n and trst_n clear flip-flops directly. No clock launches
# them, so each is bounded to one core period at the flip-flops and has
# no hold check. The bound ends at registers because the test bypass
# leaves rst_n a structural path to the AXI ready outputs that case
# analysis can't cut, and their 940 ps output delay would leave 1 ps.
set_max_delay 941.176 -ignore_clock_latency -from $reset_inputs -to [all_registers]
set_false_path -hold -from $reset_inputs

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

proc set_port_budget {launch pattern budget} {
  set inputs  [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set_input_delay  {*}$launch -max $budget $inputs
  set_input_delay  {*}$launch -min 0       $inputs
  set_output_delay {*}$launch -max $budget $outputs
  set_output_delay {*}$launch -min 0       $outputs
}
