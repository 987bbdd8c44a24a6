set side $::env(TIMING_SIDE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# the design: the routed top with its wires and the partition's view, or the cluster's view alone
if {$side eq "netlist"} {
  source flow/common/load.tcl
  read_db $::env(FINAL_DB)
  read_spef $::env(FINAL_SPEF)
} elseif {$side eq "view"} {
  read_liberty $::env(VIEW_LIB)
  set cell [lindex [get_lib_cells -quiet */demapper_cluster] 0]
  if {$cell eq ""} {
    error "$::env(VIEW_LIB) holds no cell demapper_cluster"
  }

  # one instance of the view, with a port for each of its pins and the bits of a bus gathered into one
  set directions {}
  set indices {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port is_bus] || [$port is_bundle]} continue
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      error "pin [$port name] of the view is $direction"
    }
    set name [$port name]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name index]} {
      dict lappend indices $name $index
    }
    dict set directions $name $direction
  }
  $ports finish
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
      set bits [dict get $indices $name]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $out_dir/wrapper.v
  set channel [open $wrapper w]
  puts $channel "module demapper_cluster_wrapper ([join [dict keys $directions] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  demapper_cluster u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design demapper_cluster_wrapper
} else {
  error "TIMING_SIDE is $side, not netlist or view"
}

# the mode's constraints without driving cells, with the port budgets at the clock's edge on the port on both sides,
# because the view has no registers to take a mean clock arrival from
set views_without_drivers 1
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set messages [utl::teeStringEnd]
set dropped {}
set after_inner 0
foreach line [split $messages \n] {
  if {![regexp {not found|does nothing} $line]} {
    set after_inner 0
    continue
  }
  # the view holds the cluster's inner pins and instances, so their constraints can only be dropped here, together
  # with the command that they leave empty
  set inner [regexp {^\[WARNING STA-[0-9]+\] (pin|instance) '[^']*[./][^']*' not found} $line]
  if {$side eq "view" && ($inner || ($after_inner && [regexp {does nothing} $line]))} {
    lappend dropped $line
    set after_inner 1
    continue
  }
  error "$::env(MODE_SDC) names something that the design lacks: $line"
}
set_propagated_clock [all_clocks]

set channel [open $out_dir/constraints.txt w]
puts $channel [join $dropped \n]
close $channel

# ports and clocks, with each clock's least period over the paths inside the design
set clock_ports {}
set channel [open $out_dir/clocks.tsv w]
foreach clock [all_clocks] {
  set least [format %.3f [expr {[sta::find_clk_min_period $clock 0] * 1e12}]]
  foreach source [get_property $clock sources] {
    puts $channel "[get_name $clock]\t[get_full_name $source]\t$least"
    lappend clock_ports [get_full_name $source]
  }
}
close $channel
set channel [open $out_dir/ports.tsv w]
foreach port [all_inputs] {
  puts $channel "[get_full_name $port]\tinput"
}
foreach port [all_outputs] {
  puts $channel "[get_full_name $port]\toutput"
}
close $channel

# every end of a path from an input has a clock, except where a bound such as the resets' set_max_delay ends on a
# gate whose output case analysis holds, which no register sees
set held_ends {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    if {[$end is_output_delay] || ($clock ne "NULL" && $clock ne "")} continue
    set endpoint [get_property $end endpoint]
    set outputs [get_pins -of_objects [$endpoint instance] -filter "direction == output"]
    set held [lmap pin $outputs { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }]
    if {![$end is_path_delay] || ![llength $outputs] || 0 in $held} {
      error "a path from $name to [get_full_name $endpoint] has no capturing clock"
    }
    lappend held_ends "$name\t[get_full_name $endpoint]"
  }
}
set channel [open $out_dir/held_ends.tsv w]
puts -nonewline $channel [join [lmap line $held_ends { string cat $line \n }] {}]
close $channel

# worst slack of each arc of each port, an arc being the clock edge that captures an input or launches an output
proc keep {key slack value} {
  global worst
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $value]
  }
}

proc picoseconds {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set worst {}
set paths 0
set edges {rise -rise fall -fall}

# inputs
# a bound that ignores clock latency (set_max_delay -ignore_clock_latency) gets the capture clock's latency back, so
# that every slack counts from the clock's edge on its port as a Liberty arc does
set latency_added {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach clock [all_clocks] {
    foreach {edge option} $edges {
      foreach end [find_timing_paths -from $port ${option}_to $clock -path_delay min_max -group_path_count 1000000 \
          -endpoint_path_count 1] {
        if {[$end is_output_delay]} continue
        incr paths
        set late [expr {[$end min_max] eq "max"}]
        set target [$end target_clk_time]
        set left_out [expr {[$end target_clk_arrival] - $target - [$end target_clk_delay]}]
        set slack [expr {$late ? [$end slack] + $left_out : [$end slack] - $left_out}]
        if {abs($left_out) > 1e-13} {
          dict set latency_added $name [picoseconds $left_out]
        }
        set start [expr {[get_property [lindex [get_property $end points] 0] arrival] * 1e-12}]
        set value [expr {$late ? $target - $start - $slack : $start - $target - $slack}]
        keep [list $name [expr {$late ? "setup" : "hold"}] [get_name $clock] $edge] $slack $value
      }
    }
  }
}

# outputs, from the arrivals at each port, one for each launching clock edge
# a path from an input straight through to an output would need an arc of its own, which this check does not compare
set through [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay min_max -group_path_count 1000000 \
  -endpoint_path_count 1]
if {[llength $through]} {
  set end [lindex $through 0]
  error "[llength $through] paths run from an input to an output, such as [get_full_name [get_property $end startpoint]] to\
    [get_full_name [get_property $end endpoint]]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    foreach delay {min max} {
      set iterator [$vertex path_iterator $transition $delay]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set slack [$path slack]
        if {$slack > 1e20} continue
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
          error "the arrival at $name has no launching clock: [$path tag]"
        }
        incr paths
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set launch [[sta::find_clock $clock] time $edge]
        keep [list $name [expr {$delay eq "max" ? "late" : "early"}] $clock $edge] $slack [expr {[$path arrival] - $launch}]
      }
      $iterator finish
    }
  }
}
if {!$paths} {
  error "no port has a timed path"
}

set channel [open $out_dir/latency_added.tsv w]
dict for {name latency} $latency_added {
  puts $channel "$name\t$latency"
}
close $channel

set channel [open $out_dir/arcs.tsv w]
puts $channel "port\tcheck\tclock\tedge\tslack_ps\tvalue_ps"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack value
  puts $channel "[join $key \t]\t[picoseconds $slack]\t[picoseconds $value]"
}
close $channel
puts "port timing: $side, [dict size $worst] arcs from $paths paths"
