source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline, partitions, rows and taps
source flow/demapper_cluster/floorplan.tcl

# power grid
source flow/demapper_cluster/pdn.tcl

# bump feed points for the sign-off configuration
set feeds [open $::env(RESULT_DIR)/power_sources.tsv w]
dict for {net points} $feed_points {
  foreach point $points {
    puts $feeds [format "%s\tM9\t%.3f\t%.3f" $net {*}$point]
  }
}
close $feeds

# pins
source flow/demapper_cluster/pins.tcl

# routing layers
set_routing_layers -signal M2-M7 -clock M2-M7

# scan flip-flops
# the TAP stays off the chains, since it must work while they shift
replace_scan_flops scan_en {u_tap.*}

check_macros
check_supplies
write_db $::env(RESULT_DIR)/floorplan.odb
write_def $::env(RESULT_DIR)/floorplan.def
