# flip-flops that have a scan twin, and the twin
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc replace_scan_flops {scan_enable excluded} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $block $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} continue
    if {![dict exists $scan_twins $base]} continue
    set name [$inst getName]
    if {[matches_any $name $excluded]} continue

    # the twin has two more pins, so the cell is made again under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]$suffix] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    incr count
  }

  # clock gates pass the clock while shifting
  set gates 0
  foreach inst [$block getInsts] {
    set test_pin [$inst findITerm SE]
    if {$test_pin eq "NULL" || ![[$inst getMaster] isCoreAutoPlaceable]} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set tie [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $enable_net
    incr gates
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      set driver [lindex [$tie getITerms] 0]
      set tie_cell [$driver getInst]
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie
    }
  }
  puts "scan: $count flip-flops replaced, $gates clock gates on $scan_enable"
  return $count
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} {
      set source [[$driver getInst] findITerm A]
    }
    set net [$source getNet]
  }
  error "no clock root for [[$iterm getInst] getName]"
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a flip-flop whose output goes only to the data pin of one other scan flip-flop of its domain is followed by it,
# so that shift reuses the wire and a synchronizer stage feeds nothing but the next stage
proc scan_segments {flops domain_of} {
  set successor {}
  set has_predecessor {}
  foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $next]} continue
    if {[dict get $domain_of $next] ne [dict get $domain_of $inst] || [dict exists $has_predecessor $next]} continue
    dict set successor $inst $next
    dict set has_predecessor $next 1
  }
  set segments {}
  foreach inst $flops {
    if {[dict exists $has_predecessor $inst]} continue
    set segment [list $inst]
    while {[dict exists $successor [lindex $segment end]]} {
      lappend segment [dict get $successor [lindex $segment end]]
    }
    lappend segments $segment
  }
  return $segments
}

# segments of one domain in strips by x, each strip down its western half and up its eastern half
proc order_segments {segments strips} {
  set placed [lmap segment $segments { list {*}[instance_center [lindex $segment 0]] $segment }]
  set placed [lsort -integer -index 0 $placed]
  set ordered {}
  set total [llength $placed]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $placed [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
    set half [expr {[llength $part] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $part $half end]]
    foreach item [concat $down $up] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc add_lockup_latch {block master name after} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [[$after findITerm QN] getNet]
  set box [$after getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $latch
}

# the last latch waits beside its port, inside the core, for detailed placement to make it legal
proc place_near_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
}

# a net of the port's own, free of the tie cells that held it in the netlist
proc port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        remove_if_idle [$iterm getInst]
      }
    }
    return $net
  }
  if {$net ne "NULL"} {
    $bterm disconnect
  }
  set net [odb::dbNet_create $block "${port}_scan"]
  $bterm connect $net
  return $net
}

proc remove_if_idle {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# chains of equal length from scan_in[i] to scan_out[i], ordered by place, with a lockup latch wherever the clock
# domain changes and at the end of each chain
proc stitch_scan_chains {chains scan_in scan_out excluded latch_master report} {
  set block [ord::get_db_block]
  set flops {}
  set domain_of {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[matches_any [$inst getName] $excluded]} continue
    lappend flops $inst
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    dict set domain_of $inst "[clock_root [$inst findITerm CLK]] $edge"
  }
  set total [llength $flops]
  if {!$total} {
    error "no scan flip-flops to stitch"
  }

  # the largest domain runs through all chains; the others go as one block into the middle of the chain that lies
  # nearest them, so that every chain starts and ends on the main clock tree
  set sizes {}
  foreach domain [dict values $domain_of] {
    dict incr sizes $domain
  }
  set ranked [lmap item [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {domain size} $sizes { list $domain $size }]]] { lindex $item 0 }]
  set main [lindex $ranked 0]
  set segments [scan_segments $flops $domain_of]
  set main_segments {}
  set other_segments {}
  foreach segment $segments {
    if {[dict get $domain_of [lindex $segment 0]] eq $main} {
      lappend main_segments $segment
    } else {
      lappend other_segments $segment
    }
  }
  set main_order [order_segments $main_segments $chains]
  set others {}
  foreach domain [lrange $ranked 1 end] {
    set mine [lmap segment $other_segments { expr {[dict get $domain_of [lindex $segment 0]] eq $domain ? $segment : [continue]} }]
    set others [concat $others [order_segments $mine 1]]
  }
  set order $main_order
  if {[llength $others]} {
    set others_size [llength [concat {*}$others]]
    set x_sum 0
    foreach segment $others {
      incr x_sum [lindex [instance_center [lindex $segment 0]] 0]
    }
    set others_x [expr {$x_sum / [llength $others]}]
    set west 0
    foreach inst $flops {
      if {[dict get $domain_of $inst] eq $main && [lindex [instance_center $inst] 0] < $others_x} {
        incr west
      }
    }
    set chain_length [expr {double($total) / $chains}]
    set host [expr {min($chains - 1, int($west / (double($total - $others_size) / $chains)))}]
    set target [expr {round(($host + 0.5) * $chain_length - $others_size / 2.0)}]
    set position 0
    set index 0
    foreach segment $main_order {
      if {$position >= $target} break
      incr position [llength $segment]
      incr index
    }
    set order [concat [lrange $main_order 0 [expr {$index - 1}]] $others [lrange $main_order $index end]]
  }

  # cut between segments, before or after the one that crosses the even share, whichever lies nearer
  set cuts {}
  set position 0
  set next_cut 1
  foreach segment $order {
    set before $position
    incr position [llength $segment]
    if {$next_cut < $chains && $position >= $next_cut * $total / $chains} {
      set share [expr {$next_cut * $total / $chains}]
      lappend cuts [expr {$share - $before < $position - $share && $before > [lindex [concat 0 $cuts] end] ? $before : $position}]
      incr next_cut
    }
  }
  set flat [concat {*}$order]
  set starts [concat 0 $cuts]
  set ends [concat $cuts $total]

  set latch_master [[ord::get_db] findMaster $latch_master]
  set channel [open $report w]
  puts $channel "chain\tlength\tlockups\tfirst\tlast"
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [lrange $flat [lindex $starts $chain] [expr {[lindex $ends $chain] - 1}]]
    set previous_net [port_net $block "$scan_in\[$chain\]"]
    set previous_domain ""
    set lockups 0
    foreach inst $cells {
      set domain [dict get $domain_of $inst]
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [add_lockup_latch $block $latch_master "scan_lockup_${chain}_$lockups" $last]
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_domain $domain
      set last $inst
    }
    set latch [add_lockup_latch $block $latch_master "scan_lockup_${chain}_end" $last]
    [$latch findITerm Q] connect [port_net $block "$scan_out\[$chain\]"]
    place_near_port $latch [$block findBTerm "$scan_out\[$chain\]"]
    incr lockups
    lappend lengths [llength $cells]
    puts $channel "$chain\t[llength $cells]\t$lockups\t[[lindex $cells 0] getName]\t[$last getName]"
  }
  close $channel
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan: $total flip-flops in $chains chains of $shortest to $longest"
  return $lengths
}
