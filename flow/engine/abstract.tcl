# ====================================================================
# abstract.tcl: engine LEF and slow timing view for the top
# ====================================================================

set design_name svx_engine
source [file join [file dirname [info script]] .. common.tcl]

set stage [setting ABSTRACT_STAGE 3_place]
load_stage $stage

# --------------------------------------------------------------------
# Constraints without port drivers
# --------------------------------------------------------------------

# A driving cell on the ports would be counted into every arc of the
# view, about 25 ps at the clock port. The view is therefore timed from
# copies of the mode's constraints with those lines taken out, and with
# ideal edges at the inputs.
set view_sdc_dir $results_dir/view_sdc
file mkdir $view_sdc_dir
foreach sdc [glob $repo_dir/constraints/$design_name.*.sdc] {
  set input [open $sdc r]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $view_sdc_dir/[file tail $sdc] w]
  puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $output
}

read_sdc $view_sdc_dir/$design_name.func.sdc
set_input_transition 0 [all_inputs]
estimate_parasitics -placement

# --------------------------------------------------------------------
# Views
# --------------------------------------------------------------------

# Every layer that the engine routes on is closed to the top, and the
# M6 supply straps stay open as pins.
write_abstract_lef -bloat_occupied_layers $results_dir/$design_name.lef
write_timing_model -library_name ${design_name}_slow $results_dir/${design_name}_slow.lib
