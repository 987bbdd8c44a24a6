# every sign-off mode at the slow and the fast corner, each with its own views of the blocks
proc read_signoff_scenes {mode_sdcs slow_libraries fast_libraries} {
  foreach {mode sdc} $mode_sdcs {
    read_constraints $sdc $mode
  }
  foreach {mode sdc} $mode_sdcs {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
  }
  foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# the worst slack over the path groups of one scene, or "none" where the scene times no such path
proc worst_path_slack {scene delay scratch args} {
  report_checks -path_delay $delay -scenes $scene {*}$args -format slack_only -digits 4 > $scratch
  set worst none
  foreach line [split [read_text $scratch] "\n"] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack] && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# failing pins of one limit in one scene
proc limit_violations {scene kind scratch} {
  report_check_types -scenes $scene -$kind -violators -digits 4 > $scratch
  regexp -all {VIOLATED} [read_text $scratch]
}

# one line a scene: worst setup and hold slack, the worst setup slack between registers, and the count of slew,
# capacitance and fanout violations; the report file also takes the worst paths of each scene, and the result
# counts the scenes that miss the margins; units is a list of name, start pattern and end pattern, for the worst
# setup path between the registers of each unit at the slow corner
proc report_eco_timing {label scenes setup_margin hold_margin units report} {
  set scratch $report.part
  set file [open $report w]
  set needing 0
  foreach scene $scenes {
    set setup [worst_path_slack $scene max $scratch]
    set hold [worst_path_slack $scene min $scratch]
    set internal [worst_path_slack $scene max $scratch -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    set slew [limit_violations $scene max_slew $scratch]
    set capacitance [limit_violations $scene max_capacitance $scratch]
    set fanout [limit_violations $scene max_fanout $scratch]
    set line [format "eco: %-6s %-13s setup %10s  hold %10s  registers %10s  slew %d  capacitance %d  fanout %d" \
      $label $scene $setup $hold $internal $slew $capacitance $fanout]
    puts $line
    puts $file $line
    if {($setup ne "none" && $setup < $setup_margin) || ($hold ne "none" && $hold < $hold_margin) ||
        $slew + $capacitance + $fanout > 0} {
      incr needing
    }
  }
  foreach scene $scenes {
    if {![string match *_slow $scene]} continue
    foreach {unit from to} $units {
      set slack [worst_path_slack $scene max $scratch -from [get_cells $from] -to [get_cells $to]]
      set line [format "eco: %-6s %-13s %-28s setup %10s" $label $scene $unit $slack]
      puts $line
      puts $file $line
    }
  }
  foreach scene $scenes {
    foreach {title delay options} [list "worst setup path" max {} \
      "worst setup path between registers" max [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
      "worst hold path" min {}] {
      report_checks -path_delay $delay -scenes $scene {*}$options -fields {slew cap fanout} -digits 4 > $scratch
      puts $file "\n$scene, $title\n[read_text $scratch]"
    }
  }
  close $file
  file delete $scratch
  return $needing
}
