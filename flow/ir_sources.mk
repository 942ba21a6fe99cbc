# ====================================================================
# ir_sources.mk: sign-off feed points from the top floorplan
# ====================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PD_DIR      ?= $(PROJECT_DIR)/build/pd
PYTHON      ?= python3

IR_SOURCES  := $(PROJECT_DIR)/scripts/ir_sources.py
IR_TOP      := $(PD_DIR)/svx_top_1125
IR_ENGINE   := $(PD_DIR)/svx_engine_1125
IR_TOP6     := $(PD_DIR)/svx_top6

# Bumps over the top's M9 landings
$(IR_TOP)/ir_sources.toml: $(IR_TOP)/1_floorplan.def $(IR_SOURCES)
	$(PYTHON) $(IR_SOURCES) top $< -o $@

# Bumps over the six-engine top's M9 landings
$(IR_TOP6)/ir_sources.toml: $(IR_TOP6)/1_floorplan.def $(IR_SOURCES)
	$(PYTHON) $(IR_SOURCES) top $< -o $@

# Engine feed points where the top's via stacks land on its M6 straps
$(IR_ENGINE)/ir_sources.toml: $(IR_TOP)/1_floorplan.def $(IR_ENGINE)/svx_engine.lef $(IR_SOURCES)
	$(PYTHON) $(IR_SOURCES) engine $< --engine-lef $(IR_ENGINE)/svx_engine.lef -o $@

.PHONY: ir-sources
ir-sources: $(IR_TOP)/ir_sources.toml $(IR_ENGINE)/ir_sources.toml
