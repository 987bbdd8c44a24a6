# scan chains traced in the layout's own connections

# nets one step on, through the buffers and inverters that repair may have put in
proc fan_out {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# every chain element that a net reaches: {kind pin}, where kind is flop (its SI), latch (its D), block (a
# hardened block's scan input) or port (the chain's own scan output)
proc chain_loads {net port} {
  set loads {}
  foreach reached [fan_out $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$reached getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SI" && [string match SDF* [$master getName]]} {
        lappend loads [list flop $iterm]
      } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
        lappend loads [list latch $iterm]
      } elseif {[$master isBlock] && [string match {scan_in\[*\]} $pin]} {
        lappend loads [list block $iterm]
      }
    }
  }
  return $loads
}

# the elements of chain i from scan_in[i] to scan_out[i], each {kind pin}, and the problems met on the way
proc trace_chain {block chain} {
  set elements {}
  set problems {}
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} [list "scan_in\[$chain\] is not connected"]]
  }
  set net [$bterm getNet]
  set seen {}
  while {1} {
    set loads [chain_loads $net $port]
    if {[llength $loads] == 0} {
      lappend problems "chain $chain stops at net [$net getName]"
      break
    }
    if {[llength $loads] > 1} {
      lappend problems "chain $chain forks at net [$net getName]"
    }
    lassign [lindex $loads 0] kind pin
    if {$kind eq "port"} {
      lappend elements [list port $pin]
      break
    }
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} {
      lappend problems "chain $chain comes back to [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    lappend elements [list $kind $pin]
    switch $kind {
      flop {set output [$inst findITerm QN]}
      latch {set output [$inst findITerm Q]}
      block {set output [$inst findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]}
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain ends open at [$inst getName]"
      break
    }
  }
  return [list $elements $problems]
}
