source scripts/layout/chains.tcl

set level $::env(CHECK_LEVEL)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLVT_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "damaged by $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set figures 0

# one line for each figure: name, value, limit, verdict, and what was counted
proc figure {name value limit passed {detail ""}} {
  global failures figures level
  incr figures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set line [format "%-40s %-16s %-34s %s" "$level $name" $value $limit $verdict]
  if {$detail ne ""} {
    append line "  ($detail)"
  }
  puts $line
}

# P0 to P7 by the index in the instance name, whose brackets may stand escaped
proc partition_index {name} {
  regexp {gen_partition\\?\[([0-9]+)\\?\]} $name -> index
  return $index
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# cells by kind
# fill and decap are CORE SPACER in the kit's LEF, taps are CORE WELLTAP
set logic {}
set taps {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend logic $inst
  }
}

proc area {insts} {
  set sum 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set sum [expr {$sum + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $sum
}

# utilization of the partition
# cells, taps and macros over the core, as the specification counts it; fill and decap cells are left out
if {$level eq "partition"} {
  set utilization_limit 52.0
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area [area $logic]
  set tap_area [area $taps]
  set macro_area [area $blocks]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  figure utilization [format %.1f%% $utilization] [format "at most %.1f%%" $utilization_limit] \
    [expr {$utilization <= $utilization_limit}] \
    [format "%.0f um2 of cells, %.0f um2 of taps and %.0f um2 of macros in a core of %.3f x %.3f um" \
      $cell_area $tap_area $macro_area [microns [$core dx]] [microns [$core dy]]]
}

# channels and outline of the cluster
if {$level eq "cluster"} {
  set die [$block getDieArea]
  set die_west [microns [$die xMin]]
  set die_east [microns [$die xMax]]
  set die_north [microns [$die yMax]]
  set partitions {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] ne "demapper_partition"} continue
    set box [$inst getBBox]
    lappend partitions [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] \
      [$inst getName]]
  }
  set partitions [lsort -real -index 0 $partitions]
  figure partitions [llength $partitions] "exactly 8" [expr {[llength $partitions] == 8}]

  # the pair of partitions on either side of the die's middle frames the center region, which holds the top's own
  # logic; every other pair of neighbours faces across a channel
  set channel_limit 10.0
  set middle [expr {($die_west + $die_east) / 2.0}]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lassign $west - west_edge west_south west_north west_name
    lassign $east east_edge - east_south east_north east_name
    set west_index [partition_index $west_name]
    set east_index [partition_index $east_name]
    set gap [expr {$east_edge - $west_edge}]
    set overlap [expr {min($west_north, $east_north) - max($west_south, $east_south)}]
    if {$west_edge < $middle && $east_edge > $middle} {
      puts [format "%-40s %-16s %s" "$level center region P$west_index-P$east_index" [format "%.2f um" $gap] \
        "not a channel, not judged"]
      continue
    }
    figure "channel P$west_index-P$east_index" [format "%.2f um" $gap] [format "0 to %.1f um" $channel_limit] \
      [expr {$gap >= 0.0 && $gap <= $channel_limit && $overlap > 0.0}] \
      [expr {$overlap > 0.0 ? "facing over [format %.2f $overlap] um" : "the two do not face each other"}]
  }

  # the north channel runs from the partitions' north edges to the die's
  set widest 0.0
  set widest_name ""
  foreach partition $partitions {
    set gap [expr {$die_north - [lindex $partition 3]}]
    if {$widest_name eq "" || $gap > $widest} {
      set widest $gap
      set widest_name P[partition_index [lindex $partition 4]]
    }
  }
  set narrowest [tcl::mathfunc::min {*}[lmap partition $partitions { expr {$die_north - [lindex $partition 3]} }]]
  figure "north channel" [format "%.2f um" $widest] [format "0 to %.1f um" $channel_limit] \
    [expr {$narrowest >= 0.0 && $widest <= $channel_limit}] \
    [format "widest above %s, narrowest %.2f um" $widest_name $narrowest]

  # the stripe's outline
  # the partitions' outline and the site grid set the stripe, so the ratio is held to 6:1 within 2%, which the
  # specification's own stripe of 6.07:1 meets
  set ratio_target 6.0
  set ratio_tolerance 0.02
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$width / $height}]
  set low [expr {$ratio_target * (1.0 - $ratio_tolerance)}]
  set high [expr {$ratio_target * (1.0 + $ratio_tolerance)}]
  figure "outline ratio" [format "%.3f:1" $ratio] [format "6:1 within 2%% (%.2f to %.2f)" $low $high] \
    [expr {$ratio >= $low && $ratio <= $high}] [format "die %.3f x %.3f um" $width $height]
}

