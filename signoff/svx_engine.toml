# ------------------------------------------------------------------
# svx_engine.toml: sign-off configuration of the engine partition
# ------------------------------------------------------------------

include = "signoff/svx_engine.limits.toml"
design  = "designs/svx_engine.json"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
