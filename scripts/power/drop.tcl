set out $::env(DROP_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# layer resistance, ohms a square or a cut
# the technology LEF has none; these are the platform's, and M8 and M9, which it leaves out, take M7's
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set found [$tech findLayer $layer]
  if {$found ne "NULL"} {
    $found setResistance $ohms
  }
}

# instance power
set watts [dict create]
set table [open $::env(DROP_POWER)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name power
  dict set watts $name $power
}
close $table
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    incr matched
  }
}
puts "power: $matched of [dict size $watts] instances with power are in the layout"
if {$matched != [dict size $watts]} {
  error "[expr {[dict size $watts] - $matched}] instances of $::env(DROP_POWER) are missing from $::env(DROP_DEF)"
}

# feed points, net, layer and place in microns; without them a rail is fed over its block pins
set feeds {VDD {} VSS {}}
if {$::env(DROP_SOURCES) ne ""} {
  set table [open $::env(DROP_SOURCES)]
  while {[gets $table line] >= 0} {
    lassign $line net layer x y
    dict lappend feeds $net [list $layer $x $y]
  }
  close $table
}

# a damaged copy, for the checks that must fail; it may change the layout and the feed points
if {$::env(DROP_EDIT) ne ""} {
  source $::env(DROP_EDIT)
}

set volts [dict create VDD $::env(SUPPLY_VOLTS) VSS 0.0]
dict for {net supply} $volts {
  set_pdnsim_net_voltage -net $net -voltage $supply
  set arguments [list -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt]
  set points [dict get $feeds $net]
  if {[llength $points] == 0} {
    lappend arguments -source_type FULL
    puts "feed: $net over its block pins"
  } else {
    # each point is fed on a square as wide as the widest strap of its net and layer under it
    set shapes {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend shapes $box
        }
      }
    }
    set sources [open $out/$net.vsrc w]
    foreach point $points {
      lassign $point layer x y
      set px [ord::microns_to_dbu $x]
      set py [ord::microns_to_dbu $y]
      set width 0
      foreach box $shapes {
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
        set width [expr {max($width, min([$box getDX], [$box getDY]))}]
      }
      if {$width == 0} {
        error "the feed point $layer ($x, $y) of $net lies on none of its straps"
      }
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y [ord::dbu_to_microns $width] $supply]
    }
    close $sources
    lappend arguments -vsrc $out/$net.vsrc
    puts "feed: $net at [llength $points] points"
  }
  analyze_power_grid {*}$arguments
}
