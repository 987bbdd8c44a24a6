# floorplan and scan targets of the partition, held against a placed DEF

set utilization_limit 52.0
set halo 2.0
set channel_least 9.0
set channel_most 11.0
set chains 8
set chain_spread 0.02
set clock_offset_most 5.0
set top_layer M6

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0
proc verdict {name problems} {
  global failures checks
  incr checks
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [join [lrange $problems 0 9] {; }][expr {[llength $problems] > 10 ? " ..." : ""}]"
  } else {
    puts "PASS $name"
  }
}
proc microns {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization %.1f%% of a core of %s x %s um" $utilization [microns [$core dx]] [microns [$core dy]]]
verdict utilization [expr {$utilization > $utilization_limit ? [list [format "%.1f%% over %.1f%%" $utilization $utilization_limit]] : {}}]

# macro rows and orientation
set problems {}
set north_top [$core yMax]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    lappend problems "$name stands $orient"
  }
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    if {[$box yMin] - [$core yMin] >= round(0.27 * $dbu)} {
      lappend problems "$name is not in the south row"
    }
  } elseif {[$core yMax] - [$box yMax] >= round(0.27 * $dbu)} {
    lappend problems "$name is not in the north row"
  }
  if {$orient eq "MY"} {
    set partner ""
    foreach other $macros {
      set gap [expr {[[$other getBBox] xMin] - [$box xMax]}]
      if {[$other getOrient] eq "R0" && $gap >= $channel_least * $dbu && $gap <= $channel_most * $dbu
          && [[$other getBBox] yMin] < [$box yMax] && [$box yMin] < [[$other getBBox] yMax]} {
        set partner [$other getName]
      }
    }
    if {$partner eq ""} {
      lappend problems "$name faces no R0 memory across a pin channel"
    }
  }
}
verdict macros $problems

# keep-outs around every memory
set problems {}
set margin [expr {round($halo * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
      lappend problems "[$cell getName] within $halo um of [$inst getName]"
    }
  }
}
verdict keep-outs $problems

# pins by interface edge
set inner_patterns {lane_in_* reset_in_n llr_out_* sum_out_* coef_in_*}
set outer_patterns {lane_out_* reset_out_n llr_in_* sum_in_* coef_out_*}
proc pin_place {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set problems {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend problems "$name has no pin"
    continue
  }
  lassign [pin_place $bterm] x1 y1 x2 y2 layer
  if {[matches $name $inner_patterns]} {
    set edge east
    set layers {M4 M6}
  } elseif {[matches $name $outer_patterns]} {
    set edge west
    set layers {M4 M6}
  } else {
    set edge north
    set layers {M5}
  }
  set on [expr {$x2 == [$die xMax] ? "east" : $x1 == [$die xMin] ? "west" : $y2 == [$die yMax] ? "north" : $y1 == [$die yMin] ? "south" : "inside"}]
  if {$on ne $edge} {
    lappend problems "$name on the $on edge, not $edge"
  }
  if {$layer ni $layers} {
    lappend problems "$name on $layer"
  }
  if {$edge ne "north"} {
    dict set heights $name [list $y1 $layer]
  }
  if {$name in {clk ring_clk}} {
    set offset [expr {abs(($x1 + $x2) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    if {$offset > $clock_offset_most} {
      lappend problems "$name [format %.1f $offset] um from the middle of the north edge"
    }
  }
}
dict for {name place} $heights {
  if {![matches $name $inner_patterns]} continue
  set partner [string map {lane_in_ lane_out_ reset_in_n reset_out_n llr_out_ llr_in_ sum_out_ sum_in_ coef_in_ coef_out_} $name]
  if {![dict exists $heights $partner] || [dict get $heights $partner] ne $place} {
    lappend problems "$name and $partner do not face each other"
  }
}
verdict pins $problems

# routing layers of the pins, the grid and the flow's settings
set problems {}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach script [glob -nocomplain flow/demapper_partition/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_routing_layers.*-(signal|clock)\s+\S+-(\S+)} $line -> kind highest] && $highest ne $top_layer} {
      lappend problems "[file tail $script] routes $kind nets up to $highest"
    }
  }
  close $channel
}
verdict layers $problems

# scan chains
# nets one step on, through the buffers and inverters that repair may have put in
proc fan_out {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}
proc next_on_chain {net port} {
  foreach reached [fan_out $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$reached getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        return [list flop [$iterm getInst]]
      }
    }
  }
  foreach reached [fan_out $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        return [list latch [$iterm getInst]]
      }
    }
  }
  return {}
}
set problems {}
set lengths {}
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set last_kind port
  while {$net ne "NULL"} {
    lassign [next_on_chain $net "scan_out\[$chain\]"] kind inst
    if {$kind eq "port"} {
      set ended [expr {$last_kind eq "latch"}]
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "chain $chain comes back to [$inst getName]"
        break
      }
      incr length
      dict set on_chain [$inst getName] $chain
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } else {
      break
    }
    set last_kind $kind
  }
  if {!$ended} {
    lappend problems "chain $chain does not reach scan_out\[$chain\] through a lockup latch"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend problems "[$inst getName] is on no chain"
  }
}
set plain 0
foreach inst $cells {
  if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]] && ![matches [$inst getName] $::env(SCAN_EXCLUDED)]} {
    incr plain
  }
}
if {$plain} {
  lappend problems "$plain flip-flops with a scan twin were left plain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "chains of $lengths flip-flops, $scan_flops scan flip-flops in all"
if {$shortest == 0 || ($longest - $shortest) > $chain_spread * $longest} {
  lappend problems "lengths $shortest to $longest differ by more than [expr {100 * $chain_spread}]%"
}
verdict chains $problems

puts "$failures of $checks floorplan checks failed"
exit [expr {$failures ? 1 : 0}]