# SLVT share of the level's own cells
set slvt_limit 25.0
set slvt [llength [lmap inst $logic { expr {[regexp {_SL$} [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set share [expr {[llength $logic] ? 100.0 * $slvt / [llength $logic] : 100.0}]
figure "slvt share" [format %.1f%% $share] [format "at most %.1f%%" $slvt_limit] \
  [expr {[llength $logic] && $share <= $slvt_limit}] \
  "$slvt of [llength $logic] cells without fill, decap, tap or macro"

# scan chains
# the partition's chains end on a lockup latch; the cluster's pass the partitions in the order P0 to P3, P7 to P4,
# with the top's own run between P3 and P7, and count each partition's chain by the length that its own check traced
set chain_count 8
set chain_spread 0.02
set problems {}
set lengths {}
set own_lengths {}
set on_chain {}
if {$level eq "cluster"} {
  set partition_lengths {}
  set channel [open $::env(PARTITION_CHAINS)]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    dict set partition_lengths {*}[lrange [split $line \t] 0 1]
  }
  close $channel
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $block $chain] elements found
  lappend problems {*}$found
  set own 0
  set total 0
  set order {}
  set misplaced 0
  set last_kind ""
  foreach element $elements {
    lassign $element kind pin
    if {$kind eq "flop"} {
      if {$level eq "cluster" && $order ne {0 1 2 3} && !$misplaced} {
        lappend problems "chain $chain holds top flip-flops outside its run between P3 and P7"
        set misplaced 1
      }
      incr own
      incr total
      dict set on_chain [[$pin getInst] getName] $chain
    } elseif {$kind eq "block"} {
      set index [partition_index [[$pin getInst] getName]]
      lappend order $index
      if {[[$pin getMTerm] getName] ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain enters P$index at [[$pin getMTerm] getName]"
      }
      incr total [dict get $partition_lengths $chain]
    }
    if {$kind eq "port" && $level eq "partition" && $last_kind ne "latch"} {
      lappend problems "chain $chain reaches scan_out\[$chain\] without a lockup latch"
    }
    set last_kind $kind
  }
  if {$last_kind ne "port"} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$level eq "cluster" && $order ne {0 1 2 3 7 6 5 4}} {
    lappend problems "chain $chain passes the partitions in the order [expr {[llength $order] ? $order : "none"}]"
  }
  lappend lengths $total
  lappend own_lengths $own
}

# every scan flip-flop of the level but the spares is on exactly one chain
set off_chain 0
foreach inst $logic {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
    if {$off_chain <= 5} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
}
if {$off_chain > 5} {
  lappend problems "[expr {$off_chain - 5}] more scan flip-flops on no chain"
}
figure "chain structure" "[llength $problems] faults" "none" [expr {![llength $problems]}] \
  [join [lrange $problems 0 9] "; "]

proc spread {lengths} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}
}
set spread_limit [format "at most %.1f%% of the longest" [expr {100.0 * $chain_spread}]]
set spread [spread $lengths]
figure "chain spread" [format %.2f%% $spread] $spread_limit [expr {$spread <= 100.0 * $chain_spread}] \
  "lengths [join $lengths { }]"
if {$level eq "cluster"} {
  set spread [spread $own_lengths]
  figure "top run spread" [format %.2f%% $spread] $spread_limit [expr {$spread <= 100.0 * $chain_spread}] \
    "the top's own flip-flops [join $own_lengths { }]"
}

# the flow's own record of its chains, where one is given
if {[info exists ::env(SCAN_RECORD)] && $::env(SCAN_RECORD) ne ""} {
  set channel [open $::env(SCAN_RECORD)]
  set recorded [lmap line [lrange [split [string trim [read $channel]] \n] 1 end] { lindex [split $line \t] 1 }]
  close $channel
  figure "chain record" [expr {$recorded eq $own_lengths ? "agrees" : "differs"}] "as traced" \
    [expr {$recorded eq $own_lengths}] "the flow's record gives [join $recorded { }]"
}

# traced lengths for the level above
if {[info exists ::env(CHAINS_OUT)] && $::env(CHAINS_OUT) ne ""} {
  set channel [open $::env(CHAINS_OUT) w]
  puts $channel "chain\tlength"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $channel "$chain\t[lindex $lengths $chain]"
  }
  close $channel
}

# the make target judges the figures, so a run that reaches this line exits 0
puts "$level: $failures of $figures figures failed"
