# ------------------------------------------------------------------
# svx_top.toml: sign-off configuration of the top level
# ------------------------------------------------------------------

include = ["signoff/svx_top.limits.toml", "signoff/svx_top.sources.toml"]
design  = "design.json"

[vars]
engine_views = "build/pd/svx_engine/routed"

[files]
synth = "build/synth/svx_top/svx_top.v"
def   = "build/pd/svx_top/6_final.def"
gds   = "build/pd/svx_top/6_final.gds"

# the feed points are committed with their generator
[[rebuilt]]
committed = "signoff/svx_top.sources.toml"
built     = "build/pd/svx_top/ir_sources.toml"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the hardened engine partition, from its own flow
[[macro]]
name = "svx_engine"
lef  = "$engine_views/svx_engine.lef"
gds  = "build/pd/svx_engine/6_final.gds"
lib  = { slow = "$engine_views/svx_engine_slow.lib", typical = "$engine_views/svx_engine_typical.lib", fast = "$engine_views/svx_engine_fast.lib" }

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# scan ports are static in the functional modes
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# TAP ports, launched on the falling edge of tck
[[timing.port]]
name      = "tms"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "tdi"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "tdo"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port against tck in shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/svx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svx_top.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/svx_top.bist.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
