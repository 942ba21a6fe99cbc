# ------------------------------------------------------------------
# svx_engine.toml: sign-off configuration of the engine partition
# ------------------------------------------------------------------

include = ["signoff/svx_engine.limits.toml", "signoff/svx_engine.sources.toml"]
design  = "designs/svx_engine.json"

[files]
synth = "build/synth/svx_engine/svx_engine.v"
def   = "build/pd/svx_engine/6_final.def"
gds   = "build/pd/svx_engine/6_final.gds"

# the feed points are committed with their generator
[[rebuilt]]
committed = "signoff/svx_engine.sources.toml"
built     = "build/pd/svx_engine/ir_sources.toml"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The engine's ports face top registers in the spine; the shares are
# derived in its constraints (35% in, 50% out).
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.329]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 10.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/svx_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svx_engine.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/svx_engine.bist.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
