source [file join [file dirname [info script]] .. flow slice common.tcl]

foreach name {CENSUS_DB CENSUS_SPEF CENSUS_LIBS CENSUS_LEFS CENSUS_MODES CENSUS_PHYSICAL_CELLS CENSUS_DELAY_CELLS CENSUS_DUMP} {
  if {![info exists ::env($name)]} {
    error "census: $name is not set"
  }
}
set files [concat $::env(CENSUS_DB) $::env(CENSUS_SPEF) $::env(CENSUS_LIBS) $::env(CENSUS_LEFS)]
foreach {mode sdc} $::env(CENSUS_MODES) {
  lappend files $sdc
}
foreach file $files {
  if {![file exists $file]} {
    error "census: $file is missing"
  }
}

# one fast corner, the register files and slices by their own fast views
set ::clock_tree_built 1
define_corners ff
set database $::env(CENSUS_DB)
if {[file extension $database] eq ".def"} {
  foreach lef $::env(CENSUS_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(CENSUS_LIBS) {
  read_liberty -corner ff $lib
}
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set modes $::env(CENSUS_MODES)
read_sdc_strict [lindex $modes 1]
read_spef -corner ff $::env(CENSUS_SPEF)

set dump [open $::env(CENSUS_DUMP).partial w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts $dump "design [$block getName] $database"

# instance classes by master
proc master_class {master} {
  if {[info exists ::classes($master)]} {
    return $::classes($master)
  }
  set class logic
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master ne "NULL" && [$db_master isBlock]} {
    set class macro
  } else {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      set class unknown
    } elseif {[get_property $cell is_clock_gate]} {
      set class clock_gate
    } elseif {[get_property $cell is_sequential]} {
      set class register
    }
  }
  set ::classes($master) $class
  return $class
}

# The database keeps the netlist's escapes in names, which the timer's reports leave out. Fields are
# joined with spaces, since a Tcl list would brace names that hold brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc describe {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set class [master_class $master]
  if {[is_hold $inst]} {
    set class hold
  } elseif {[string match *hold* [$inst getName]]} {
    set class named_hold
  }
  return [join [list pin [plain [$inst getName]] [plain [[$iterm getMTerm] getName]] $master $class]]
}

# Every delay cell and every cell with hold in its name goes to the dump, so that a hold step of the
# flow is seen whatever it names its cells.
proc is_delay_cell {master} {
  foreach pattern $::env(CENSUS_DELAY_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# standard cells and hold cells with their drivers and loads
set physical $::env(CENSUS_PHYSICAL_CELLS)
set cells 0
set cell_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold $inst]} {
    lappend holds $inst
    puts $dump [format "cell %s %s %.5f" [$inst getName] $name $area]
  } elseif {[string match *hold* [$inst getName]] || [is_delay_cell $name]} {
    puts $dump [format "added %s %s %.5f" [plain [$inst getName]] $name $area]
  }
}
puts $dump [format "standard %d %.3f" $cells $cell_area]

set heads {}
foreach inst $holds {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    puts $dump "odd_pins $name [llength $inputs] [llength $outputs]"
    continue
  }
  set input [lindex $inputs 0]
  set output [lindex $outputs 0]
  puts $dump "pins $name [[$input getMTerm] getName] [[$output getMTerm] getName]"

  set drivers {}
  set upstream NULL
  set net [$input getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers "port [plain [$bterm getName]]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [describe $iterm]
        set upstream $iterm
      }
    }
  }
  foreach driver $drivers {
    puts $dump "drive $name $driver"
  }

  set net [$output getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        puts $dump "load $name port [plain [$bterm getName]]"
      }
    }
    foreach iterm [$net getITerms] {
      if {$iterm ne $output && [$iterm isInputSignal]} {
        puts $dump "load $name [describe $iterm]"
      }
    }
  }

  # a chain starts where the driver is no hold cell whose only load this is
  set head 1
  if {[llength $drivers] == 1 && $upstream ne "NULL" && [is_hold [$upstream getInst]]} {
    set net [$upstream getNet]
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    set head [expr {$count != 1}]
  }
  if {$head} {
    lappend heads [list $name [[$input getMTerm] getName]]
  }
}

# worst hold path through each chain at the fast corner, in the first mode that times one
proc start_of {path} {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin] - -"
  }
  set inst [get_property $pin instance]
  set master [get_property $inst ref_name]
  return [join [list [master_class $master] [get_full_name $inst] $master [get_property $pin name]]]
}

set pending $heads
set first 1
foreach {mode sdc} $modes {
  if {[llength $pending] == 0} {
    break
  }
  if {!$first} {
    read_sdc_strict $sdc
  }
  set first 0
  set left {}
  foreach head $pending {
    lassign $head name pin
    set through [get_pins $name/$pin]
    set paths [find_timing_paths -path_delay min -through $through -corner ff]
    if {[llength $paths] == 0} {
      lappend left $head
      continue
    }
    set path [lindex $paths 0]
    puts $dump "path $name $mode [start_of $path] [get_full_name [get_property $path endpoint]]"
    with_output_to_variable text {
      report_checks -path_delay min -through $through -corner ff -format full -digits 2 -no_line_splits
    }
    puts $dump "report begin $name"
    puts -nonewline $dump $text
    puts $dump "report end $name"
  }
  set pending $left
}
foreach head $pending {
  puts $dump "no_path [lindex $head 0]"
}
puts $dump "heads [llength $heads] holds [llength $holds]"
puts $dump "complete"
close $dump
file rename -force $::env(CENSUS_DUMP).partial $::env(CENSUS_DUMP)
