# ====================================================================
# Makefile: dorchester-svx build, test and sign-off targets
# ====================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := all

# Dates follow content, so a fresh checkout redoes only changed stages.
RESTORED     := $(shell python3 scripts/restore_mtimes.py)

include tools/tools.mk
include tools/top6.mk
include tools/checks_top6.mk
include flow/ir_sources.mk
include make/earlier.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 12
PYTHON       ?= python3

# --------------------------------------------------------------------
# Models
# --------------------------------------------------------------------

.PHONY: model test-model test-scripts
model: test-model
	bash model/murphi/run.sh

test-model:
	$(PYTHON) -m pytest -q model

# the project's own check scripts on small made-up inputs
test-scripts:
	$(PYTHON) -m pytest -q scripts

# --------------------------------------------------------------------
# Function
# --------------------------------------------------------------------

# The bench of the 1.2 top, run at the grade's period
.PHONY: bench function
bench:
	$(SIGNOFF) run signoff/svx_top_1125.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function

# bench, mutants and coverage in one run
function:
	$(SIGNOFF) run signoff/svx_top_1125.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function

# The same for the six-engine derivative, at its own period
.PHONY: bench-top6 function-top6
bench-top6:
	$(SIGNOFF) run signoff/svx_top6.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function-top6

function-top6:
	$(SIGNOFF) run signoff/svx_top6.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function-top6

# --------------------------------------------------------------------
# Implementation
# --------------------------------------------------------------------

# The sign-off's feed points are built too, since its rebuilt check
# holds them to the committed copies.
.PHONY: all implementation
all: synth gds-engine views-engine gds-top ir-sources top6

implementation: all

# --------------------------------------------------------------------
# Checks before routing
# --------------------------------------------------------------------

.PHONY: early check-floorplan
early: early-svx_engine_1125 early-svx_top_1125 early-svx_top6

early-svx_engine_1125: early-def-engine
	$(SIGNOFF) run signoff/svx_engine_1125.toml --early $(ENGINE_EARLY_DEF)

# CI does not place the top, so its synthesized netlist is judged, with
# the routed engine's views.
early-svx_top_1125: synth-top views-engine
	$(SIGNOFF) run signoff/svx_top_1125.toml --early $(TOP_NETLIST)

early-svx_top6: synth-top6 views-engine
	$(SIGNOFF) run signoff/svx_top6.toml --early $(TOP6_NETLIST)

check-floorplan: place-engine
	$(PYTHON) scripts/check_floorplan.py $(ENGINE_EARLY_DEF) --level engine --start-def $(ENGINE_PD)/2_scan.def

check-floorplan-top: place-top
	$(PYTHON) scripts/check_floorplan.py $(TOP_EARLY_DEF) --level top --lef $(ENGINE_PD)/routed/svx_engine.lef

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# Reference model and check scripts, the benches of the grade and of
# the six-engine derivative with mutants and coverage, the engine's flow
# through placement, routing and equivalence of its routed netlist, the
# floorplan targets, and the constraint checks of the engine and both
# tops.
.PHONY: ci
ci: test-model test-scripts function function-top6 check-floorplan route-engine equivalence-routed-engine early
	@echo "ci: 8 passed, 0 failed"

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# The 1.125 GHz grade, release 3.1, and the six-engine derivative,
# release 2.1: the engine and both tops built from the RTL and signed
# off whole, the benches timed alone first, then the project checks and
# the hand-offs with their digest lists. Release 2.0 and the releases
# before it are make signoff-earlier (make/earlier.mk).
.PHONY: signoff bench-times
signoff: all
	@status=0; \
	$(MAKE) bench-times || status=1; \
	$(SIGNOFF) run signoff/svx_engine_1125.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/svx_top_1125.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/svx_top6.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k project-checks || status=1; \
	$(MAKE) -k project-checks-top6 || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-handoff || status=1; \
	$(MAKE) handoff-2.1 || status=1; \
	$(MAKE) check-handoff-2.1 || status=1; \
	exit $$status

