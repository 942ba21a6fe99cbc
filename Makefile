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

.PHONY: bench function
bench:
	$(SIGNOFF) run signoff/svx_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS)

# bench, mutants and coverage in one run
function:
	$(SIGNOFF) run signoff/svx_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS)

# The same for the six-engine derivative, whose sign-off folder is its own
.PHONY: bench-top6 function-top6
bench-top6:
	$(SIGNOFF) run signoff/svx_top6.toml --only lock,design,bench -j $(SIGNOFF_JOBS)

function-top6:
	$(SIGNOFF) run signoff/svx_top6.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS)

# --------------------------------------------------------------------
# Implementation
# --------------------------------------------------------------------

# The sign-off's feed points are built too, since its rebuilt check
# holds them to the committed copies.
.PHONY: all implementation
all: synth gds-engine views-engine gds-top ir-sources

implementation: all

# --------------------------------------------------------------------
# Checks before routing
# --------------------------------------------------------------------

.PHONY: early check-floorplan
early: early-svx_engine early-svx_top early-svx_top6

early-svx_engine: early-def-engine
	$(SIGNOFF) run signoff/svx_engine.toml --early $(ENGINE_EARLY_DEF)

# CI does not place the top, so its synthesized netlist is judged, with
# the routed engine's views.
early-svx_top: synth-top views-engine
	$(SIGNOFF) run signoff/svx_top.toml --early $(SYNTH_DIR)/svx_top/svx_top.v

early-svx_top6: synth-top6 views-engine
	$(SIGNOFF) run signoff/svx_top6.toml --early $(TOP6_NETLIST)

check-floorplan: place-engine
	$(PYTHON) scripts/check_floorplan.py $(ENGINE_EARLY_DEF) --level engine

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# Reference model, the benches of both tops with mutants and coverage,
# the engine's flow through placement and routing, equivalence of its
# routed netlist, constraint checks of the engine and both tops, the
# floorplan targets, and the edge tests of releases 1.1 and 1.2, each on
# the RTL before and after it.
.PHONY: ci
ci: test-model test-scripts function function-top6 check-floorplan route-engine equivalence-routed-engine early \
    eco-bench-released eco-bench eco-bench-1.1 eco-bench-1.2
	@echo "ci: 12 passed, 0 failed"

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# The newest releases, 2.0 (the six-engine derivative) and 1.2, with
# their engine: all are built from the RTL, with releases 1.0 and 1.1 on
# the way, and signed off whole. The benches of both tops run first,
# alone, so that their times are read on cores that nothing else takes.
# The earlier releases are held to their hand-off digests here, and
# their tops' whole sign-off runs are make signoff-earlier.
.PHONY: signoff signoff-earlier bench-times
signoff: all eco eco-1.2 top6
	@status=0; \
	$(MAKE) bench-times || status=1; \
	$(SIGNOFF) run signoff/svx_engine.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/svx_top6.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k project-checks-top6 || status=1; \
	$(MAKE) handoff-2.0 || status=1; \
	$(MAKE) check-handoff-2.0 || status=1; \
	$(SIGNOFF) run signoff/svx_top_metal_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k project-checks-1.2 || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-handoff-1.2 || status=1; \
	$(MAKE) handoff-1.0 || status=1; \
	$(MAKE) check-handoff-1.0 HANDOFF_LEAVE_OUT=ir_maps/ || status=1; \
	$(MAKE) handoff-1.1 || status=1; \
	$(MAKE) check-handoff-1.1 HANDOFF_LEAVE_OUT=ir_maps/ || status=1; \
	exit $$status

# Each top's twelve bench runs, timed by the sign-off
BENCH_TIMES := build/bench_times
bench-times:
	@status=0; \
	for config in svx_top6 svx_top_metal_eco; do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(BENCH_TIMES)/$$config > $(BENCH_TIMES).$$config.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) +bench' $(BENCH_TIMES).$$config.log | sed "s/^/$$config: /" || status=1; \
	done; exit $$status

# Whole sign-off of release 1.0's and release 1.1's tops, each with its
# project checks, and their hand-offs with the IR maps of those runs.
signoff-earlier: all eco
	@status=0; \
	$(SIGNOFF) run signoff/svx_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k project-checks || status=1; \
	$(MAKE) handoff-1.0 || status=1; \
	$(MAKE) check-handoff-1.0 || status=1; \
	$(SIGNOFF) run signoff/svx_top_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k project-checks-eco || status=1; \
	$(MAKE) handoff-1.1 || status=1; \
	$(MAKE) check-handoff-1.1 || status=1; \
	exit $$status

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

