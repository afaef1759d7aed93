# scan inputs and chain outputs that a net reaches through buffers and inverters, with the parity
proc scan_reach {net parity si_pin out_port buffers inverters} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq $si_pin} {
      lappend found [list si $iterm $parity]
    } elseif {[regexp $buffers $master] || [regexp $inverters $master]} {
      set next [expr {[regexp $inverters $master] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_reach [$output getNet] $next $si_pin $out_port $buffers $inverters]
        }
      }
    }
  }
  return $found
}

# follows each chain from its scan input port to its scan output port; a fork, a break, a chain
# that ends elsewhere or one that inverts end to end stops the flow
proc scan_trace {chains in_port out_port si_pin out_pin buffers inverters} {
  set block [ord::get_db_block]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set net [[$block findBTerm "$in_port\[$k\]"] getNet]
    set parity 0
    set length 0
    while 1 {
      set found [scan_reach $net $parity $si_pin $out_port $buffers $inverters]
      set inputs [lsearch -all -inline -index 0 $found si]
      set ports [lsearch -all -inline -index 0 $found port]
      if {[llength $inputs] == 1 && [llength $ports] == 0} {
        lassign [lindex $inputs 0] kind iterm parity
        set parity [expr {1 - $parity}]
        set net [[[$iterm getInst] findITerm $out_pin] getNet]
        incr length
      } elseif {[llength $inputs] == 0 && [llength $ports] == 1} {
        lassign [lindex $ports 0] kind port parity
        break
      } else {
        error "scan: chain $k reaches [llength $inputs] scan inputs and [llength $ports] outputs after $length registers"
      }
    }
    if {$port ne "$out_port\[$k\]" || $parity} {
      error "scan: chain $k ends at $port, inverted $parity"
    }
    lappend lengths $length
  }
  return $lengths
}
