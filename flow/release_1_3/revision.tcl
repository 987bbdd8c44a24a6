source flow/common/load.tcl
if {[info exists ::env(PARTITION_FAST_LIB)]} {
  read_liberty $::env(PARTITION_FAST_LIB)
}
source flow/common/checks.tcl
source flow/common/eco.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# every sign-off mode at the slow and the fast corner, on the start's extraction
set ::clock_tree_built 1
set fast_macros [expr {[info exists ::env(PARTITION_FAST_LIB)] ? $::env(PARTITION_FAST_LIB) : $::env(MACRO_LIB_FILES)}]
read_signoff_scenes $::env(MODE_SDCS) [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] \
  [concat $::env(FAST_LIB_FILES) $fast_macros]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(START_SPEF)
set scenes [concat {*}[lmap {mode sdc} $::env(MODE_SDCS) { list ${mode}_slow ${mode}_fast }]]
report_eco_timing before $scenes 0 0 {} $::env(RESULT_DIR)/revision_before.txt

# connection list
set connections {}
set file [open $::env(CONNECTIONS)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "group\t*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "revision: unparsed connection line: $line"
  }
  lappend connections $fields
}
close $file
if {[llength $connections] == 0} {
  error "revision: $::env(CONNECTIONS) holds no connection"
}

proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

# each pin is checked against its start net before anything changes
foreach connection $connections {
  lassign $connection group instance pin old_net new_net
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "revision: no instance $instance"
  }
  if {$group ne "-" && ![string match "spare_${group}_*" $instance]} {
    error "revision: $instance is not a spare of group $group"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "revision: $instance has no pin $pin"
  }
  if {[net_name [$iterm getNet]] ne $old_net} {
    error "revision: $instance/$pin is on [net_name [$iterm getNet]], the list says $old_net"
  }
}

global_route -start_incremental

# reconnection, with dont_touch cleared on the used spares and their tie nets alone
set touched {}
foreach connection $connections {
  lassign $connection group instance pin old_net new_net
  set inst [$block findInst $instance]
  set iterm [$inst findITerm $pin]
  if {$group ne "-" && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "revision: dont_touch cleared on $instance"
  }
  if {$old_net ne "-"} {
    set net [$block findNet $old_net]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      puts "revision: dont_touch cleared on net $old_net"
    }
    lappend touched $net
  }
  set net [$block findNet $new_net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new_net]
    puts "revision: net $new_net created"
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched $net
  puts "revision: $instance/$pin from $old_net to $new_net"
}

# the changed nets lose their wires and are routed again, with no placement step, so no instance moves
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "revision: [llength $touched] nets to route: [lmap net $touched {$net getName}]"
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -end_incremental
set markers $::env(RESULT_DIR)/revision_drc.rpt
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $markers -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
if {[file size $markers] > 0} {
  detailed_route -output_drc $markers -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
if {[file size $markers] > 0} {
  error "revision: the detailed route leaves markers, see $markers"
}
check_antennas -report_file $::env(RESULT_DIR)/revision_antenna.rpt
check_placement -verbose

# routed length of each connection's net
set report [open $::env(RESULT_DIR)/revision_connections.tsv w]
puts $report "group\tinstance\tpin\told_net\tnew_net\tcell\twire_um"
foreach connection $connections {
  lassign $connection group instance pin old_net new_net
  set inst [$block findInst $instance]
  set wire [[$block findNet $new_net] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $micron}]
  puts $report [format "%s\t%.2f" [join [concat $connection [[$inst getMaster] getName]] "\t"] $length]
}
close $report
foreach net $touched {
  set wire [$net getWire]
  puts [format "revision: net %s routed %.2f um" [$net getName] \
    [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $micron}]]
}

check_macros
check_supplies
write_db $::env(RESULT_DIR)/final.odb
write_def $::env(RESULT_DIR)/final.def
write_verilog $::env(RESULT_DIR)/final.v

# timing again on the new extraction, with the paths into every changed pin
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/final.spef
read_spef $::env(RESULT_DIR)/final.spef
set needing [report_eco_timing after $scenes 0 0 {} $::env(RESULT_DIR)/revision_after.txt]
set paths [open $::env(RESULT_DIR)/revision_paths.txt w]
foreach connection $connections {
  lassign $connection group instance pin old_net new_net
  if {$group ne "-"} continue
  set sink [get_pins $instance/$pin]
  foreach scene $scenes {
    foreach delay {max min} {
      set slack [worst_path_slack $scene $delay $::env(RESULT_DIR)/revision_scratch.txt -to $sink]
      set line [format "revision: %-13s %-4s %s/%s slack %s" $scene $delay $instance $pin $slack]
      puts $line
      puts $paths $line
    }
  }
  foreach scene [lsearch -all -inline $scenes *_slow] {
    report_checks -path_delay max -scenes $scene -to $sink -fields {slew cap fanout} -digits 4 > $::env(RESULT_DIR)/revision_scratch.txt
    puts $paths "\n$scene, setup into $instance/$pin\n[read_text $::env(RESULT_DIR)/revision_scratch.txt]"
  }
}
close $paths
file delete $::env(RESULT_DIR)/revision_scratch.txt
puts "revision: $needing scenes miss sign-off after the revision"
if {$needing > 0} {
  error "revision: $needing scenes miss sign-off"
}
