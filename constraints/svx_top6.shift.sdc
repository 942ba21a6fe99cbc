# ====================================================================
# svx_top6.shift.sdc: top constraints, scan shift mode
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# The test clock muxes put tck on the core and AXI trees.
create_clock -name tck -period 20000.0 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# clock muxes pass tck, reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# scan chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] svx_top6.common.sdc]

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

# The tester drives every input and strobes every output within 40% of
# the tck period.
set shift_launch [at_mean_arrival tck]

foreach pattern {trk* req* hit_* s_axi_* scan_in* scan_out*} {
  set_port_budget $shift_launch $pattern 8000
}
