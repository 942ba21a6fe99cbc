# ====================================================================
# svx_engine.common.sdc: engine port environment, derates and budgets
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

# The SRAM macros have a typical view only, so their delays carry twice
# the derate of the standard cells.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

# Every engine port is driven by, or drives, a register of the top in
# the spine 50 to 100 um from the engine's edge. On the way in, the top
# register takes 65 ps from its clock pin and two repeaters on 100 um
# of wire take about 130 ps. A gate of fan-out logic, the 5% derate and
# 28 ps of uncertainty bring this to about 260 ps, which is rounded up
# to 35% of the period (329 ps at clk). The engine's outputs come from
# registers, with at most a gate behind them, and reach the pin within
# 200 ps, so half the period (471 ps) is left outside for the same wire
# and the distributor's decision logic behind it.
set input_share  0.35
set output_share 0.50

source /opt/signoff/sdc.tcl
set launch [at_mean_arrival $clock_name]

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$launch -max [expr {$input_share * $period}]  $data_inputs
set_input_delay  {*}$launch -min 0                                 $data_inputs
set_output_delay {*}$launch -max [expr {$output_share * $period}] [all_outputs]
set_output_delay {*}$launch -min 0                                 [all_outputs]
