proc load_libraries {} {
  foreach lef $::env(SLICE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  load_libraries
  read_db $odb
  read_sdc_strict $::env(SLICE_SDC)
  source $::env(SLICE_RC_TCL)
  set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_CLOCK_LAYERS)
}

proc save_stage {name} {
  set folder [file dirname $name]
  file mkdir $folder
  write_db $name.odb
  write_def $name.def
}

# a constraint whose object query finds nothing stops the flow, since it would quietly leave paths
# untimed; the queries are wrapped while the file is read, in both namespaces that hold them
proc read_sdc_strict {file} {
  set wrapped {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    foreach name [list ::$command ::sta::$command] {
      if {[info commands $name] eq ""} {
        continue
      }
      rename $name ${name}_unchecked
      proc $name {args} [string map [list @NAME@ $name] {
        set found [@NAME@_unchecked {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
          error "constraint matches nothing: [namespace tail @NAME@] $args"
        }
        return $found
      }]
      lappend wrapped $name
    }
  }
  try {
    read_sdc $file
  } finally {
    foreach name $wrapped {
      rename $name {}
      rename ${name}_unchecked $name
    }
  }
}

# the data inputs, the clock left out
proc data_inputs {} {
  set inputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
      lappend inputs $bterm
    }
  }
  return $inputs
}

# a bus bit's brackets would end up escaped in the cell's name, which extraction cannot match
proc buffer_port {bterm} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(SLICE_PORT_BUFFER) \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set_dont_touch $buffer
}
