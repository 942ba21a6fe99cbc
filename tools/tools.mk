# ====================================================================
# tools.mk: synthesis, equivalence and simulation rules
# ====================================================================

TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOOLS_DIR)/..)

# --------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------

GATESYN      ?= gatesyn
EQCHECK      ?= eqcheck
POPPY        ?= poppy

TOOL_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR    ?= $(PROJECT_DIR)/build/synth

# The levels of the 1.125 GHz grade: the modules svx_engine and svx_top
# with the grade's constraints, each in folders of its level's name.
ENGINE_LEVEL := svx_engine_1125
TOP_LEVEL    := svx_top_1125

LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Synthesis mixes the three flavors by slack and leakage. SLVT must stay
# at or below 35% of the standard cells for the leakage budget, which
# each run checks.
VT_FLAVORS   := LVT RVT SLVT
SLVT_LIMIT   ?= 35

# The first library sets ps and fF. The SRAM views, in ns and pF, come
# last.
LIBERTY      := $(foreach vt,$(VT_FLAVORS), \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(LIB_DIR)/fakeram7_128x64.lib \
                $(LIB_DIR)/fakeregfile_128x64.lib

RTL_COMMON   := $(PROJECT_DIR)/rtl/svx_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)
RTL_ENGINE   := $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv)
RTL_TOP      := $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# One run for each level. The top instantiates svx_engine as a black
# box, so its netlist holds the eight partitions as instances.
define run_synthesis
	@echo "synthesis of $(1) in $(@D)"
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	@SYNTH_LIBERTY="$(strip $(LIBERTY))" SYNTH_LEVEL=$(notdir $(@D)) $(GATESYN) $(TOOLS_DIR)/synth.tcl $(1) $(@D) $(TOOL_THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@awk '$$NF ~ /_ASAP7_75t_(L|R|SL)$$/ { cells += $$1; if ($$NF ~ /_SL$$/) slvt += $$1 } \
	     END { share = cells ? 100 * slvt / cells : 100; \
	           printf "SLVT %d of %d cells, %.1f%%\n", slvt, cells, share; exit share > $(SLVT_LIMIT) }' \
	  $(@D)/cells.txt || { mv $@ $@.rejected; exit 1; }
endef

$(SYNTH_DIR)/$(ENGINE_LEVEL)/svx_engine.v: $(RTL_COMMON) $(RTL_ENGINE) $(wildcard $(PROJECT_DIR)/constraints/$(ENGINE_LEVEL).*.sdc) $(TOOLS_DIR)/synth.tcl
	$(call run_synthesis,svx_engine)

$(SYNTH_DIR)/$(TOP_LEVEL)/svx_top.v: $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP) $(wildcard $(PROJECT_DIR)/constraints/$(TOP_LEVEL).*.sdc) $(TOOLS_DIR)/synth.tcl
	$(call run_synthesis,svx_top)

.PHONY: synth synth-engine synth-top
synth: synth-engine synth-top
synth-engine: $(SYNTH_DIR)/$(ENGINE_LEVEL)/svx_engine.v
synth-top: $(SYNTH_DIR)/$(TOP_LEVEL)/svx_top.v

# --------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working
# folder, so it runs in the real build folder with the inputs in in/.
comma        := ,
empty        :=
space        := $(empty) $(empty)
LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(strip $(LIBERTY)))

.PHONY: equivalence-engine
equivalence-engine: $(SYNTH_DIR)/$(ENGINE_LEVEL)/svx_engine.v
	@cd $(realpath $(SYNTH_DIR)/$(ENGINE_LEVEL)) \
	  && sed -e 's|@LIBERTY@|$(LIBERTY_LIST)|' \
	         $(TOOLS_DIR)/svx_engine.eqcheck.yaml > job.yaml \
	  && $(EQCHECK) --config job.yaml

# --------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------

