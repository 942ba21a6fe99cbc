# ====================================================================
# checks_top6.mk: project checks of the six-engine top
# ====================================================================

# Included after tools.mk and top6.mk. The derivative is svx_top
# elaborated with SVX_SIX_ENGINES and placing the grade's engine.

CHECK_TOP6_DESIGN       ?= $(PROJECT_DIR)/designs/svx_top6.json
CHECK_TOP6_IR           ?= $(PROJECT_DIR)/build/signoff/$(TOP6_LEVEL)/ir
CHECK_ENGINE_IR         ?= $(PROJECT_DIR)/build/signoff/$(ENGINE_LEVEL)/ir
CHECK_TOP6_PLACE_SCRIPT ?= $(FLOW_DIR)/top6/place.tcl

CHECK_TOP6_ENGINES      := 6
CHECK_TOP6_CHAINS       := 28

# The derivative's newest database, and the netlist written from it
CHECK_TOP6_DATABASE     ?= $(firstword $(wildcard $(foreach stage,$(TOP_STAGES),$(TOP6_PD)/$(stage).odb)))
CHECK_TOP6_STAGE        := $(basename $(notdir $(CHECK_TOP6_DATABASE)))
CHECK_TOP6_NETLIST      ?= $(CHECK_TOP6_DIR)/svx_top/$(CHECK_TOP6_STAGE).v

.PHONY: project-checks-top6 check-top6-database check-scan-top6 check-reset-top6 check-bist-top6 \
        check-latency-register-top6 check-vt-top6 check-skew-top6 check-flat-timing-top6 check-ir-maps-top6 check-floorplan-top6 \
        check-pins-top6
project-checks-top6: check-scan-top6 check-reset-top6 check-latency-register-top6 check-bist-top6 check-vt-top6 check-skew-top6 \
                     check-flat-timing-top6 check-ir-maps-top6 check-floorplan-top6 check-pins-top6

# --------------------------------------------------------------------
# Netlist and parasitics from the database
# --------------------------------------------------------------------

$(CHECK_TOP6_DIR)/svx_top/%.v: $(TOP6_PD)/%.odb $(CHECK_SCRIPTS)/check_database_views.tcl
	@mkdir -p $(@D)
	@CHECK_DATABASE=$< CHECK_NETLIST=$@ CHECK_SPEF=$(if $(filter 6_final,$*),$(@D)/6_final.spef) \
	  $(LAYPNR) -no_init -exit -threads $(TOOL_THREADS) $(CHECK_SCRIPTS)/check_database_views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -n 20 $(@D)/views.log; exit 1; }

$(CHECK_TOP6_DIR)/svx_top/6_final.spef: $(CHECK_TOP6_DIR)/svx_top/6_final.v

check-top6-database:
	@test -n "$(CHECK_TOP6_DATABASE)" || { echo "FAIL: no database of svx_top6 in $(TOP6_PD)"; exit 1; }
	@echo "svx_top6: $(CHECK_TOP6_DATABASE)"

# --------------------------------------------------------------------
# Scan shift, reset and memory BIST
# --------------------------------------------------------------------

check-scan-top6: check-top6-database $(CHECK_TOP6_NETLIST) $(CHECK_ENGINE_NETLIST)
	$(PYTHON) $(CHECK_SCRIPTS)/check_scan_shift.py $(CHECK_TOP6_NETLIST) $(CHECK_ENGINE_NETLIST) --top svx_top \
	  --clock tck --chains $(CHECK_TOP6_CHAINS) --work $(CHECK_TOP6_DIR)/scan_top --simulator "$(CHECK_GATE_SIMULATOR)"

# The testbench prints the engine count it elaborated, so a run without
# the design file's define fails here.
check-reset-top6:
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(CHECK_CASES)/check_reset_tb.sv --top check_reset_tb --rtl \
	  --design $(CHECK_TOP6_DESIGN) \
	  --expect-lines 1 'elaborated with $(CHECK_TOP6_ENGINES) engines and $(CHECK_TOP6_CHAINS) scan chains' \
	  --name reset_top --work $(CHECK_TOP6_DIR)/reset --simulator "$(CHECK_RTL_SIMULATOR)"

# The LATENCY register bench at six engines, on the RTL
check-latency-register-top6:
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(PROJECT_DIR)/tests/bench/svx_latency_register_tb.sv \
	  --top svx_latency_register_tb --rtl --design $(CHECK_TOP6_DESIGN) --verdict BENCH \
	  --plusarg +period_ns=0.941176 --expect-lines 1 'svx_latency_register_tb, $(CHECK_TOP6_ENGINES) engines' \
	  --name latency_register --work $(CHECK_TOP6_DIR)/latency_register --simulator "$(CHECK_RTL_SIMULATOR)"

# Clean, then a stuck bit in the first engine and in the last
CHECK_TOP6_BIST_ENGINES := 0 5

