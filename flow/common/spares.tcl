# spare cells for metal-only changes after release
# a group is two tie cells and the mix below, side by side in one row; every input but a clock is tied low to one of
# the group's tie cells and every output is left open, so that an ECO reconnects a spare by metal alone and finds it
# with get_cells spare_*
set spare_mix {
  inv INVx2_ASAP7_75t_R 2
  inv_strong INVx4_ASAP7_75t_R 1
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  buf BUFx4_ASAP7_75t_R 2
  flop SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

# groups for the given share of the level's logic area, spread as the logic is: the placed logic cells are read in
# bands across the core, and every n-th of them gives a group its place
proc place_spare_cells {share clock_port report} {
  global spare_mix spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]

  set logic_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set logic_area [expr {$logic_area + [master_area $master]}]
    lappend cells [$inst getLocation]
  }

  set tie_master [$db findMaster $spare_tie]
  set group_area [expr {2 * [master_area $tie_master]}]
  set group_width [expr {2 * [$tie_master getWidth]}]
  foreach {kind name count} $spare_mix {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + $count * [master_area $master]}]
    set group_width [expr {$group_width + $count * [$master getWidth]}]
  }
  set groups [expr {max(1, round($share * $logic_area / $group_area))}]

  # bands about as tall as the spacing of the groups over the logic
  set band [expr {max([$core dy] / 64, int(sqrt($logic_area / $groups)))}]
  set order [lsort -integer -index 0 [lsort -integer -index 1 [lmap cell $cells {
    lassign $cell x y
    list [expr {($y - [$core yMin]) / $band}] $x $y
  }]]]

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set file [open $report w]
  puts $file "group\tx_um\ty_um\tcells"
  set placed 0
  for {set index 0} {$index < $groups} {incr index} {
    lassign [lindex $order [expr {int(($index + 0.5) * [llength $order] / $groups)}]] row x y
    set x [expr {min($x, [$core xMax] - $group_width)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

    # two tie cells, so that no tie net has more than 16 loads; the flip-flop takes the clock net, since a spare
    # flip-flop on a tied clock would be an unclocked register to the timer
    set ties {}
    set lows {}
    foreach half {0 1} {
      set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_$half"]
      set low [odb::dbNet_create $block "spare_${index}_low_$half"]
      [$tie findITerm L] connect $low
      lappend ties $tie
      lappend lows $low
    }
    set members $ties
    set loads 0
    foreach {kind name count} $spare_mix {
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${index}_${kind}_$n"]
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
          if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect [lindex $lows [expr {$loads < 16 ? 0 : 1}]]
            incr loads
          }
        }
        lappend members $inst
      }
    }

    foreach low $lows {
      $low setDoNotTouch 1
    }
    set cursor $x
    foreach inst $members {
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    puts $file [format "%d\t%.3f\t%.3f\t%d" $index [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
      [llength $members]]
    incr placed [llength $members]
  }
  close $file
  global_connect
  puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of %.0f um2 of logic" $groups $placed \
    [expr {$groups * $group_area / $micron / $micron}] [expr {100.0 * $groups * $group_area / $logic_area}] \
    [expr {$logic_area / $micron / $micron}]]
}
