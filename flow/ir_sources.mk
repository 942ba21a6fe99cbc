# ====================================================================
# ir_sources.mk: sign-off feed points from the top floorplan
# ====================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PD_DIR      ?= $(PROJECT_DIR)/build/pd
PYTHON      ?= python3

IR_SOURCES  := $(PROJECT_DIR)/scripts/ir_sources.py

# Bumps over the top's M9 landings
$(PD_DIR)/svx_top/ir_sources.toml: $(PD_DIR)/svx_top/1_floorplan.def $(IR_SOURCES)
	$(PYTHON) $(IR_SOURCES) top $< -o $@

# Engine feed points where the top's via stacks land on its M6 straps
$(PD_DIR)/svx_engine/ir_sources.toml: $(PD_DIR)/svx_top/1_floorplan.def $(PD_DIR)/svx_engine/svx_engine.lef $(IR_SOURCES)
	$(PYTHON) $(IR_SOURCES) engine $< --engine-lef $(PD_DIR)/svx_engine/svx_engine.lef -o $@

# Bumps over the six-engine top's M9 landings. The floorplan stage
# writes the DEF beside its database.
$(PD_DIR)/svx_top6/1_floorplan.def: $(PD_DIR)/svx_top6/1_floorplan.odb ;

$(PD_DIR)/svx_top6/ir_sources.toml: $(PD_DIR)/svx_top6/1_floorplan.def $(IR_SOURCES)
	$(PYTHON) $(IR_SOURCES) top $< -o $@

.PHONY: ir-sources
ir-sources: $(PD_DIR)/svx_top/ir_sources.toml $(PD_DIR)/svx_engine/ir_sources.toml
