foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(POWER_DEF)
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

set mode $::env(POWER_MODE)
if {$mode eq "func" && $::env(POWER_ACTIVITY) ne ""} {
  # workload activity
  # the file sets one array entry a line, transitions a second and share of time high, keyed by pin and port
  # name with '.' between levels; set_power_activity takes densities in the library's time unit
  namespace eval ::so {}
  set entries 0
  set table [open $::env(POWER_ACTIVITY)]
  while {[gets $table line] >= 0} {
    if {[string match "set *::so::activity(*" $line]} {
      eval $line
      incr entries
    }
  }
  close $table
  if {$entries == 0} {
    error "$::env(POWER_ACTIVITY) sets no activity"
  }
  set per_second [sta::time_ui_sta 1.0]
  set annotated 0
  set pins [get_pins -hierarchical *]
  foreach pin $pins {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity -pins $pin -density [expr {$density * $per_second}] -duty $duty
      incr annotated
    }
  }
  foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity -input_ports $port -density [expr {$density * $per_second}] -duty $duty
      incr annotated
    }
  }
  set share [expr {100.0 * $annotated / ([llength $pins] + [llength [all_inputs]])}]
  puts [format "activity: workload from %s on %.1f %% of the pins and inputs" $::env(POWER_ACTIVITY) $share]

  # a low share means an activity file written for another netlist
  if {$share < 95.0} {
    error "the workload activity covers only [format %.1f $share] % of the pins of $::env(POWER_DEF)"
  }
} elseif {$mode eq "func"} {
  puts "activity: none given, the analysis's default input activity propagated through the logic"
} else {
  # scan shift at the shift period
  # patterns with random fill give each chain bit a new value in half of the shift cycles, so every flip-flop,
  # lockup latch and macro output toggles 0.5 times a cycle of clk, and the logic behind them follows
  set toggle $::env(POWER_SHIFT_ACTIVITY)
  set shifting {}
  foreach pin [all_registers -output_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend shifting $pin
    }
  }
  set_power_activity -input -activity $toggle -duty 0.5 -clock clk
  set_power_activity -pins $shifting -activity $toggle -duty 0.5 -clock clk

  # what the shift activity covers
  # the activity does not follow case analysis, so the ports that the mode holds (scan_en, test_mode) toggle
  # like every other input; the clock gates' outputs take the activity that the analysis propagates from their
  # enables, not the full clock
  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set latches [llength [all_registers -level_sensitive -output_pins]]
  set macro_pins 0
  foreach pin $shifting {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      incr macro_pins
    }
  }
  set held {}
  foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
      lappend held [get_full_name $port]
    }
  }
  set inputs "[llength [all_inputs -no_clocks]] inputs"
  if {[llength $held] > 0} {
    set held [lsort $held]
    if {[llength $held] > 1} {
      set held "[join [lrange $held 0 end-1] {, }] and [lindex $held end]"
    }
    append inputs " ($held included, although the mode holds them)"
  }
  puts [format "activity: scan shift, %s transitions a cycle of clk (%g ps) on %d flip-flop, %d latch and %d macro\
    outputs and on %s" $toggle [get_property [get_clocks clk] period] \
    [expr {[llength $shifting] - $latches - $macro_pins}] $latches $macro_pins $inputs]
}

set periods {}
foreach clock [all_clocks] {
  lappend periods "[get_full_name $clock] [format %g [get_property $clock period]] ps"
}
if {$mode eq "shift"} {
  set gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
  puts "clocks: [join $periods {, }], every tree switching each period up to its $gates clock gates, whose outputs\
    take the activity propagated from their enables"
} else {
  puts "clocks: [join $periods {, }]"
}

# parasitics
# a routed layout is extracted; a placed one, which has no clock tree yet, is estimated from its placement,
# and its unbuffered clock nets then make the clock and flip-flop power unreliable
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(POWER_TABLE)].spef
  write_spef $spef
  read_spef $spef
  puts "parasitics: extracted from the routing"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}

# instance table in watts
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
