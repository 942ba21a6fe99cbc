# ====================================================================
# grid.tcl: the engine's power grid
# ====================================================================
#
# Sourced by the engine's floorplan stage once the macros are placed. It
# expects the floorplan's variables block, unit, banks, scattering,
# geometry, halo_x and halo_y.
#
# Layers and what they carry (specification, section Power grid):
#
#   M1, M2  row rails, 0.018 um, on every row
#   M5      core straps, 0.120 um, pair spacing 0.072 um, pitch 4.32 um
#   M5      macro straps, 0.408 um, across each macro's M4 supply bars,
#           on a 1.6 um pitch in engine coordinates
#   M6      the engine's supply pins, 0.544 um, pair spacing 0.096 um,
#           pitch 4.32 um
#
# The engine has no M7 and no feed of its own: the top's M7 columns
# cross the M6 straps and land via stacks on each crossing of their own
# net (the top's grid script places them).

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------

# The M6 straps are the engine's supply pins. The pairs are 0.544 um wide
# (run 008, where 0.288 um straps read 0.97% of drop against the
# engine's 0.5%) and placed so that they still cover the landings of the
# 0.288 um straps they replaced (centres 1.540 and 1.924 um), because the
# top's via stacks and the feed points were made from that view.
define_pdn_grid -name engine_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid engine_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine_grid -layer M5 -width 0.120 -spacing 0.072 \
  -pitch 4.320 -offset 1.500
add_pdn_stripe -grid engine_grid -layer M6 -width 0.544 -spacing 0.096 \
  -pitch 4.320 -offset 0.872
add_pdn_connect -grid engine_grid -layers {M1 M2}
add_pdn_connect -grid engine_grid -layers {M2 M5}
add_pdn_connect -grid engine_grid -layers {M5 M6}

# --------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------

# The drop analysis draws a macro's current at the middle of its M4
# supply bars, so the current must cross half the macro from the nearest
# column. The M5 straps over the macros therefore lie on a 1.6 um pitch
# in engine coordinates that puts a strap under every column (VDD at 9.5
# and VSS at 13.5 um, repeating every 16 um). At 0.408 um they take 56 V5
# cuts at each M6 crossing and up to seven V4 cuts on each bar (run 008).
#
# Each macro's signal pins lie on its pin edge (west for R0, east for
# MY), on M4 and in line with the supply bars, which start 0.048 um in
# from that edge, 0.024 um past the end of each pin. A via on a bar whose
# M4 enclosure started at the bar's end would stand 24 nm from the pin
# across the gap, against the 40 nm of horizontal M4 spacing (M4.S.2).
# The first strap is therefore the first VDD position past the macro's
# west edge, as before, unless its via would come within pin_clearance
# of the pin edge; it then starts at the next position, a VSS strap.
set vdd_column      9.500
set macro_pitch     1.600
set macro_strap     0.408
set macro_strap_gap [expr {$macro_pitch / 2 - $macro_strap}]
set pin_reach       0.024
set m4_spacing      0.040
set pin_clearance   [expr {$pin_reach + $m4_spacing}]

proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [list east [expr {double([$box xMax]) / $::unit}]]
  }
  return [list west [expr {double([$box xMin]) / $::unit}]]
}

foreach inst [list {*}$banks $scattering $geometry] {
  set left   [expr {double([[$inst getBBox] xMin]) / $unit}]
  set first  [expr {$vdd_column + ceil(($left - $vdd_column) / $macro_pitch - 1e-6) * $macro_pitch}]
  set starts POWER
  lassign [macro_pin_edge $inst] side edge
  if {$side eq "west" && $first - $macro_strap / 2 < $edge + $pin_clearance} {
    set first  [expr {$first + $macro_pitch / 2}]
    set starts GROUND
  }
  set grid   grid_[string map {. _} [$inst getName]]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list [$inst getName]] \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_stripe -grid $grid -layer M5 -width $macro_strap -spacing $macro_strap_gap \
    -pitch $macro_pitch -offset [expr {$first - $left}] -starts_with $starts
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  puts [format "grid: %s first M5 strap at %.3f um (%s), pin edge %s at %.3f um" \
    [$inst getName] $first $starts $side $edge]
}

pdngen

# --------------------------------------------------------------------
# M4 enclosures on the macro bars
# --------------------------------------------------------------------

# The grid generator gives a via on a macro's M4 supply bar an M4
# enclosure as high as the bar, 0.096 um, four times the minimum M4
# width. The rules allow no M4 shape whose vertical width is an even
# multiple of the minimum (M4.W.3), so each such via is replaced by a
# copy whose M4 enclosure is 0.072 um high (three times the minimum),
# centred on the cuts and inside the bar. The cuts keep 0.024 um of M4
# above and below (the rules ask for 0.011 um on two opposite sides),
# and the M5 enclosure and the cuts are unchanged.
#
# A via that still comes within pin_clearance of a macro's pin edge is
# not drawn (the strap placement above should leave none).
set m4_minimum 24
set m4_odd     72
set tech_m4    [[ord::get_db_tech] findLayer M4]

proc via_m4_box {via} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::tech_m4} {
      return $box
    }
  }
  return "NULL"
}

set replacements [dict create]
set replaced 0
set dropped  0
set macro_edges {}
foreach inst [list {*}$banks $scattering $geometry] {
  set box [$inst getBBox]
  lappend macro_edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}[macro_pin_edge $inst]]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      set m4_box [via_m4_box $via]
      if {$m4_box eq "NULL"} {
        continue
      }
      set height [expr {[$m4_box yMax] - [$m4_box yMin]}]
      if {$height <= $m4_minimum || ($height / $m4_minimum) % 2 != 0 || $height % $m4_minimum != 0} {
        continue
      }
      # The via sits on a macro's bar: check its clearance to the pin edge.
      set x_centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y_centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set x_low  [expr {$x_centre + [$m4_box xMin]}]
      set x_high [expr {$x_centre + [$m4_box xMax]}]
      set too_close 0
      foreach macro $macro_edges {
        lassign $macro m_x_low m_y_low m_x_high m_y_high side edge
        if {$y_centre < $m_y_low || $y_centre > $m_y_high} {
          continue
        }
        set edge_dbu [expr {round($edge * $unit)}]
        set clearance [expr {round($pin_clearance * $unit)}]
        if {($side eq "west" && $x_low < $edge_dbu + $clearance && $x_high > $m_x_low) ||
            ($side eq "east" && $x_high > $edge_dbu - $clearance && $x_low < $m_x_high)} {
          set too_close 1
        }
      }
      if {$too_close} {
        odb::dbSBox_destroy $sbox
        incr dropped
        continue
      }
      set name [$via getName]
      if {![dict exists $replacements $name]} {
        set copy [odb::dbVia_create $block ${name}_M4ODD]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set y_low  [$box yMin]
          set y_high [$box yMax]
          if {$layer eq $tech_m4} {
            set y_low  [expr {-$m4_odd / 2}]
            set y_high [expr {$m4_odd / 2}]
          }
          odb::dbBox_create $copy $layer [$box xMin] $y_low [$box xMax] $y_high
        }
        dict set replacements $name $copy
      }
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $replacements $name] $x_centre $y_centre $type
      incr replaced
    }
  }
}
puts "grid: $replaced macro bar vias given a 0.072 um M4 enclosure ([dict size $replacements] via definitions), $dropped dropped for pin clearance"
