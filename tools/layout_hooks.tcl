# ====================================================================
# layout_hooks.tcl: laypnr options behind the flow's procs
# ====================================================================

# laypnr's hold repair also pads ends that already meet the margin, about
# 1,500 buffers at the top's global route, unless -hold_missed_only is
# given. The flow means only the ends that miss it.
proc repair_hold_ends {margin} {
  repair_timing -hold -hold_margin $margin -setup_margin 5 -hold_missed_only
}
