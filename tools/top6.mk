# ====================================================================
# top6.mk: synthesis, layout and hand-off of the six-engine top
# ====================================================================

# Included after tools.mk. The derivative, release 2.1, is the module
# svx_top elaborated with SVX_SIX_ENGINES, with the constraints of the
# level svx_top6 at 1.0625 GHz. It places the grade's routed engine,
# whose views and GDS come from the rules in tools.mk.
TOP6_LEVEL    := svx_top6
TOP6_DEFINES  := SVX_SIX_ENGINES=1
TOP6_SYNTH    := $(SYNTH_DIR)/$(TOP6_LEVEL)
TOP6_NETLIST  := $(TOP6_SYNTH)/svx_top.v
TOP6_PD       := $(PD_DIR)/$(TOP6_LEVEL)
TOP6_SDC      := $(wildcard $(PROJECT_DIR)/constraints/$(TOP6_LEVEL).*.sdc)
CHECK_TOP6_DIR ?= $(PROJECT_DIR)/build/checks_top6

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

$(TOP6_NETLIST): private export SYNTH_DEFINES = $(TOP6_DEFINES)
$(TOP6_NETLIST): $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP) $(TOP6_SDC) $(TOOLS_DIR)/synth.tcl
	$(call run_synthesis,svx_top)

.PHONY: synth-top6
synth-top6: $(TOP6_NETLIST)

# ====================================================================
# Layout
# ====================================================================

# The derivative has its own floorplan and placement. Scan swap, clock
# tree, routing, the repair on the routed database and the input stage
# trim are the eight-engine top's stages, which take the level's name,
# results folder and M3 routing adjustment from the environment.
TOP6_ROUTE_M3 := 0.00

define run_top6_layout
	@echo "$(2)"
	@mkdir -p $(LOG_DIR)
	@LEVEL_NAME=$(TOP6_LEVEL) RESULTS_DIR=$(TOP6_PD) ENGINE_RESULTS_DIR=$(ENGINE_PD) FLOW_HOME=$(FLOW_HOME) \
	  ROUTE_M3_ADJUSTMENT=$(TOP6_ROUTE_M3) \
	  SYNTH_NETLIST_FILES=$(TOP6_NETLIST) LAYOUT_HOOKS=$(TOOLS_DIR)/layout_hooks.tcl \
	  $(LAYPNR) -no_init -exit -threads $(LAYOUT_THREADS) $(1) > $(LOG_DIR)/$(2).log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/$(2).log; exit 1; }
endef

TOP6_FLOW     := $(FLOW_DIR)/top6
TOP6_FINAL    := $(TOP6_PD)/6_final.odb $(TOP6_PD)/6_final.def $(TOP6_PD)/6_final.v
TOP6_ECO      := $(TOP6_PD)/6_eco.odb
TOP6_TRIM     := $(TOP6_PD)/6_trim.tcl
TOP6_GDS      := $(TOP6_PD)/6_final.gds
TOP6_PICTURE  := $(PROJECT_DIR)/doc/images/svx_top6_route.png
TOP6_EARLY_DEF := $(TOP6_PD)/3_place.def

$(TOP6_PD)/1_floorplan.odb: $(TOP6_NETLIST) $(TOP_ENGINE_VIEWS) $(TOP6_SDC) $(FLOW_COMMON) $(TOP6_FLOW)/floorplan.tcl \
                            $(FLOW_DIR)/top/grid.tcl $(FLOW_DIR)/pins/svx_top6_2_0.tcl
	$(call run_top6_layout,$(TOP6_FLOW)/floorplan.tcl,top6_floorplan)

$(TOP6_PD)/2_scan.odb: $(TOP6_PD)/1_floorplan.odb $(FLOW_SCAN) $(FLOW_DIR)/top/scan.tcl
	$(call run_top6_layout,$(FLOW_DIR)/top/scan.tcl,top6_scan)

$(TOP6_PD)/3_place.odb: $(TOP6_PD)/2_scan.odb $(TOP6_SDC) $(FLOW_SCAN) $(TOP_SHARED) $(TOP6_FLOW)/place.tcl
	$(call run_top6_layout,$(TOP6_FLOW)/place.tcl,top6_place)