.PHONY: project-checks check-vt-engine check-vt-top check-flat-timing check-ir-maps
project-checks: check-scan-engine check-scan-top check-reset-rtl check-reset-engine \
                check-bist-engine check-bist-top check-vt-engine check-vt-top check-skew-engine check-skew-top \
                check-flat-timing check-ir-maps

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
FLAT_TOP     ?= svx_top
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for corner in slow:SS fast:FF; do \
	  name=$${corner%%:*}; process=$${corner##*:}; \
	  log=$(CHECKS_DIR)/flat_timing/$$name.log; \
	  CHECK_TOP_NETLIST=$(FLAT_SIGNOFF)/$(FLAT_TOP)/layout/final.v \
	  CHECK_ENGINE_NETLIST=$(FLAT_SIGNOFF)/svx_engine/layout/final.v \
	  CHECK_ENGINE_SPEF=$(FLAT_SIGNOFF)/svx_engine/parasitics/$$process.spef \
	  CHECK_TOP_SPEF=$(FLAT_SIGNOFF)/$(FLAT_TOP)/parasitics/$$process.spef \
	  CHECK_SDC=constraints/svx_top.func.sdc CHECK_CORNER=$$name \
	    $(STA) -no_init -no_splash -threads $(STA_THREADS) -exit scripts/check_flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(flat timing|worst|PASS|FAIL)' $$log || { tail -n 20 $$log; status=1; }; \
	done; exit $$status

# ====================================================================
# Release 1.1: functional ECO on the released top
# ====================================================================

# eco/ holds the RTL patch and the bench patch. They are applied to a
# copy of release 1.0's sources, taken from its release commit, because
# the working tree has since gained the six-engine derivative. Its
# eight-engine elaboration is still release 1.0's.
RELEASE_1_0     := e8b27628a75bfc3f1ea3a15b6a31518d785d0db0
RELEASE_SOURCES := rtl tb models constraints tools/synth.tcl design.json

define release_sources
	@rm -rf $(1) && mkdir -p $(1)
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null \
	  || { echo "FAIL: release 1.0's commit $(RELEASE_1_0) is not in this checkout"; exit 1; }
	@git archive $(RELEASE_1_0) $(RELEASE_SOURCES) | tar -x -C $(1)
endef

$(ECO_SOURCE)/.patched: eco/rtl.patch eco/bench.patch
	$(call release_sources,$(ECO_SOURCE))
	@cd $(ECO_SOURCE) && patch -s -p1 < $(CURDIR)/eco/rtl.patch && patch -s -p1 < $(CURDIR)/eco/bench.patch
	@touch $@

# The released RTL with the bench patch alone, for the failing run
$(ECO_RELEASED)/.patched: eco/bench.patch
	$(call release_sources,$(ECO_RELEASED))
	@cd $(ECO_RELEASED) && patch -s -p1 < $(CURDIR)/eco/bench.patch
	@touch $@

$(ECO_DIR)/design.json: $(ECO_SOURCE)/.patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json build/eco/source > $@

.PHONY: eco
eco: $(ECO_DIR)/design.json $(ECO_SYNTH) $(ECO_GDS)

# --------------------------------------------------------------------
# Project checks on the patched top
# --------------------------------------------------------------------

ECO_TOP_NETLIST := $(ECO_CHECKS)/svx_top/6_final.v
ECO_TOP_SPEF    := $(ECO_CHECKS)/svx_top/6_final.spef

.PHONY: project-checks-eco check-scan-eco check-reset-eco check-bist-eco check-vt-eco check-skew-eco \
        check-flat-timing-eco check-ir-maps-eco
project-checks-eco: check-scan-eco check-reset-eco check-bist-eco check-vt-eco check-skew-eco \
                    check-flat-timing-eco check-ir-maps-eco

check-vt-eco: $(ECO_TOP_NETLIST)
	$(PYTHON) scripts/check_vt_share.py $(ECO_TOP_NETLIST) --top svx_top --limit $(SLVT_LIMIT)

check-flat-timing-eco:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=svx_top_eco CHECKS_DIR=$(ECO_CHECKS)

check-ir-maps-eco:
	$(PYTHON) scripts/ir_map.py $(IR_MAP_INPUTS_ECO) --out $(ECO_CHECKS)/ir_maps

# --------------------------------------------------------------------
# Release 1.0 rebuilt
# --------------------------------------------------------------------

# The hand-off of release 1.0 must equal the one built at its release
# commit, with the GDS dates and the checkout's path left out.
#
# make signoff leaves the IR maps of releases 1.0 and 1.1 out, because
# they come from those tops' whole sign-off runs, which make
# signoff-earlier makes.
HANDOFF_LEAVE_OUT ?=
HANDOFF_DIGEST    = $(PYTHON) scripts/handoff_digest.py --root $(CURDIR) \
                    $(if $(HANDOFF_LEAVE_OUT),--leave-out $(HANDOFF_LEAVE_OUT))

.PHONY: check-handoff-1.0 check-handoff-1.1 check-handoff-1.2
check-handoff-1.0:
	$(HANDOFF_DIGEST) build/handoff-1.0 --compare runs/025_handoff_1.0.digest

# Release 1.1's hand-off must equal the one of its release run (run 026).
check-handoff-1.1:
	$(HANDOFF_DIGEST) build/handoff-1.1 --compare runs/026_handoff_1.1.digest

# Release 1.2's hand-off must equal the one of its release run (run 027).
check-handoff-1.2:
	$(HANDOFF_DIGEST) build/handoff --compare runs/027_handoff_1.2.digest

# Release 2.0's hand-off must equal the one of its release run (run 028).
.PHONY: check-handoff-2.0
check-handoff-2.0:
	$(HANDOFF_DIGEST) build/handoff-2.0 --compare runs/028_handoff_2.0.digest

# ====================================================================
# Release 1.2: metal-only change of release 1.1's top
# ====================================================================

# Release 1.1's patches and then release 1.2's go onto a copy.
$(ECO12_SOURCE)/.patched: eco/rtl.patch eco/bench.patch eco/rtl-1.2.patch eco/bench-1.2.patch
	$(call release_sources,$(ECO12_SOURCE))
	@cd $(ECO12_SOURCE) && for patch in rtl bench rtl-1.2 bench-1.2; do \
	  patch -s -p1 < $(CURDIR)/eco/$$patch.patch || exit 1; done
	@touch $@

# Release 1.1's RTL with release 1.2's bench, for the failing run
$(ECO12_RELEASED)/.patched: eco/rtl.patch eco/bench.patch eco/bench-1.2.patch
	$(call release_sources,$(ECO12_RELEASED))
	@cd $(ECO12_RELEASED) && for patch in rtl bench bench-1.2; do \
	  patch -s -p1 < $(CURDIR)/eco/$$patch.patch || exit 1; done
	@touch $@

$(ECO12_DIR)/design.json: $(ECO12_SOURCE)/.patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(ECO12_SOURCE)/design.json build/eco-1.2/source > $@

.PHONY: eco-1.2
eco-1.2: $(ECO12_DIR)/design.json $(ECO12_SYNTH) $(ECO12_GDS)

# M1, V1 and M2 at pin B of eco_window_nor in releases 1.1 and 1.2
.PHONY: picture-change-1.2
picture-change-1.2: $(ECO_GDS) $(ECO12_GDS) scripts/change_picture.py
	$(PYTHON) scripts/change_picture.py $(ECO_GDS) $(ECO12_GDS) doc/images/svx_top_change_1_2.png \
	  --center 99.72 84.64 --span 0.5

# --------------------------------------------------------------------
# Project checks on the 1.2 top
# --------------------------------------------------------------------

ECO12_TOP_NETLIST := $(ECO12_CHECKS)/svx_top/6_final.v

.PHONY: project-checks-1.2 check-scan-1.2 check-reset-1.2 check-bist-1.2 check-vt-1.2 check-skew-1.2 \
        check-flat-timing-1.2 check-ir-maps-1.2 check-masks-1.2
project-checks-1.2: check-scan-1.2 check-reset-1.2 check-bist-1.2 check-vt-1.2 check-skew-1.2 \
                    check-flat-timing-1.2 check-ir-maps-1.2 check-masks-1.2

# Only the V1 mask may differ from release 1.1's.
check-masks-1.2: $(ECO_GDS) $(ECO12_GDS)
	@mkdir -p $(ECO12_CHECKS)
	@$(PYTHON) scripts/mask_changes.py $(ECO_GDS) $(ECO12_GDS) > $(ECO12_CHECKS)/masks.txt \
	  || { cat $(ECO12_CHECKS)/masks.txt; exit 1; }
	@grep -Ev ': unchanged$$' $(ECO12_CHECKS)/masks.txt
	@grep -qx 'masks changed: V1' $(ECO12_CHECKS)/masks.txt \
	  || { echo "FAIL: masks other than V1 differ from release 1.1"; exit 1; }
	@echo "PASS: only the V1 mask differs from release 1.1"

check-vt-1.2: $(ECO12_TOP_NETLIST)
	$(PYTHON) scripts/check_vt_share.py $(ECO12_TOP_NETLIST) --top svx_top --limit $(SLVT_LIMIT)

check-flat-timing-1.2:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=svx_top_metal_eco CHECKS_DIR=$(ECO12_CHECKS)

check-ir-maps-1.2:
	$(PYTHON) scripts/ir_map.py $(IR_MAP_INPUTS_1.2) --out $(ECO12_CHECKS)/ir_maps
