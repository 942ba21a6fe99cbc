# ------------------------------------------------------------------
# svx_top.toml: sign-off configuration of the top level
# ------------------------------------------------------------------

include = "signoff/svx_top.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
