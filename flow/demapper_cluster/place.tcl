source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

read_db $::env(RESULT_DIR)/floorplan.odb

# the layout mode, and the shift mode for the scan paths that cross the stripe at the slow corner
read_constraints $::env(FLOW_SDC) flow
read_constraints $::env(SHIFT_SDC) shift
foreach mode {flow shift} {
  define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7

# north channel
# soft blockages over the channel beside the center gap keep the matrix pipeline's logic in the center region, whose
# local wires had filled the channel's horizontal tracks, and leave the channel to the buffers of the long nets
set block [ord::get_db_block]
set die [$block getDieArea]
set gap_low [$die xMax]
set gap_high [$die xMin]
set partition_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "demapper_partition"} continue
  set box [$inst getBBox]
  regexp {gen_partition\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  if {$index == 3} {
    set gap_low [$box xMax]
  }
  if {$index == 4} {
    set gap_high [$box xMin]
  }
  set partition_top [expr {max($partition_top, [$box yMax])}]
}
foreach {low high} [list [$die xMin] $gap_low $gap_high [$die xMax]] {
  set blockage [odb::dbBlockage_create $block $low $partition_top $high [$die yMax]]
  $blockage setSoft
}

# global placement
global_placement -timing_driven -density 0.60

# the top's share of each chain, between P3 and P7
# chain i leaves P3 at scan_out[i] and enters P7 at scan_in[i]; the top's flip-flops are cut into eight runs between
# segments, so that no run ends on a synchronizer's first stage, and a lockup latch closes each run, because P7 is on
# another clock tree
set block [ord::get_db_block]
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  dict set domain_of $inst "[clock_root [$inst findITerm CLK]] $edge"
}
set segments [scan_segments $flops $domain_of]

# a synchronizer's first stage reaches its second through an inverter, so it is no segment's inner flip-flop and
# must be kept off the end of a run or domain, where a lockup latch would be its second load
proc first_stage {inst} {
  regexp {_sync\.stage\\?\[0\\?\]} [$inst getName]
}

# domains smallest first, so that the last run ends in the domain of clk
set domains {}
foreach domain [lsort -unique [dict values $domain_of]] {
  set count 0
  dict for {inst flop_domain} $domain_of {
    if {$flop_domain eq $domain} {
      incr count
    }
  }
  lappend domains [list $count $domain]
}
set order {}
foreach item [lsort -integer -index 0 $domains] {
  set domain [lindex $item 1]
  set mine [lmap segment $segments { expr {[dict get $domain_of [lindex $segment 0]] eq $domain ? $segment : [continue]} }]
  set mine [order_segments $mine 1]
  set keep [llength $mine]
  while {$keep > 1 && [first_stage [lindex $mine $keep-1 end]]} {
    incr keep -1
  }
  lappend order {*}[lrange $mine $keep end] {*}[lrange $mine 0 $keep-1]
}

set chains 8
set total [llength $flops]
set runs {}
set run {}
set done 0
foreach segment $order {
  set share [expr {([llength $runs] + 1) * $total / $chains}]
  if {[llength $runs] < $chains - 1 && [llength $run] && $done + [llength $segment] / 2 >= $share
      && ![first_stage [lindex $run end]]} {
    lappend runs $run
    set run {}
  }
  lappend run {*}$segment
  incr done [llength $segment]
}
lappend runs $run

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set source_partition [$block findInst {gen_partition[3].u_partition}]
set sink_partition [$block findInst {gen_partition[7].u_partition}]
set report [open $::env(RESULT_DIR)/scan_chains.tsv w]
puts $report "chain\tlength\tlockups\tfirst\tlast"
for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [lindex $runs $chain]
  set exit [$sink_partition findITerm "scan_in\[$chain\]"]
  set previous_net [[$source_partition findITerm "scan_out\[$chain\]"] getNet]
  $exit disconnect
  set previous_domain ""
  set lockups 0
  foreach inst $cells {
    set domain [dict get $domain_of $inst]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      if {[first_stage $last]} {
        error "chain $chain leaves its domain on [$last getName]"
      }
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
  if {[first_stage $last]} {
    error "chain $chain ends on [$last getName]"
  }
  set latch [add_lockup_latch $block $latch_master "scan_lockup_${chain}_end" $last]
  set exit_net [odb::dbNet_create $block "scan_top_${chain}_q"]
  [$latch findITerm Q] connect $exit_net
  $exit connect $exit_net
  incr lockups
  puts $report "$chain\t[llength $cells]\t$lockups\t[[lindex $cells 0] getName]\t[$last getName]"
}
close $report
puts "scan: $total top flip-flops in $chains runs of [tcl::mathfunc::min {*}[lmap run $runs {llength $run}]] to\
  [tcl::mathfunc::max {*}[lmap run $runs {llength $run}]] between P3 and P7"
global_connect

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# a buffer tree for the scan enable and other wide nets
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design

# spare cells, about 1% of the logic area, off the chains
place_spare_cells 0.01 clk $::env(RESULT_DIR)/spares.tsv

# detailed placement
detailed_placement

# setup repair on the placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/place_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $::env(RESULT_DIR)/place_ends.txt
report_design_area

check_endpoints $::env(RESULT_DIR)/place_unconstrained.txt
check_macros
check_supplies
write_db $::env(RESULT_DIR)/place.odb
write_def $::env(RESULT_DIR)/place.def
write_verilog $::env(RESULT_DIR)/place.v