$(TOP6_PD)/4_cts.odb: $(TOP6_PD)/3_place.odb $(TOP_ENGINE_VIEWS) $(TOP6_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/cts.tcl
	$(call run_top6_layout,$(FLOW_DIR)/top/cts.tcl,top6_cts)

$(TOP6_PD)/5_route.odb: $(TOP6_PD)/4_cts.odb $(TOP_ENGINE_VIEWS) $(TOP6_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/route.tcl
	$(call run_top6_layout,$(FLOW_DIR)/top/route.tcl,top6_route)

$(TOP6_ECO): $(TOP6_PD)/5_route.odb $(TOP_ENGINE_VIEWS) $(TOP6_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/eco.tcl
	$(call run_top6_layout,$(FLOW_DIR)/top/eco.tcl,top6_eco)

$(TOP6_TRIM): $(TOP6_ECO) $(TOP_ENGINE_VIEWS) $(TOP6_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/trim.tcl
	$(call run_top6_layout,$(FLOW_DIR)/top/trim.tcl,top6_trim)

$(TOP6_FINAL) &: $(TOP6_ECO) $(TOP6_TRIM) $(TOP_ENGINE_VIEWS) $(TOP6_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/trim_apply.tcl
	$(call run_top6_layout,$(FLOW_DIR)/top/trim_apply.tcl,top6_trim_apply)

# The engines come from their own GDS, and only their SRAMs stay empty.
$(TOP6_GDS): $(TOP6_PD)/6_final.def $(ENGINE_GDS) $(ENGINE_ROUTED)/svx_engine.lef $(PROJECT_DIR)/scripts/top_gds.py
	@echo "top6_gds"
	@mkdir -p $(LOG_DIR)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(PROJECT_DIR)/scripts/top_gds.py --allow-empty 'fake.*' \
	  --block $(ENGINE_ROUTED)/svx_engine.lef $(ENGINE_GDS) $< $@ \
	  > $(LOG_DIR)/top6_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/top6_gds.log; exit 1; }

$(TOP6_PICTURE): $(TOP6_PD)/6_final.def $(PROJECT_DIR)/scripts/layout_picture.py
	$(PYTHON) $(PROJECT_DIR)/scripts/layout_picture.py $< $@ --lef $(ENGINE_ROUTED)/svx_engine.lef \
	  --show M6 --show M7

.PHONY: floorplan-top6 place-top6 cts-top6 route-top6 eco-top6 trim-top6 gds-top6 picture-top6-route top6
floorplan-top6:     $(TOP6_PD)/1_floorplan.odb
place-top6:         $(TOP6_PD)/3_place.odb
cts-top6:           $(TOP6_PD)/4_cts.odb
route-top6:         $(TOP6_PD)/5_route.odb
eco-top6:           $(TOP6_ECO)
trim-top6:          $(TOP6_FINAL)
gds-top6:           $(TOP6_GDS)
picture-top6-route: $(TOP6_PICTURE)
top6:               $(TOP6_GDS) $(TOP6_PD)/ir_sources.toml

# ====================================================================
# Hand-off of release 2.1
# ====================================================================

# The views are written as for the eight-engine top, one corner or mode
# a session, from the derivative's routed database.
TOP6_VIEWS_DIR := $(TOP6_PD)/handoff
TOP6_VIEWS     := $(TOP6_VIEWS_DIR)/svx_top.lef \
                  $(foreach corner,$(TOP_CORNERS),$(TOP6_VIEWS_DIR)/svx_top_$(corner).lib) \
                  $(foreach mode,$(TOP_MODES),$(TOP6_VIEWS_DIR)/svx_top.$(mode).sdc)
TOP6_VIEWS_IN  := $(TOP6_PD)/6_final.odb $(TOP_ENGINE_VIEWS) $(TOP6_SDC) $(FLOW_COMMON) $(TOP_SHARED) \
                  $(FLOW_DIR)/top/views.tcl

$(TOP6_VIEWS): private export VIEWS_DIR = $(TOP6_VIEWS_DIR)
$(TOP6_VIEWS_DIR)/svx_top.lef $(TOP6_VIEWS_DIR)/svx_top_slow.lib: private export VIEWS_CORNER = slow
$(TOP6_VIEWS_DIR)/svx_top_typical.lib: private export VIEWS_CORNER = typical
$(TOP6_VIEWS_DIR)/svx_top_fast.lib:    private export VIEWS_CORNER = fast
$(TOP6_VIEWS_DIR)/svx_top.func.sdc:    private export VIEWS_SDC_MODE = func
$(TOP6_VIEWS_DIR)/svx_top.shift.sdc:   private export VIEWS_SDC_MODE = shift
$(TOP6_VIEWS_DIR)/svx_top.bist.sdc:    private export VIEWS_SDC_MODE = bist

$(TOP6_VIEWS_DIR)/svx_top.lef $(TOP6_VIEWS_DIR)/svx_top_slow.lib &: $(TOP6_VIEWS_IN)
	$(call run_top6_layout,$(FLOW_DIR)/top/views.tcl,top6_views_slow)

$(TOP6_VIEWS_DIR)/svx_top_%.lib: $(TOP6_VIEWS_IN)
	$(call run_top6_layout,$(FLOW_DIR)/top/views.tcl,top6_views_$*)

$(TOP6_VIEWS_DIR)/svx_top.%.sdc: $(TOP6_VIEWS_IN)
	$(call run_top6_layout,$(FLOW_DIR)/top/views.tcl,top6_sdc_$*)

# The hand-off holds the derivative with the engine it places, and the
# IR maps of the last whole sign-off runs of both levels. The files
# carry the level in their names; the modules keep theirs.
IR_MAP_INPUTS_TOP6 := --top-ir $(PROJECT_DIR)/build/signoff/$(TOP6_LEVEL)/ir \
                      --engine-ir $(PROJECT_DIR)/build/signoff/$(ENGINE_LEVEL)/ir \
                      --top-def $(TOP6_PD)/6_final.def --engine-def $(ENGINE_PD)/6_final.def --engines 6
HANDOFF_21_DIR     := $(PROJECT_DIR)/build/handoff-2.1
HANDOFF_21_FILES   := $(TOP6_GDS) $(TOP6_VIEWS) $(CHECK_TOP6_DIR)/svx_top/6_final.v $(CHECK_TOP6_DIR)/svx_top/6_final.spef \
                      $(ENGINE_ROUTED_VIEWS) $(ENGINE_SDC_VIEWS) $(ENGINE_PD)/6_final.v $(CHECK_ENGINE_SPEF) $(ENGINE_GDS)

.PHONY: handoff-2.1
handoff-2.1: $(HANDOFF_21_FILES)
	@rm -rf $(HANDOFF_21_DIR) && mkdir -p $(HANDOFF_21_DIR)/$(ENGINE_LEVEL)
	cp $(TOP6_GDS) $(HANDOFF_21_DIR)/$(TOP6_LEVEL).gds
	$(foreach file,$(TOP6_VIEWS),$(call handoff_copy,$(file),$(HANDOFF_21_DIR),svx_top,$(TOP6_LEVEL)))
	cp $(CHECK_TOP6_DIR)/svx_top/6_final.v $(HANDOFF_21_DIR)/$(TOP6_LEVEL).v
	cp $(CHECK_TOP6_DIR)/svx_top/6_final.spef $(HANDOFF_21_DIR)/$(TOP6_LEVEL).spef
	$(foreach file,$(ENGINE_ROUTED_VIEWS) $(ENGINE_SDC_VIEWS),$(call handoff_copy,$(file),$(HANDOFF_21_DIR)/$(ENGINE_LEVEL),svx_engine,$(ENGINE_LEVEL)))
	cp $(ENGINE_PD)/6_final.v $(HANDOFF_21_DIR)/$(ENGINE_LEVEL)/$(ENGINE_LEVEL).v
	cp $(CHECK_ENGINE_SPEF) $(HANDOFF_21_DIR)/$(ENGINE_LEVEL)/$(ENGINE_LEVEL).spef
	cp $(ENGINE_GDS) $(HANDOFF_21_DIR)/$(ENGINE_LEVEL)/$(ENGINE_LEVEL).gds
	$(PYTHON) $(PROJECT_DIR)/scripts/ir_map.py $(IR_MAP_INPUTS_TOP6) --out $(HANDOFF_21_DIR)/ir_maps
	cd $(HANDOFF_21_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
