# ==============================================================================
# regions.tcl                    Regions lifted around in-route repair
# ==============================================================================

# The router's incremental mode legalizes each cell that repair adds as
# soon as timing is read again, before any script can give the cell a
# region. Every row lies in a region, so that legalizer finds no site for
# a cell without one (DPL-0036 at the route stage). Repair inside the
# incremental route therefore runs with the regions lifted, and they are
# made again with their members before the next legalization.
proc lift_regions {} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    set name  [$region getName]
    set boxes [lmap box [$region getBoundaries] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set group [$block findGroup $name]
    set members [lmap inst [$group getInsts] {$inst getName}]
    lappend saved [list $name [$region getRegionType] $boxes $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  puts "lift_regions: [llength $saved] regions lifted"
  return $saved
}

proc restore_regions {saved} {
  set block [ord::get_db_block]
  set restored 0
  foreach entry $saved {
    lassign $entry name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} continue
      $group addInst $inst
      incr restored
    }
  }
  puts "restore_regions: [llength $saved] regions with $restored members"
}
