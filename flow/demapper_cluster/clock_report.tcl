# early and late arrival of a clock's rising edge at a pin in one scene
proc rise_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

# latency of each clock at the top's own registers and at the partitions' clock pins, in every scene of the mode
proc report_tree_latencies {report} {
  set channel [open $report w]
  puts $channel "clock\tscene\twhere\tearly\tlate"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![get_property [$pin instance] is_macro]} {
        lappend registers $pin
      }
    }
    set partition_pins [get_pins -quiet gen_partition*.u_partition/$name]
    foreach scene [get_scenes] {
      set scene_name [$scene name]
      if {[sta::scene_mode_name $scene] ne [sta::scene_mode_name [sta::cmd_scene]]} continue
      set mids {}
      foreach pin $registers {
        set arrival [rise_arrival $pin $clock $scene_name]
        if {[llength $arrival]} {
          lappend mids [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        }
      }
      if {[llength $mids]} {
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        set line [format "%s\t%s\ttop registers (%d)\t%.1f\t%.1f\tmean %.1f" $name $scene_name [llength $mids] \
          [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] $mean]
        puts $channel $line
        puts "latency: $line"
      }
      foreach pin $partition_pins {
        set arrival [rise_arrival $pin $clock $scene_name]
        if {[llength $arrival]} {
          set line [format "%s\t%s\t%s\t%.1f\t%.1f" $name $scene_name [get_full_name $pin] {*}$arrival]
          puts $channel $line
          puts "latency: $line"
        }
      }
    }
  }
  close $channel
}
