# ====================================================================
# svx_top6.func.sdc: top constraints, functional mode
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name clk     -period 941.176  [get_ports clk]
create_clock -name axi_clk -period 1882.352 [get_ports axi_clk]
create_clock -name tck     -period 20000.0  [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# clock muxes pass clk and axi_clk, reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]
# scan chains hold their functional data path
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] svx_top6.common.sdc]

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

set core_launch [at_mean_arrival clk]
set axi_launch  [at_mean_arrival axi_clk]

# track streams from the fitters across the die
set_port_budget $core_launch trk*                  470
# request streams to the adjacent block
set_port_budget $core_launch req*                  380
# hit bus pipeline
set_port_budget $core_launch hit_*                 420
# register port, 940 ps of the axi_clk period
set_port_budget $axi_launch  s_axi_*               940

# --------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------

# The tester holds scan_in static outside shift mode and reads scan_out
# in shift mode only. Each scan_in reaches nothing but the SI pin of its
# chain's first flop, whose multiplexer takes D while scan_en is 0 (the
# scan shift check traces this in the final netlists). The ports are
# therefore bounded to one core period, as the resets are, and carry no
# hold check in this mode.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 941.176 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# --------------------------------------------------------------------
# Clock crossings
# --------------------------------------------------------------------

# The TAP and the BIST sequencer pass single-bit toggles and levels
# through two-stage synchronizers in both directions. The paths are
# bounded to one core period to keep the first stage close, and carry
# no hold check because the clocks are asynchronous.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
