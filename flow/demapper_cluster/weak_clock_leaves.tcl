# every leaf buffer of the core clock's tree is swapped for the weakest buffer, whose edges at its registers are far
# slower than the clock-path limit
set weakest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_leaf_*_clk [$inst getName]]} {
    $inst swapMaster $weakest
    incr swapped
  }
}
if {!$swapped} {
  error "no leaf buffer of the core clock was found"
}
puts "damaged: $swapped leaf buffers of clk swapped for BUFx2_ASAP7_75t_R"
