proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# every edge-triggered register outside the macros is replaced by its mux-D twin, keeping name,
# place and connections; a register without a twin stops the flow, since it would be left unscanned
proc scan_swap {from to enable_port enable_pin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $block $enable_port]
  set swapped 0
  set missing {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set old [[$inst getMaster] getName]
    if {![regexp $from $old]} {
      lappend missing "[$inst getName] ($old)"
      continue
    }
    set twin [$db findMaster [regsub $from $old $to]]
    if {$twin eq "NULL"} {
      lappend missing "[$inst getName] ($old, no [regsub $from $old $to])"
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm $enable_pin] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $inst setOrient $orientation
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  if {[llength $missing] > 0} {
    error "scan: [llength $missing] registers have no scan twin: [join [lrange $missing 0 9] {, }]"
  }
  puts "scan: $swapped registers swapped to their scan twins"
  return $swapped
}
