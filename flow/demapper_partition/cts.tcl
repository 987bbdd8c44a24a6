source flow/common/load.tcl
source flow/common/checks.tcl

read_db $::env(RESULT_DIR)/place.odb

# the layout's own timing and scan shift, where the two clocks are related and their crossings need hold
set modes [list flow $::env(FLOW_SDC) shift $::env(SHIFT_SDC)]
read_scenes $modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M2-M6

# clock wires go on M5 and M6, which are far less resistive than the platform's estimate for clocks
set_wire_rc -clock -layers {M5 M6}

# the memories' clock pins come off the tree builder's own macro tree and join the register tree afterwards,
# because a separate macro tree clocks them well apart from the flip-flops that feed them
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# clock tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable

# the clock port net at the head of a buffer chain
proc clock_port_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# leaves of the tree: buffer outputs that reach flip-flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {BUF*} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      set clocks_flops 1
      break
    }
  }
  if {!$clocks_flops} continue
  set box [$inst getBBox]
  lappend leaves [list $inst [$box xMin] [$box yMin] [clock_port_net $net]]
}

# each memory takes a strong buffer of its own, fed from the same net as the nearest leaf buffer of its clock, so
# that it sees about the leaf's latency and its clock pins, 25 fF each, slow neither the leaf's flip-flops nor
# their own edges
set memories {}
foreach {iterm root} $memory_clocks {
  dict lappend memories [$iterm getInst] $iterm $root
}
set count 0
dict for {memory pins} $memories {
  lassign [lrange $pins 0 1] first root
  set box [$first getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y leaf_root
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    foreach {iterm net} $pins {
      $iterm connect $net
    }
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] "clkbuf_memory_$count"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_memory_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach {iterm unused} $pins {
    $iterm connect $net
  }
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $x))}] \
    [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], $y))}]
  $buffer setPlacementStatus PLACED
  puts "clock: [$memory getName] on clkbuf_memory_$count beside [$best getName]"
  incr count
}
detailed_placement
global_connect

# port budgets follow the tree
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_constraints $sdc $mode
}
foreach {mode sdc} $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode flow

# setup, then hold in both modes at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(RESULT_DIR)/cts_hold_paths.txt
report_design_area

check_endpoints $::env(RESULT_DIR)/cts_unconstrained.txt
check_macros
check_supplies
write_db $::env(RESULT_DIR)/cts.odb
write_def $::env(RESULT_DIR)/cts.def
write_verilog $::env(RESULT_DIR)/cts.v
