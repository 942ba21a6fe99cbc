# ====================================================================
# top6.mk: synthesis and layout of the six-engine top
# ====================================================================

# The derivative is the module svx_top elaborated with SVX_SIX_ENGINES.
# It places release 1.0's routed engine, whose views and GDS come from
# the rules in tools.mk.
TOP6_DEFINES  := SVX_SIX_ENGINES=1
TOP6_SYNTH    := $(SYNTH_DIR)/svx_top6
TOP6_NETLIST  := $(TOP6_SYNTH)/svx_top.v
TOP6_PD       := $(PD_DIR)/svx_top6

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

$(TOP6_NETLIST): private export SYNTH_DEFINES = $(TOP6_DEFINES)
$(TOP6_NETLIST): $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP) $(wildcard $(PROJECT_DIR)/constraints/svx_top.*.sdc) $(TOOLS_DIR)/synth.tcl
	$(call run_synthesis,svx_top)

.PHONY: synth-top6
synth-top6: $(TOP6_NETLIST)