# Each top's twelve bench runs, timed by the sign-off
BENCH_TIMES := build/bench_times
bench-times:
	@mkdir -p $(BENCH_TIMES)
	@status=0; \
	for level in svx_top_1125 svx_top6; do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(BENCH_TIMES)/$$level > $(BENCH_TIMES)/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) +bench' $(BENCH_TIMES)/$$level.log | sed "s/^/$$level: /" || status=1; \
	done; exit $$status

# Each hand-off must equal the one of its release run.
HANDOFF_DIGEST_LIST    ?= runs/032_handoff_3.1.digest
HANDOFF_21_DIGEST_LIST ?= runs/033_handoff_2.1.digest
HANDOFF_DIGEST          = $(PYTHON) scripts/handoff_digest.py --root $(CURDIR)
.PHONY: check-handoff check-handoff-2.1
check-handoff:
	$(HANDOFF_DIGEST) $(HANDOFF_DIR) --compare $(HANDOFF_DIGEST_LIST)

check-handoff-2.1:
	$(HANDOFF_DIGEST) $(HANDOFF_21_DIR) --compare $(HANDOFF_21_DIGEST_LIST)

.PHONY: clean
clean:
	rm -rf build/*

# ====================================================================
# Project checks
# ====================================================================

# Checks that the sign-off does not make, described in doc/checks.rst.
# Those that run the simulator or the router are in tools/tools.mk.

STA          ?= sta
STA_THREADS  ?= 4

.PHONY: project-checks check-vt-engine check-vt-top check-flat-timing check-ir-maps check-pins
project-checks: check-scan-engine check-scan-top check-reset-rtl check-latency-register check-reset-engine \
                check-bist-engine check-bist-top check-vt-engine check-vt-top check-skew-engine check-skew-top \
                check-flat-timing check-ir-maps check-pins check-floorplan check-floorplan-top

# Every signal pin of both routed levels stands as in release 1.0.
check-pins:
	@status=0; \
	$(PYTHON) scripts/release_pins.py $(ENGINE_PD)/6_final.def --check flow/pins/svx_engine_1_0.tcl || status=1; \
	$(PYTHON) scripts/release_pins.py $(TOP_PD)/6_final.def --check flow/pins/svx_top_1_0.tcl || status=1; \
	exit $$status

# IR maps at 1.25 times peak power from the last whole sign-off runs
check-ir-maps:
	$(PYTHON) scripts/ir_map.py $(IR_MAP_INPUTS) --out $(CHECKS_DIR)/ir_maps

check-vt-engine: $(CHECK_ENGINE_NETLIST)
	$(PYTHON) scripts/check_vt_share.py $(CHECK_ENGINE_NETLIST) --top svx_engine --limit $(SLVT_LIMIT)

check-vt-top: check-top-database $(CHECK_TOP_NETLIST)
	$(PYTHON) scripts/check_vt_share.py $(CHECK_TOP_NETLIST) --top svx_top --limit $(SLVT_LIMIT)

# One run a corner, from the netlists and parasitics that the last whole
# sign-off run of each level wrote, so that both levels are read as the
# sign-off read them. The engine's parasitics go on each copy.
FLAT_SIGNOFF := build/signoff
FLAT_TOP     ?= $(TOP_LEVEL)
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for corner in slow:SS fast:FF; do \
	  name=$${corner%%:*}; process=$${corner##*:}; \
	  log=$(CHECKS_DIR)/flat_timing/$$name.log; \
	  CHECK_TOP_NETLIST=$(FLAT_SIGNOFF)/$(FLAT_TOP)/layout/final.v \
	  CHECK_ENGINE_NETLIST=$(FLAT_SIGNOFF)/$(ENGINE_LEVEL)/layout/final.v \
	  CHECK_ENGINE_SPEF=$(FLAT_SIGNOFF)/$(ENGINE_LEVEL)/parasitics/$$process.spef \
	  CHECK_TOP_SPEF=$(FLAT_SIGNOFF)/$(FLAT_TOP)/parasitics/$$process.spef \
	  CHECK_SDC=constraints/$(FLAT_TOP).func.sdc CHECK_CORNER=$$name \
	    $(STA) -no_init -no_splash -threads $(STA_THREADS) -exit scripts/check_flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(flat timing|worst|PASS|FAIL)' $$log || { tail -n 20 $$log; status=1; }; \
	done; exit $$status

