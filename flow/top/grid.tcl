# ====================================================================
# grid.tcl: the top's power grid from the bump array
# ====================================================================
#
# Sourced by the top's floorplan stage once the engines are placed. It
# expects the floorplan's variables block, unit, die_width, core_margin,
# bump_pitch, bump_offset, west_x, east_x, engine_width, spine_centre,
# halo_x and halo_y.
#
# Bump array (specification, section Power grid): 50 um pitch over the
# whole die, centres at 25 um plus multiples of 50 um from the lower-left
# corner, VDD where the row and column indices sum to an even number and
# VSS where they sum to an odd one, 16 um pads.
#
# Layers and what they carry:
#
#   M1, M2  row rails, 0.018 um
#   M5      straps, 0.120 um, pair spacing 0.072 um, pitch 4.32 um
#   M6      straps, 0.288 um, pair spacing 0.096 um, pitch 4.32 um
#   M7      columns, 0.544 um, at fixed places over the engines and
#           the spine
#   M8      straps, 2 um, spacing 1 um, pair pitch 6 um, across the die
#   M9      straps, 2 um, two of each net under every bump column
#
# Over the engines the top draws nothing below M7: its M7 columns land on
# the engines' M6 straps, which are the engines' supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Rails and low straps
# --------------------------------------------------------------------

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.500
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.000

# --------------------------------------------------------------------
# M7 columns
# --------------------------------------------------------------------

# M7 power columns at fixed places. Over each engine they lie at the
# same engine coordinates in both columns, one pair over the merge
# banks. With six pairs an engine the engines read 1.93% on VDD and
# 2.03% on VSS at the top (run 014), about 4 mV more than the top's own
# cells, so each engine has ten pairs, 8 um apart west of the banks.
# Over the spine they flank the hit bus bundle. The VDD column over the
# banks sits at 76.7 um, by their centre line at 77.5 um, because the
# drop analysis draws each bank's current at the middle of its supply
# bars; at 73.5 um the engine read 0.536% against 0.5% (run 010).
set column_width  0.544
set engine_columns {
  VDD  9.500  VSS 13.500
  VDD 17.500  VSS 21.500
  VDD 25.500  VSS 29.500
  VDD 33.500  VSS 37.500
  VDD 41.500  VSS 45.500
  VDD 49.500  VSS 53.500
  VDD 57.500  VSS 61.500
  VDD 65.500  VSS 69.500
  VDD 76.700  VSS 77.500
  VDD 89.000  VSS 93.500
}
set columns {}
foreach {net x} $engine_columns {
  lappend columns $net [expr {$west_x + $x}] $net [expr {$east_x + $engine_width - $x}]
}
lappend columns \
  VDD [expr {$spine_centre - 13.0}] VSS [expr {$spine_centre - 10.5}] \
  VSS [expr {$spine_centre + 10.5}] VDD [expr {$spine_centre + 13.0}]
foreach {net x} $columns {
  add_pdn_stripe -grid top_grid -layer M7 -width $column_width -nets $net -number_of_straps 1 \
    -pitch $die_width -offset [expr {$x - $core_margin}]
}

# --------------------------------------------------------------------
# M8 and M9 straps
# --------------------------------------------------------------------

# M8 and M9 carry nothing but the supply, so they cover most of the die.
# With the engines at their own runs' 35.3 mW, straps of 1.6 um on both
# layers dropped 3.6% on VDD and 3.9% on VSS at the engines, and 2.6% at
# the top's own cells farthest from a bump (run 014). Both layers take
# straps of 2 um, the widest that the rules allow (M9.W.5 broke at
# 4.8 um in run 015), M8 at a pair pitch of 6 um with the 1 um spacing
# that such a strap needs. Under every bump column two VDD straps of M9
# lie west of the bump centre and two VSS straps east of it, the inner
# ones 0.7 um from it and each pair 1 um apart, and the bump lands on
# the two of its net. The inner straps come from the grid generator and
# the outer ones are added after it (see below).
set strap_pitch 12.5
set strap_gap   0.7
set m9_width    2.0
set m9_spacing  1.0
add_pdn_stripe -grid top_grid -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 2.000 \
  -extend_to_boundary
add_pdn_stripe -grid top_grid -layer M9 -width $m9_width -spacing [expr {2 * $strap_gap}] \
  -pitch $strap_pitch \
  -offset [expr {$bump_offset - $strap_gap - $m9_width / 2.0 - $strap_pitch - $core_margin}] \
  -starts_with POWER

# --------------------------------------------------------------------
# Vias
# --------------------------------------------------------------------

# The generator's default arrays break the deck's cut spacing above M6:
# V6 cuts 34 nm apart against 45 (V6.S.1-2-3), and M8 to M9 arrays that
# the GDS check rejects, hence the cut pitches.
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# The engines take only the M7 columns' via stacks onto their M6 straps.
define_pdn_grid -name engine_grid -voltage_domains CORE -macro -cells svx_engine \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid engine_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# --------------------------------------------------------------------
# Outer M9 straps
# --------------------------------------------------------------------

# The grid generator draws a second stripe of one layer and net in the
# same grid only in part, so the outer M9 straps are drawn here, each
# beside an inner strap of its net, away from the bump centre, with the
# generator's own M8 to M9 via array wherever it crosses an M8 strap of
# its net.
set m9 [[ord::get_db_tech] findLayer M9]
set m8 [[ord::get_db_tech] findLayer M8]
set outer_step [expr {round(($m9_width + $m9_spacing) * $unit)}]
set core_box   [$block getCoreArea]
foreach {net_name side} {VDD -1 VSS 1} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set inner {}
  set m8_straps {}
  set via "NULL"
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set candidate [$box getBlockVia]
      if {$candidate eq "NULL"} {
        set candidate [$box getTechVia]
      }
      if {$candidate ne "NULL" && [[$candidate getBottomLayer] getName] eq "M8"} {
        set via $candidate
      }
    } elseif {[$box getTechLayer] eq $m9 && [$box getDX] == round($m9_width * $unit)} {
      lappend inner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getTechLayer] eq $m8} {
      lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$via eq "NULL" || [llength $inner] == 0} {
    error "$net_name: no inner M9 strap or no M8 to M9 via array to copy"
  }
  set added 0
  foreach strap $inner {
    lassign $strap x_low y_low x_high y_high
    set x_low  [expr {$x_low + $side * $outer_step}]
    set x_high [expr {$x_high + $side * $outer_step}]
    if {$x_low < [$core_box xMin] || $x_high > [$core_box xMax]} {
      continue
    }
    set crossings {}
    foreach crossing $m8_straps {
      lassign $crossing m8_x_low m8_y_low m8_x_high m8_y_high
      if {$m8_x_low <= $x_low && $m8_x_high >= $x_high && $m8_y_low >= $y_low && $m8_y_high <= $y_high} {
        lappend crossings [expr {($m8_y_low + $m8_y_high) / 2}]
      }
    }
    if {[llength $crossings] == 0} {
      continue
    }
    odb::dbSBox_create $swire $m9 $x_low $y_low $x_high $y_high STRIPE
    incr added
    foreach y_centre $crossings {
      odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] $y_centre STRIPE
    }
  }
  puts "$net_name: $added outer M9 straps"
}
