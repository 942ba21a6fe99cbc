# ====================================================================
# abstract.tcl: engine LEF and slow timing view for the top
# ====================================================================

set design_name svx_engine
source [file join [file dirname [info script]] .. common.tcl]

set stage [setting ABSTRACT_STAGE 3_place]
load_stage $stage

# The ports' driving cells are replaced by ideal edges, because the model
# would otherwise count the clock port's driver into every arc.
load_constraints
set_input_transition 0 [all_inputs]
estimate_parasitics -placement

# Every layer that the engine routes on is closed to the top, and the
# M6 supply straps stay open as pins.
write_abstract_lef -bloat_occupied_layers $results_dir/$design_name.lef
write_timing_model -library_name ${design_name}_slow $results_dir/${design_name}_slow.lib