TB_PACKAGES  := svx_tb_pkg svx_tb_random_pkg svx_tb_model_pkg svx_tb_generator_pkg
SIM_FILES    ?= $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP) \
                $(wildcard $(PROJECT_DIR)/models/*.sv) \
                $(foreach package,$(TB_PACKAGES),$(PROJECT_DIR)/tb/$(package).sv) \
                $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/tb/*.sv))
SIM_TOP      ?= svx_tb
SIM_SEED     ?= 1
SIM_ARGS     ?=

.PHONY: sim
sim:
	$(POPPY) sim $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(TOOL_THREADS) $(SIM_ARGS)

# --------------------------------------------------------------------
# Timing of the synthesized netlists
# --------------------------------------------------------------------

LAYPNR       ?= laypnr
MODES        := func shift bist

$(SYNTH_DIR)/$(ENGINE_LEVEL)/timing.%.txt: $(SYNTH_DIR)/$(ENGINE_LEVEL)/svx_engine.v $(PROJECT_DIR)/constraints/$(ENGINE_LEVEL).%.sdc
	@echo "timing of svx_engine, $* mode"
	@PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LIBERTY="$(strip $(LIBERTY))" TIMING_TOP=svx_engine TIMING_LEVEL=$(ENGINE_LEVEL) TIMING_MODE=$* TIMING_NETLISTS="$<" \
	  $(LAYPNR) -no_init -exit -threads $(TOOL_THREADS) $(TOOLS_DIR)/synth_timing.tcl > $@

$(SYNTH_DIR)/$(TOP_LEVEL)/timing.%.txt: $(SYNTH_DIR)/$(TOP_LEVEL)/svx_top.v $(SYNTH_DIR)/$(ENGINE_LEVEL)/svx_engine.v $(PROJECT_DIR)/constraints/$(TOP_LEVEL).%.sdc
	@echo "timing of svx_top, $* mode"
	@PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LIBERTY="$(strip $(LIBERTY))" TIMING_TOP=svx_top TIMING_LEVEL=$(TOP_LEVEL) TIMING_MODE=$* \
	  TIMING_NETLISTS="$(SYNTH_DIR)/$(ENGINE_LEVEL)/svx_engine.v $(SYNTH_DIR)/$(TOP_LEVEL)/svx_top.v" \
	  $(LAYPNR) -no_init -exit -threads $(TOOL_THREADS) $(TOOLS_DIR)/synth_timing.tcl > $@

.PHONY: timing-synth
timing-synth: $(foreach level,$(ENGINE_LEVEL) $(TOP_LEVEL),$(foreach mode,$(MODES),$(SYNTH_DIR)/$(level)/timing.$(mode).txt))

# ====================================================================
# Layout stages
# ====================================================================

# The thread count is fixed, because placement and repair depend on it.
LAYOUT_THREADS   := 4
PD_DIR           ?= $(PROJECT_DIR)/build/pd
FLOW_DIR         := $(PROJECT_DIR)/flow
LOG_DIR          := $(PD_DIR)/logs

ENGINE_PD        := $(PD_DIR)/$(ENGINE_LEVEL)
TOP_PD           := $(PD_DIR)/$(TOP_LEVEL)
ENGINE_NETLIST   := $(SYNTH_DIR)/$(ENGINE_LEVEL)/svx_engine.v
TOP_NETLIST      := $(SYNTH_DIR)/$(TOP_LEVEL)/svx_top.v
ENGINE_VIEWS     := $(ENGINE_PD)/svx_engine.lef $(ENGINE_PD)/svx_engine_slow.lib
TOP_ENGINE_VIEWS := $(ENGINE_PD)/routed/svx_engine.lef \
                    $(foreach corner,slow typical fast,$(ENGINE_PD)/routed/svx_engine_$(corner).lib)

FLOW_COMMON      := $(FLOW_DIR)/common.tcl $(TOOLS_DIR)/layout_hooks.tcl
FLOW_SCAN        := $(FLOW_DIR)/scan.tcl
ENGINE_SDC       := $(wildcard $(PROJECT_DIR)/constraints/$(ENGINE_LEVEL).*.sdc)
TOP_SDC          := $(wildcard $(PROJECT_DIR)/constraints/$(TOP_LEVEL).*.sdc)

# Placed DEFs for the early sign-off check
ENGINE_EARLY_DEF := $(ENGINE_PD)/3_place.def
TOP_EARLY_DEF    := $(TOP_PD)/3_place.def

# One session of the router: level, stage script, log name
define run_layout
	@echo "$(3)"
	@mkdir -p $(LOG_DIR)
	@RESULTS_DIR=$(PD_DIR)/$(1) ENGINE_RESULTS_DIR=$(ENGINE_PD) FLOW_HOME=$(FLOW_HOME) \
	  LAYOUT_HOOKS=$(TOOLS_DIR)/layout_hooks.tcl \
	  $(LAYPNR) -no_init -exit -threads $(LAYOUT_THREADS) $(2) > $(LOG_DIR)/$(3).log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/$(3).log; exit 1; }
endef

# --------------------------------------------------------------------
# Engine
# --------------------------------------------------------------------

$(ENGINE_PD)/1_floorplan.odb: $(ENGINE_NETLIST) $(ENGINE_SDC) $(FLOW_COMMON) $(FLOW_DIR)/engine/floorplan.tcl $(FLOW_DIR)/engine/grid.tcl $(FLOW_DIR)/pins/svx_engine_1_0.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/floorplan.tcl,engine_floorplan)

$(ENGINE_PD)/2_scan.odb: $(ENGINE_PD)/1_floorplan.odb $(FLOW_SCAN) $(FLOW_DIR)/engine/scan.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/scan.tcl,engine_scan)

$(ENGINE_PD)/3_place.odb: $(ENGINE_PD)/2_scan.odb $(ENGINE_SDC) $(FLOW_SCAN) $(FLOW_DIR)/engine/place.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/place.tcl,engine_place)

$(ENGINE_VIEWS) &: $(ENGINE_PD)/3_place.odb $(ENGINE_SDC) $(FLOW_DIR)/engine/abstract.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/abstract.tcl,engine_abstract)

# --------------------------------------------------------------------
# Top
# --------------------------------------------------------------------

$(TOP_PD)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_ENGINE_VIEWS) $(TOP_SDC) $(FLOW_COMMON) $(FLOW_DIR)/top/floorplan.tcl $(FLOW_DIR)/top/grid.tcl \
                             $(FLOW_DIR)/pins/svx_top_1_0.tcl
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/floorplan.tcl,top_floorplan)

$(TOP_PD)/2_scan.odb: $(TOP_PD)/1_floorplan.odb $(FLOW_SCAN) $(FLOW_DIR)/top/scan.tcl
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/scan.tcl,top_scan)

$(TOP_PD)/3_place.odb: $(TOP_PD)/2_scan.odb $(TOP_SDC) $(FLOW_SCAN) $(FLOW_DIR)/top/place.tcl
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/place.tcl,top_place)

# --------------------------------------------------------------------
# Placed DEFs
# --------------------------------------------------------------------

# Each stage writes its DEF beside its database. This rule writes it
# again where it is missing or older than the database.
$(PD_DIR)/%/3_place.def: $(PD_DIR)/%/3_place.odb $(FLOW_DIR)/write_def.tcl
	@echo "DEF of $*"
	@mkdir -p $(LOG_DIR)
	@STAGE_DATABASE=$< STAGE_DEF=$@ \
	  $(LAYPNR) -no_init -exit -threads $(LAYOUT_THREADS) $(FLOW_DIR)/write_def.tcl > $(LOG_DIR)/$*_def.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/$*_def.log; exit 1; }

# --------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------

.PHONY: floorplan-engine place-engine abstract-engine floorplan-top place-top
.PHONY: early-def-engine early-def-top
floorplan-engine: $(ENGINE_PD)/1_floorplan.odb
place-engine:     $(ENGINE_PD)/3_place.odb
abstract-engine:  $(ENGINE_VIEWS)
floorplan-top:    $(TOP_PD)/1_floorplan.odb
place-top:        $(TOP_PD)/3_place.odb
early-def-engine: $(ENGINE_EARLY_DEF)
early-def-top:    $(TOP_EARLY_DEF)

# --------------------------------------------------------------------
# Engine clock tree, routing and GDS
# --------------------------------------------------------------------

PYTHON               ?= python3
ENGINE_FINAL         := $(ENGINE_PD)/6_final.odb $(ENGINE_PD)/6_final.def $(ENGINE_PD)/6_final.v
ENGINE_GDS           := $(ENGINE_PD)/6_final.gds
ENGINE_ROUTED        := $(ENGINE_PD)/routed
ENGINE_CORNERS       := slow typical fast
ENGINE_ROUTED_VIEWS  := $(ENGINE_ROUTED)/svx_engine.lef \
                        $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_ROUTED)/svx_engine_$(corner).lib)
ENGINE_ROUTE_PICTURE := $(PROJECT_DIR)/doc/images/svx_engine_1125_route.png

$(ENGINE_PD)/4_cts.odb: $(ENGINE_PD)/3_place.odb $(ENGINE_SDC) $(FLOW_COMMON) $(FLOW_DIR)/engine/cts.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/cts.tcl,engine_cts)

$(ENGINE_FINAL) &: $(ENGINE_PD)/4_cts.odb $(ENGINE_SDC) $(FLOW_COMMON) $(FLOW_DIR)/engine/route.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/route.tcl,engine_route)

# The SRAMs have no layout in the kit and stay empty cells.
$(ENGINE_GDS): $(ENGINE_PD)/6_final.def $(PROJECT_DIR)/scripts/engine_gds.py
	@echo "engine_gds"
	@mkdir -p $(LOG_DIR)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(PROJECT_DIR)/scripts/engine_gds.py --allow-empty 'fake.*' $< $@ \
	  > $(LOG_DIR)/engine_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/engine_gds.log; exit 1; }

# --------------------------------------------------------------------
# Engine views of the routed database
# --------------------------------------------------------------------

# Each corner is written in a session of its own. The slow session also
# writes the LEF.
$(ENGINE_ROUTED_VIEWS): private export ABSTRACT_STAGE = 6_final
$(ENGINE_ROUTED_VIEWS): private export ABSTRACT_DIR   = $(ENGINE_ROUTED)
$(ENGINE_ROUTED)/svx_engine.lef $(ENGINE_ROUTED)/svx_engine_slow.lib: private export ABSTRACT_CORNER = slow
$(ENGINE_ROUTED)/svx_engine_typical.lib: private export ABSTRACT_CORNER = typical
$(ENGINE_ROUTED)/svx_engine_fast.lib:    private export ABSTRACT_CORNER = fast

$(ENGINE_ROUTED)/svx_engine.lef $(ENGINE_ROUTED)/svx_engine_slow.lib &: $(ENGINE_PD)/6_final.odb $(ENGINE_SDC) $(FLOW_DIR)/engine/abstract.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/abstract.tcl,engine_routed_slow)

$(ENGINE_ROUTED)/svx_engine_%.lib: $(ENGINE_PD)/6_final.odb $(ENGINE_SDC) $(FLOW_DIR)/engine/abstract.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/abstract.tcl,engine_routed_$*)

# Resolved constraints of each mode for the hand-off, one session a mode
ENGINE_MODES     := func shift bist
ENGINE_SDC_VIEWS := $(foreach mode,$(ENGINE_MODES),$(ENGINE_ROUTED)/svx_engine.$(mode).sdc)

$(ENGINE_SDC_VIEWS): private export VIEWS_DIR = $(ENGINE_ROUTED)
$(ENGINE_ROUTED)/svx_engine.func.sdc:  private export VIEWS_SDC_MODE = func
$(ENGINE_ROUTED)/svx_engine.shift.sdc: private export VIEWS_SDC_MODE = shift
$(ENGINE_ROUTED)/svx_engine.bist.sdc:  private export VIEWS_SDC_MODE = bist

$(ENGINE_ROUTED)/svx_engine.%.sdc: $(ENGINE_PD)/6_final.odb $(PROJECT_DIR)/constraints/$(ENGINE_LEVEL).%.sdc $(FLOW_DIR)/engine/sdc.tcl
	$(call run_layout,$(ENGINE_LEVEL),$(FLOW_DIR)/engine/sdc.tcl,engine_sdc_$*)

$(ENGINE_ROUTE_PICTURE): $(ENGINE_PD)/6_final.def $(PROJECT_DIR)/scripts/layout_picture.py
	$(PYTHON) $(PROJECT_DIR)/scripts/layout_picture.py $< $@ --show M3 --show M4

.PHONY: cts-engine route-engine gds-engine views-engine picture-engine-route
cts-engine:           $(ENGINE_PD)/4_cts.odb
route-engine:         $(ENGINE_FINAL)
gds-engine:           $(ENGINE_GDS)
views-engine:         $(ENGINE_ROUTED_VIEWS)
picture-engine-route: $(ENGINE_ROUTE_PICTURE)

# --------------------------------------------------------------------
# Equivalence of the routed engine
# --------------------------------------------------------------------

# The routed netlist has stitched chains, so the reference drops the
# scan outputs, a copy of the netlist turns them into wires, and the
# proof holds scan_en at 0. Inputs lie one folder below the real build
# folder, because the checker refuses links and its own folder.
EQ_ROUTED_DIR := $(PROJECT_DIR)/build/eq/$(ENGINE_LEVEL)_routed

$(EQ_ROUTED_DIR)/report.json: $(ENGINE_PD)/6_final.v $(RTL_COMMON) $(RTL_ENGINE) $(TOOLS_DIR)/svx_engine.routed.eqcheck.yaml
	@rm -rf $(EQ_ROUTED_DIR)
	@mkdir -p $(EQ_ROUTED_DIR)/in
	@sed -e '0,/^ *scan_out,$$/{/^ *scan_out,$$/d}' -e 's/^ output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
	  $< > $(EQ_ROUTED_DIR)/in/svx_engine.v
	@grep -q '^ wire \[3:0\] scan_out;' $(EQ_ROUTED_DIR)/in/svx_engine.v \
	  || { echo "scan_out port not found in $<"; exit 1; }
	@cd "$$(realpath $(EQ_ROUTED_DIR))" \
	  && $(GATESYN) ref --top svx_engine $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	       -o in/reference.v --findings in/reference.findings $(RTL_COMMON) $(RTL_ENGINE) > reference.log 2>&1 \
	  && sed -e 's|@LIBERTY@|$(LIBERTY_LIST)|' $(TOOLS_DIR)/svx_engine.routed.eqcheck.yaml > job.yaml \
	  && $(EQCHECK) --config job.yaml

.PHONY: equivalence-routed-engine
equivalence-routed-engine: $(EQ_ROUTED_DIR)/report.json

# --------------------------------------------------------------------
# Top clock tree, routing and GDS
# --------------------------------------------------------------------

TOP_FINAL            := $(TOP_PD)/6_final.odb $(TOP_PD)/6_final.def $(TOP_PD)/6_final.v
TOP_ECO              := $(TOP_PD)/6_eco.odb
TOP_TRIM             := $(TOP_PD)/6_trim.tcl
TOP_GDS              := $(TOP_PD)/6_final.gds
TOP_ROUTE_PICTURE    := $(PROJECT_DIR)/doc/images/svx_top_1125_route.png
TOP_SHARED           := $(FLOW_DIR)/top/shared.tcl

$(TOP_PD)/3_place.odb: $(TOP_SHARED)

$(TOP_PD)/4_cts.odb: $(TOP_PD)/3_place.odb $(TOP_ENGINE_VIEWS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/cts.tcl
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/cts.tcl,top_cts)

$(TOP_PD)/5_route.odb: $(TOP_PD)/4_cts.odb $(TOP_ENGINE_VIEWS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/route.tcl
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/route.tcl,top_route)

# The last misses are repaired on the routed database. The input stage
# trim then chooses slower flavours of its clock buffers where a port
# register still misses setup, and puts them into a fresh copy of the
# repaired database: the swap moves no cell and no wire.
$(TOP_ECO): $(TOP_PD)/5_route.odb $(TOP_ENGINE_VIEWS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/eco.tcl
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/eco.tcl,top_eco)

$(TOP_TRIM): $(TOP_ECO) $(TOP_ENGINE_VIEWS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/trim.tcl
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/trim.tcl,top_trim)

$(TOP_FINAL) &: $(TOP_ECO) $(TOP_TRIM) $(TOP_ENGINE_VIEWS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_SHARED) $(FLOW_DIR)/top/trim_apply.tcl
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/trim_apply.tcl,top_trim_apply)

# The engines come from their own GDS, and only their SRAMs stay empty.
$(TOP_GDS): $(TOP_PD)/6_final.def $(ENGINE_GDS) $(ENGINE_ROUTED)/svx_engine.lef $(PROJECT_DIR)/scripts/top_gds.py
	@echo "top_gds"
	@mkdir -p $(LOG_DIR)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(PROJECT_DIR)/scripts/top_gds.py --allow-empty 'fake.*' \
	  --block $(ENGINE_ROUTED)/svx_engine.lef $(ENGINE_GDS) $< $@ \
	  > $(LOG_DIR)/top_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/top_gds.log; exit 1; }

$(TOP_ROUTE_PICTURE): $(TOP_PD)/6_final.def $(PROJECT_DIR)/scripts/layout_picture.py
	$(PYTHON) $(PROJECT_DIR)/scripts/layout_picture.py $< $@ --lef $(ENGINE_ROUTED)/svx_engine.lef \
	  --show M6 --show M7

.PHONY: cts-top route-top eco-top trim-top gds-top picture-top-route
cts-top:           $(TOP_PD)/4_cts.odb
route-top:         $(TOP_PD)/5_route.odb
eco-top:           $(TOP_ECO)
trim-top:          $(TOP_FINAL)
gds-top:           $(TOP_GDS)
picture-top-route: $(TOP_ROUTE_PICTURE)

# ====================================================================
# Project checks
# ====================================================================

# Checks that the sign-off does not make. Each rule fails on a failed
# check and on a run that could not finish. doc/checks.rst gives their
# pass conditions.

CHECKS_DIR           ?= $(PROJECT_DIR)/build/checks_1125
CHECK_SCRIPTS        := $(PROJECT_DIR)/scripts
CHECK_CASES          := $(PROJECT_DIR)/tests/cases

# The scripts fill in the file list, the testbench and its plusargs.
CHECK_RTL_SIMULATOR  := $(POPPY) sim --threads $(TOOL_THREADS) --seed 1 -f {filelist} --top {top} {plusargs}
CHECK_GATE_SIMULATOR := $(POPPY) sim -nospecify --threads $(TOOL_THREADS) --seed 1 -f {filelist} --top {top} {plusargs}

# The top's newest database, and the netlist written from it
TOP_STAGES           := 6_final 5_route 4_cts 3_place
TOP_DATABASE         ?= $(firstword $(wildcard $(foreach stage,$(TOP_STAGES),$(TOP_PD)/$(stage).odb)))
TOP_STAGE            := $(basename $(notdir $(TOP_DATABASE)))
CHECK_TOP_NETLIST    ?= $(CHECKS_DIR)/svx_top/$(TOP_STAGE).v
CHECK_TOP_SPEF       := $(if $(filter 6_final,$(TOP_STAGE)),$(CHECKS_DIR)/svx_top/6_final.spef)
CHECK_ENGINE_NETLIST ?= $(ENGINE_PD)/6_final.v
CHECK_ENGINE_SPEF    := $(CHECKS_DIR)/svx_engine/6_final.spef

# --------------------------------------------------------------------
# Netlists and parasitics from the databases
# --------------------------------------------------------------------

$(CHECK_ENGINE_SPEF): $(ENGINE_PD)/6_final.odb $(CHECK_SCRIPTS)/check_database_views.tcl
	@mkdir -p $(@D)
	@CHECK_DATABASE=$< CHECK_NETLIST=$(@D)/6_final.v CHECK_SPEF=$@ \
	  $(LAYPNR) -no_init -exit -threads $(TOOL_THREADS) $(CHECK_SCRIPTS)/check_database_views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -n 20 $(@D)/views.log; exit 1; }

$(CHECKS_DIR)/svx_top/%.v: $(TOP_PD)/%.odb $(CHECK_SCRIPTS)/check_database_views.tcl
	@mkdir -p $(@D)
	@CHECK_DATABASE=$< CHECK_NETLIST=$@ CHECK_SPEF=$(if $(filter 6_final,$*),$(@D)/6_final.spef) \
	  $(LAYPNR) -no_init -exit -threads $(TOOL_THREADS) $(CHECK_SCRIPTS)/check_database_views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -n 20 $(@D)/views.log; exit 1; }

$(CHECKS_DIR)/svx_top/6_final.spef: $(CHECKS_DIR)/svx_top/6_final.v

.PHONY: check-top-database
check-top-database:
	@test -n "$(TOP_DATABASE)" || { echo "FAIL: no database of svx_top in $(TOP_PD)"; exit 1; }
	@echo "svx_top: $(TOP_DATABASE)"

# --------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------

.PHONY: check-scan-engine check-scan-top
check-scan-engine: $(CHECK_ENGINE_NETLIST)
	$(PYTHON) $(CHECK_SCRIPTS)/check_scan_shift.py $(CHECK_ENGINE_NETLIST) --top svx_engine --clock clk \
	  --chains 4 --work $(CHECKS_DIR)/scan_engine --simulator "$(CHECK_GATE_SIMULATOR)"

check-scan-top: check-top-database $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST)
	$(PYTHON) $(CHECK_SCRIPTS)/check_scan_shift.py $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST) --top svx_top \
	  --clock tck --chains 36 --work $(CHECKS_DIR)/scan_top --simulator "$(CHECK_GATE_SIMULATOR)"

# --------------------------------------------------------------------
# Reset and memory BIST
# --------------------------------------------------------------------

.PHONY: check-reset-rtl check-reset-engine check-bist-engine check-bist-top
check-reset-rtl:
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(CHECK_CASES)/check_reset_tb.sv --top check_reset_tb --rtl \
	  --name reset_top --work $(CHECKS_DIR)/reset --simulator "$(CHECK_RTL_SIMULATOR)"

# The LATENCY register bench, which the sign-off runs as an extra bench,
# on the RTL. Its [[fault]] entry plants a clear that follows every
# register access and shows that this run then fails.
.PHONY: check-latency-register
check-latency-register:
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(PROJECT_DIR)/tests/bench/svx_latency_register_tb.sv \
	  --top svx_latency_register_tb --rtl --verdict BENCH --plusarg +period_ns=0.888888 \
	  --expect-lines 1 'svx_latency_register_tb, 8 engines' \
	  --name latency_register --work $(CHECKS_DIR)/latency_register --simulator "$(CHECK_RTL_SIMULATOR)"

check-reset-engine: $(CHECK_ENGINE_NETLIST)
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(CHECK_CASES)/check_engine_tb.sv --top check_engine_tb \
	  --netlist $(CHECK_ENGINE_NETLIST) --plusarg +test=reset \
	  --name reset_engine --work $(CHECKS_DIR)/reset --simulator "$(CHECK_GATE_SIMULATOR)"

# A clean run must pass and a stuck data bit in each macro must fail.
BIST_MACROS := u_geometry u_scattering u_bank0 u_bank1

check-bist-engine: $(CHECK_ENGINE_NETLIST)
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(CHECK_CASES)/check_engine_tb.sv --top check_engine_tb \
	  --netlist $(CHECK_ENGINE_NETLIST) --plusarg +test=bist \
	  --name bist --work $(CHECKS_DIR)/bist --simulator "$(CHECK_GATE_SIMULATOR)"
	$(foreach macro,$(BIST_MACROS),$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(CHECK_CASES)/check_engine_tb.sv \
	  --top check_engine_tb --netlist $(CHECK_ENGINE_NETLIST) --plusarg +test=bist \
	  --plusarg +stuck_mem=$(macro) --plusarg +stuck_bit=9 --plusarg +expect_fail \
	  --name bist_stuck_$(macro) --work $(CHECKS_DIR)/bist --simulator "$(CHECK_GATE_SIMULATOR)" &&) true

# The top starts BIST through its TAP. The stuck run names one macro of
# one engine, and exactly one macro model must report the stuck bit.
BIST_TOP_ENGINE := 5
BIST_TOP_MACRO  := u_bank1

check-bist-top: check-top-database $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST)
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(CHECK_CASES)/check_top_bist_tb.sv --top check_top_bist_tb \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_ENGINE_NETLIST) \
	  --name bist_top --work $(CHECKS_DIR)/bist --simulator "$(CHECK_GATE_SIMULATOR)"
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(CHECK_CASES)/check_top_bist_tb.sv --top check_top_bist_tb \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_ENGINE_NETLIST) \
	  --plusarg '+stuck_mem=g_engine[$(BIST_TOP_ENGINE)].u_engine.$(BIST_TOP_MACRO)' --plusarg +stuck_bit=9 \
	  --plusarg +fail_engine=$(BIST_TOP_ENGINE) --expect-lines 1 'stuck at 0' \
	  --name bist_top_stuck --work $(CHECKS_DIR)/bist --simulator "$(CHECK_GATE_SIMULATOR)"

# --------------------------------------------------------------------
# Clock skew
# --------------------------------------------------------------------

# One session a corner, from the routed database and its parasitics
define run_skew_check
	@mkdir -p $(CHECKS_DIR)/skew
	@CHECK_DATABASE=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(3) CHECK_CORNER=$(4) CHECK_LIBS="$(5)" \
	  $(LAYPNR) -no_init -exit -threads $(TOOL_THREADS) $(CHECK_SCRIPTS)/check_clock_skew.tcl \
	  > $(CHECKS_DIR)/skew/$(notdir $(basename $(3)))_$(4).log 2>&1; \
	  status=$$?; grep -E '^(clock|macro|register|block|all|mean|PASS|FAIL)' $(CHECKS_DIR)/skew/$(notdir $(basename $(3)))_$(4).log \
	  || tail -n 20 $(CHECKS_DIR)/skew/$(notdir $(basename $(3)))_$(4).log; exit $$status
endef

.PHONY: check-skew-engine check-skew-top
check-skew-engine: $(CHECK_ENGINE_SPEF)
	$(call run_skew_check,$(ENGINE_PD)/6_final.odb,$(CHECK_ENGINE_SPEF),$(PROJECT_DIR)/constraints/$(ENGINE_LEVEL).func.sdc,slow)
	$(call run_skew_check,$(ENGINE_PD)/6_final.odb,$(CHECK_ENGINE_SPEF),$(PROJECT_DIR)/constraints/$(ENGINE_LEVEL).func.sdc,fast)

# The top's tree is judged only once the top is routed.
check-skew-top: check-top-database
	@test "$(TOP_STAGE)" = 6_final || { echo "FAIL: svx_top is not routed, newest database $(TOP_STAGE)"; exit 1; }
	$(MAKE) -f $(TOOLS_DIR)/tools.mk $(CHECKS_DIR)/svx_top/6_final.v
	$(call run_skew_check,$(TOP_PD)/6_final.odb,$(CHECKS_DIR)/svx_top/6_final.spef,$(PROJECT_DIR)/constraints/$(TOP_LEVEL).func.sdc,slow,$(ENGINE_ROUTED)/svx_engine_slow.lib)
	$(call run_skew_check,$(TOP_PD)/6_final.odb,$(CHECKS_DIR)/svx_top/6_final.spef,$(PROJECT_DIR)/constraints/$(TOP_LEVEL).func.sdc,fast,$(ENGINE_ROUTED)/svx_engine_fast.lib)

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

# The top's LEF and Liberty are written like the engine's, one corner a
# session, and its constraints resolved, one mode a session.
TOP_VIEWS_DIR := $(TOP_PD)/handoff
TOP_CORNERS   := slow typical fast
TOP_MODES     := func shift bist
TOP_VIEWS     := $(TOP_VIEWS_DIR)/svx_top.lef \
                 $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS_DIR)/svx_top_$(corner).lib) \
                 $(foreach mode,$(TOP_MODES),$(TOP_VIEWS_DIR)/svx_top.$(mode).sdc)
TOP_VIEWS_IN  := $(TOP_PD)/6_final.odb $(TOP_ENGINE_VIEWS) $(TOP_SDC) $(FLOW_COMMON) $(TOP_SHARED) \
                 $(FLOW_DIR)/top/views.tcl

$(TOP_VIEWS): private export VIEWS_DIR = $(TOP_VIEWS_DIR)
$(TOP_VIEWS_DIR)/svx_top.lef $(TOP_VIEWS_DIR)/svx_top_slow.lib: private export VIEWS_CORNER = slow
$(TOP_VIEWS_DIR)/svx_top_typical.lib: private export VIEWS_CORNER = typical
$(TOP_VIEWS_DIR)/svx_top_fast.lib:    private export VIEWS_CORNER = fast
$(TOP_VIEWS_DIR)/svx_top.func.sdc:    private export VIEWS_SDC_MODE = func
$(TOP_VIEWS_DIR)/svx_top.shift.sdc:   private export VIEWS_SDC_MODE = shift
$(TOP_VIEWS_DIR)/svx_top.bist.sdc:    private export VIEWS_SDC_MODE = bist

$(TOP_VIEWS_DIR)/svx_top.lef $(TOP_VIEWS_DIR)/svx_top_slow.lib &: $(TOP_VIEWS_IN)
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/views.tcl,top_views_slow)

$(TOP_VIEWS_DIR)/svx_top_%.lib: $(TOP_VIEWS_IN)
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/views.tcl,top_views_$*)

$(TOP_VIEWS_DIR)/svx_top.%.sdc: $(TOP_VIEWS_IN)
	$(call run_layout,$(TOP_LEVEL),$(FLOW_DIR)/top/views.tcl,top_sdc_$*)

# The hand-off folder holds the top with the engine it instantiates, and
# the IR maps of the last whole sign-off runs, whatever their verdict.
# The files carry the grade in their names; the modules keep theirs.
IR_MAP_INPUTS := --top-ir $(PROJECT_DIR)/build/signoff/$(TOP_LEVEL)/ir \
                 --engine-ir $(PROJECT_DIR)/build/signoff/$(ENGINE_LEVEL)/ir \
                 --top-def $(TOP_PD)/6_final.def --engine-def $(ENGINE_PD)/6_final.def
HANDOFF_DIR   := $(PROJECT_DIR)/build/handoff-3.1
HANDOFF_FILES := $(TOP_GDS) $(TOP_VIEWS) $(CHECKS_DIR)/svx_top/6_final.v $(CHECKS_DIR)/svx_top/6_final.spef \
                 $(ENGINE_ROUTED_VIEWS) $(ENGINE_SDC_VIEWS) $(ENGINE_PD)/6_final.v $(CHECK_ENGINE_SPEF) $(ENGINE_GDS)

# copy a file, the module's name at the head of its name becoming the level's
define handoff_copy
	cp $(1) $(2)/$(subst $(3),$(4),$(notdir $(1)))

endef

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/$(ENGINE_LEVEL)
	cp $(TOP_GDS) $(HANDOFF_DIR)/$(TOP_LEVEL).gds
	$(foreach file,$(TOP_VIEWS),$(call handoff_copy,$(file),$(HANDOFF_DIR),svx_top,$(TOP_LEVEL)))
	cp $(CHECKS_DIR)/svx_top/6_final.v $(HANDOFF_DIR)/$(TOP_LEVEL).v
	cp $(CHECKS_DIR)/svx_top/6_final.spef $(HANDOFF_DIR)/$(TOP_LEVEL).spef
	$(foreach file,$(ENGINE_ROUTED_VIEWS) $(ENGINE_SDC_VIEWS),$(call handoff_copy,$(file),$(HANDOFF_DIR)/$(ENGINE_LEVEL),svx_engine,$(ENGINE_LEVEL)))
	cp $(ENGINE_PD)/6_final.v $(HANDOFF_DIR)/$(ENGINE_LEVEL)/$(ENGINE_LEVEL).v
	cp $(CHECK_ENGINE_SPEF) $(HANDOFF_DIR)/$(ENGINE_LEVEL)/$(ENGINE_LEVEL).spef
	cp $(ENGINE_GDS) $(HANDOFF_DIR)/$(ENGINE_LEVEL)/$(ENGINE_LEVEL).gds
	$(PYTHON) $(PROJECT_DIR)/scripts/ir_map.py $(IR_MAP_INPUTS) --out $(HANDOFF_DIR)/ir_maps
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
