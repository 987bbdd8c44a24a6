set out $::env(ESTIMATE_DIR)
file mkdir $out

# power at 1.25 times the routed levels' workload power, mW (run records: partition second pass, cluster first pass)
set partition_power 108.9
set top_power 11.9
set supply 0.7

# stand-in abstract of a partition
# the partition floorplan's outline, with its supply on horizontal M6 straps (0.288 um, VDD and VSS pairs every
# 4.32 um); M1 to M5 are closed, and M6 between the straps
set partition_width 158.76
set partition_height 211.68
set strap_width 0.288
set strap_pitch 4.32
set lef [open $out/demapper_partition.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO demapper_partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $partition_width BY $partition_height ;"
set straps {VDD {} VSS {}}
for {set y 2.16} {$y + 2 * $strap_width + 0.096 < $partition_height} {set y [expr {$y + $strap_pitch}]} {
  dict lappend straps VDD [list $y [expr {$y + $strap_width}]]
  set low [expr {$y + $strap_width + 0.096}]
  dict lappend straps VSS [list $low [expr {$low + $strap_width}]]
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach strap [dict get $straps $net] {
    puts $lef [format "        RECT 0 %.3f %.3f %.3f ;" [lindex $strap 0] $partition_width [lindex $strap 1]]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $lef "    LAYER $layer ;\n      RECT 0 0 $partition_width $partition_height ;"
}
puts $lef "    LAYER M6 ;"
set edges [lsort -real [concat {*}[dict get $straps VDD] {*}[dict get $straps VSS]]]
set bottom 0.0
foreach {low high} $edges {
  if {$low - $bottom > 0.2} {
    puts $lef [format "      RECT 0 %.3f %.3f %.3f ;" [expr {$bottom + 0.1}] $partition_width [expr {$low - 0.1}]]
  }
  set bottom $high
}
puts $lef "  END\nEND demapper_partition\n\nEND LIBRARY"
close $lef

# stand-in netlist: the eight partitions alone
set netlist [open $out/demapper_cluster.v w]
puts $netlist "module demapper_partition ();\nendmodule\n\nmodule demapper_cluster ();"
for {set index 0} {$index < 8} {incr index} {
  puts $netlist "  demapper_partition \\gen_partition\[$index\].u_partition  ();"
}
puts $netlist "endmodule"
close $netlist

read_lef $::env(TECH_LEF)
foreach cell_lef $::env(CELL_LEFS) {
  read_lef $cell_lef
}
read_lef $out/demapper_partition.lef
read_verilog $out/demapper_cluster.v
link_design demapper_cluster

source flow/demapper_cluster/floorplan.tcl
source flow/demapper_cluster/pdn.tcl
write_def $out/grid.def

# top logic as a uniform load on the center region's rows
# one buffer every 1.08 um of every row stands for the top's cells, and carries an equal share of its power
set block [ord::get_db_block]
set load_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set center_low [expr {$edge + 4.0 * $partition_width + 3.0 * $channel + $halo}]
set center_high [expr {$center_low + $center_width}]
set load_step [ord::microns_to_dbu 1.08]
set loads {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [ord::microns_to_dbu $center_low] || [$box xMax] > [ord::microns_to_dbu $center_high]} continue
  for {set x [expr {[$box xMin] + $load_step / 2}]} {$x < [$box xMax] - $load_step / 2} {incr x $load_step} {
    set inst [odb::dbInst_create $block $load_master load_[llength $loads]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x - $x % [$site getWidth]}] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend loads $inst
  }
}
global_connect

# powers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "demapper_partition"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power * 1e-3}]
  }
}
set load_power [expr {$top_power * 1e-3 / [llength $loads]}]
foreach inst $loads {
  set_pdnsim_inst_power -inst [$inst getName] -power $load_power
}

# layer resistance, ohms a square or a cut
# the platform's values; M8 and M9 have none in the kit and take M7's
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# feed points of the grid script
set feeds $feed_points
set pads $pad_count

# solve each rail
set report [open $out/drop.txt w]
puts $report "partition $partition_power mW each, top $top_power mW on [llength $loads] loads, supply $supply V"
puts $report "bump columns [llength $bump_columns], rows [llength $bump_rows], pads [dict get $pads VDD] VDD and [dict get $pads VSS] VSS, [llength [dict get $feeds VDD]] VDD feed points"
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources [open $out/$net.vsrc w]
  foreach point [dict get $feeds $net] {
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" {*}$point $strap_width $volts]
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt

  # worst drop at the partitions' pins and at the top's cells
  set worst {partition {0 {}} top {0 {}}}
  set csv [open $out/$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    set part [expr {[string match *u_partition* $name] ? "partition" : "top"}]
    if {$drop > [lindex [dict get $worst $part] 0]} {
      dict set worst $part [list $drop "$name ($x, $y)"]
    }
  }
  close $csv
  dict for {part entry} $worst {
    lassign $entry drop where
    puts $report [format "%s %s worst %.2f mV, %.2f %% at %s" $net $part [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply}] $where]
  }
}
close $report
puts [read [open $out/drop.txt]]
