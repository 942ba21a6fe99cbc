# ====================================================================
# shared.tcl: corner libraries and fence groups for the top
# ====================================================================

# Standard cells of one process corner (SS, TT or FF), every flavour
proc corner_liberty {process} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $files
}

# The legalizer keeps every cell outside a group out of its fence, so
# cells that placement, the tree or repair put inside a fence join its
# group before each legalization.
proc adopt_fenced_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [$inst getOrigin] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "fences: $adopted cells joined the group of their fence"
}
