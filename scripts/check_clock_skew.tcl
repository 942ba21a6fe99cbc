# ====================================================================
# check_clock_skew.tcl: clock insertion delay and skew at one corner
# ====================================================================

set database $::env(CHECK_DATABASE)
set spef     $::env(CHECK_SPEF)
set sdc      $::env(CHECK_SDC)
set corner   $::env(CHECK_CORNER)
set clock    [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk"}]
set limit    [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 47.06}]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL: $file not found"
    exit 1
  }
}

# --------------------------------------------------------------------
# Database, libraries and parasitics
# --------------------------------------------------------------------

set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
set process [dict get $processes $corner]

read_db $database
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lib [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}] {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# The tree is judged by its own delays. The derates of the constraints
# would widen the spread by their 5% on either side.
unset_timing_derate

# --------------------------------------------------------------------
# Arrival at every sink
# --------------------------------------------------------------------

# Sinks are register and macro clock pins. Clock gates are nodes of the
# tree, clocked early on purpose for their enable check, and are left
# out.
set arrivals {}
set groups [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    puts "FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set group [expr {[string match fake* $cell] ? "macro" : [string match svx_* $cell] ? "block" : "register"}]
  dict lappend groups $group [list $arrival [get_full_name $pin]]
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  puts "FAIL: clock $clock reaches no sink"
  exit 1
}

proc report_range {name entries} {
  set sorted [lsort -real -index 0 $entries]
  set early [lindex $sorted 0]
  set late  [lindex $sorted end]
  puts [format "%-9s %5d sinks  insertion %7.1f to %7.1f ps  skew %6.1f ps  (%s to %s)" \
    $name [llength $sorted] [lindex $early 0] [lindex $late 0] \
    [expr {[lindex $late 0] - [lindex $early 0]}] [lindex $early 1] [lindex $late 1]]
  return [expr {[lindex $late 0] - [lindex $early 0]}]
}

puts "clock $clock at the $corner corner ($process), $database"
dict for {group entries} $groups {
  report_range $group $entries
}
set skew [report_range all $arrivals]

if {$skew > $limit} {
  puts [format "FAIL: skew %.1f ps above %.1f ps at the %s corner" $skew $limit $corner]
  exit 1
}
puts [format "PASS: skew %.1f ps within %.1f ps at the %s corner" $skew $limit $corner]