check-bist-top6: check-top6-database $(CHECK_TOP6_NETLIST) $(CHECK_ENGINE_NETLIST)
	$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py $(CHECK_CASES)/check_top_bist_tb.sv --top check_top_bist_tb \
	  --design $(CHECK_TOP6_DESIGN) --netlist $(CHECK_TOP6_NETLIST) --netlist $(CHECK_ENGINE_NETLIST) \
	  --name bist_top --work $(CHECK_TOP6_DIR)/bist --simulator "$(CHECK_GATE_SIMULATOR)"
	$(foreach engine,$(CHECK_TOP6_BIST_ENGINES),$(PYTHON) $(CHECK_SCRIPTS)/check_simulation.py \
	  $(CHECK_CASES)/check_top_bist_tb.sv --top check_top_bist_tb \
	  --design $(CHECK_TOP6_DESIGN) --netlist $(CHECK_TOP6_NETLIST) --netlist $(CHECK_ENGINE_NETLIST) \
	  --plusarg '+stuck_mem=g_engine[$(engine)].u_engine.$(BIST_TOP_MACRO)' --plusarg +stuck_bit=9 \
	  --plusarg +fail_engine=$(engine) --expect-lines 1 'stuck at 0' \
	  --name bist_top_stuck_$(engine) --work $(CHECK_TOP6_DIR)/bist --simulator "$(CHECK_GATE_SIMULATOR)" &&) true

# --------------------------------------------------------------------
# Threshold flavours and clock skew
# --------------------------------------------------------------------

check-vt-top6: check-top6-database $(CHECK_TOP6_NETLIST)
	$(PYTHON) $(CHECK_SCRIPTS)/check_vt_share.py $(CHECK_TOP6_NETLIST) --top svx_top --limit $(SLVT_LIMIT)

# The tree is judged once the derivative is routed, and must reach the
# clock pins of all six engines.
check-skew-top6: CHECKS_DIR := $(CHECK_TOP6_DIR)
check-skew-top6: export CHECK_BLOCKS := $(CHECK_TOP6_ENGINES)
check-skew-top6: check-top6-database $(if $(filter 6_final,$(CHECK_TOP6_STAGE)),$(CHECK_TOP6_DIR)/svx_top/6_final.spef)
	@test "$(CHECK_TOP6_STAGE)" = 6_final || { echo "FAIL: svx_top6 is not routed, newest database $(CHECK_TOP6_STAGE)"; exit 1; }
	$(call run_skew_check,$(TOP6_PD)/6_final.odb,$(CHECK_TOP6_DIR)/svx_top/6_final.spef,$(PROJECT_DIR)/constraints/$(TOP6_LEVEL).func.sdc,slow,$(ENGINE_ROUTED)/svx_engine_slow.lib)
	$(call run_skew_check,$(TOP6_PD)/6_final.odb,$(CHECK_TOP6_DIR)/svx_top/6_final.spef,$(PROJECT_DIR)/constraints/$(TOP6_LEVEL).func.sdc,fast,$(ENGINE_ROUTED)/svx_engine_fast.lib)

# --------------------------------------------------------------------
# Flat timing and IR maps of the whole sign-off run
# --------------------------------------------------------------------

# The flat check of the Makefile reads the engine count from the
# environment.
check-flat-timing-top6:
	@CHECK_ENGINES=$(CHECK_TOP6_ENGINES) $(MAKE) --no-print-directory -C $(PROJECT_DIR) check-flat-timing \
	  FLAT_TOP=$(TOP6_LEVEL) CHECKS_DIR=$(CHECK_TOP6_DIR)

check-ir-maps-top6:
	$(PYTHON) $(CHECK_SCRIPTS)/ir_map.py --top-ir $(CHECK_TOP6_IR) --engine-ir $(CHECK_ENGINE_IR) \
	  --top-def $(TOP6_PD)/6_final.def --engine-def $(ENGINE_PD)/6_final.def --engines $(CHECK_TOP6_ENGINES) \
	  --out $(CHECK_TOP6_DIR)/ir_maps

# --------------------------------------------------------------------
# Floorplan and pins
# --------------------------------------------------------------------

check-floorplan-top6: $(TOP6_EARLY_DEF)
	$(PYTHON) $(CHECK_SCRIPTS)/check_floorplan.py $< --level top --engines $(CHECK_TOP6_ENGINES) \
	  --lef $(ENGINE_ROUTED)/svx_engine.lef --flow-script $(CHECK_TOP6_PLACE_SCRIPT)

# Every signal pin of the routed derivative stands as in release 2.0.
check-pins-top6: $(TOP6_PD)/6_final.def
	$(PYTHON) $(CHECK_SCRIPTS)/release_pins.py $< --check $(FLOW_DIR)/pins/svx_top6_2_0.tcl
