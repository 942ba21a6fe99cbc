# ====================================================================
# svx_top6.bist.sdc: top constraints, memory BIST mode
# ====================================================================

# The top's bist mode is its functional mode. bist_select is a register
# of the BIST sequencer, so no port or kit cell carries it at this level,
# and every path that it steers is timed with both of its values in
# func already: the SRAM port multiplexers inside each engine (timed
# per value in the engine's own bist mode) and the gating of the track
# readies in the distributor.
source [file join [file dirname [info script]] svx_top6.func.sdc]
