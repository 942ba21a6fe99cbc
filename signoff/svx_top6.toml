# ------------------------------------------------------------------
# svx_top6.toml: sign-off of the six-engine top
# ------------------------------------------------------------------

include = ["signoff/svx_top6.limits.toml", "signoff/svx_top6.sources.toml"]
design  = "designs/svx_top6.json"

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["axi_clk", "clk"]]

[vars]
engine_views = "build/pd/svx_engine_1125/routed"

[files]
synth = "build/synth/svx_top6/svx_top.v"
def   = "build/pd/svx_top6/6_final.def"
gds   = "build/pd/svx_top6/6_final.gds"

# the feed points are committed with their generator
[[rebuilt]]
committed = "signoff/svx_top6.sources.toml"
built     = "build/pd/svx_top6/ir_sources.toml"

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
gds  = "build/pd/svx_engine_1125/6_final.gds"
lib  = { slow = "$engine_views/svx_engine_slow.lib", typical = "$engine_views/svx_engine_typical.lib", fast = "$engine_views/svx_engine_fast.lib" }

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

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
sdc  = ["constraints/svx_top6.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svx_top6.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/svx_top6.bist.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# Bits 127:90 of a track word are reserved, and AXI address bits 1:0
# select no register (specification, sections 2.2 and 7.1).
[[allow]]
what   = "unread_input"
names  = [
  "s_axi_araddr[0]",
  "s_axi_araddr[1]",
  "s_axi_awaddr[0]",
  "s_axi_awaddr[1]",
  "trk0_data[90]",
  "trk0_data[91]",
  "trk0_data[92]",
  "trk0_data[93]",
  "trk0_data[94]",
  "trk0_data[95]",
  "trk0_data[96]",
  "trk0_data[97]",
  "trk0_data[98]",
  "trk0_data[99]",
  "trk0_data[100]",
  "trk0_data[101]",
  "trk0_data[102]",
  "trk0_data[103]",
  "trk0_data[104]",
  "trk0_data[105]",
  "trk0_data[106]",
  "trk0_data[107]",
  "trk0_data[108]",
  "trk0_data[109]",
  "trk0_data[110]",
  "trk0_data[111]",
  "trk0_data[112]",
  "trk0_data[113]",
  "trk0_data[114]",
  "trk0_data[115]",
  "trk0_data[116]",
  "trk0_data[117]",
  "trk0_data[118]",
  "trk0_data[119]",
  "trk0_data[120]",
  "trk0_data[121]",
  "trk0_data[122]",
  "trk0_data[123]",
  "trk0_data[124]",
  "trk0_data[125]",
  "trk0_data[126]",
  "trk0_data[127]",
  "trk1_data[90]",
  "trk1_data[91]",
  "trk1_data[92]",
  "trk1_data[93]",
  "trk1_data[94]",
  "trk1_data[95]",
  "trk1_data[96]",
  "trk1_data[97]",
  "trk1_data[98]",
  "trk1_data[99]",
  "trk1_data[100]",
  "trk1_data[101]",
  "trk1_data[102]",
  "trk1_data[103]",
  "trk1_data[104]",
  "trk1_data[105]",
  "trk1_data[106]",
  "trk1_data[107]",
  "trk1_data[108]",
  "trk1_data[109]",
  "trk1_data[110]",
  "trk1_data[111]",
  "trk1_data[112]",
  "trk1_data[113]",
  "trk1_data[114]",
  "trk1_data[115]",
  "trk1_data[116]",
  "trk1_data[117]",
  "trk1_data[118]",
  "trk1_data[119]",
  "trk1_data[120]",
  "trk1_data[121]",
  "trk1_data[122]",
  "trk1_data[123]",
  "trk1_data[124]",
  "trk1_data[125]",
  "trk1_data[126]",
  "trk1_data[127]"
]
reason = "reserved track word bits and the byte address bits of the register port"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the core reset pin passes a two-stage synchronizer on clk and reaches nothing else"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_reset_control.u_axi_reset_sync.first_stage", "u_reset_control.u_axi_reset_sync.second_stage"]
reason = "the AXI reset asserts at once and releases through two stages on axi_clk"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_engine[*].u_engine.scan_in"]
modes  = ["func", "bist"]
reason = "outside shift mode the tester holds scan_in static, and each bit reaches only the SI pin of its chain's first flop, which scan_en at 0 deselects (specification, section 9.3); the scan shift check traces this in the final netlists"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_sequencer.busy", "u_bist_sequencer.done_vector", "u_bist_sequencer.fail_vector", "u_register_file.bist_rejected_flag", "u_tap.mbist_start_toggle"]
reason = "BIST start and status between tck and clk, each bit on its own two stages; the status is read once running has fallen"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP's own flip-flops asynchronously from TRST, and its release is bounded against tck by the constraints"

# ------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------

# A second bench at the ports: LATENCY keeps its value through every
# other register and table-window access and clears only on its own
# write (specification, section 7.2).
[[extra_bench]]
top       = "svx_latency_register_tb"
files     = ["tests/bench/svx_latency_register_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=latency_register"]

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The clear of LATENCY made to follow every register access and every
# write at offset bits 0x00C; the LATENCY register bench, run on the RTL
# by the simulator, fails on it (a read of LATENCY is the first access
# to show it).
[[fault]]
name    = "latency_clear_on_access"
patch   = "tests/faults/latency_clear_on_access.patch"
command = "make check-latency-register-top6"
says    = "LATENCY reads 0x00000000 after a read of LATENCY"

# One VSS via from an M7 column onto a VDD strap of g_engine[0], planted
# in the routed DEF, which is then streamed again so that the GDS and
# the database agree. The plant step prints the spot. The lvs of the
# copy is a release item, since it took 6 minutes (56 s of build, 297 s
# of lvs), and a run with --only faults adds 351 s for the clean lvs.
[[fault]]
name    = "engine_strap_short"
release = true
build   = "python3 scripts/plant_short.py build/pd/svx_top6/6_final.def && python3 scripts/top_gds.py --allow-empty 'fake.*' --block build/pd/svx_engine_1125/routed/svx_engine.lef build/pd/svx_engine_1125/6_final.gds build/pd/svx_top6/6_final.def build/pd/svx_top6/6_final.gds"
fails   = "lvs:shorts"
needs   = ["build/pd/svx_top6/6_final.def", "build/pd/svx_engine_1125/6_final.gds"]

# The same via for the triage, which took 106 s. The triage exits 0
# once it has placed the short, so its exit status is inverted here.
[[fault]]
name    = "engine_strap_short_triage"
build   = "python3 scripts/plant_short.py build/pd/svx_top6/6_final.def && python3 scripts/top_gds.py --allow-empty 'fake.*' --block build/pd/svx_engine_1125/routed/svx_engine.lef build/pd/svx_engine_1125/6_final.gds build/pd/svx_top6/6_final.def build/pd/svx_top6/6_final.gds"
command = "! python3 scripts/lvs_short_triage.py --def build/pd/svx_top6/6_final.def --gds build/pd/svx_top6/6_final.gds --lef build/pd/svx_engine_1125/routed/svx_engine.lef --short VDD VSS"
says    = "VSS to VDD on M6 at (80.416, 8.388) um"
needs   = ["build/pd/svx_top6/6_final.def", "build/pd/svx_engine_1125/6_final.gds"]
