# Opens a level's placed layout for the checks, from CHECK_LEVEL and CHECK_LAYOUT
set check_misses 0

proc miss {message} {
  puts "MISS $message"
  incr ::check_misses
}

# A check that cannot read its input stops here and never passes.
proc cannot_run {message} {
  puts "ERROR $message"
  exit 2
}

proc finish {check} {
  if {$::check_misses} {
    puts "$check: FAIL"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

proc plain {name} {
  string map {\\ {}} $name
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Runs a reader and stops on any error or warning of the readers, so a partly read input never passes.
proc read_quietly {args} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $args} result]
  set messages [utl::redirectStringEnd]
  if {$failed} {
    puts -nonewline $messages
    cannot_run "$args: $result"
  }
  foreach line [split $messages \n] {
    if {[regexp {\[(ERROR|WARNING) (ODB|DEF|LEF|STA)-} $line]} {
      puts $line
      cannot_run "[lindex $args 0] [lindex $args end] did not read cleanly"
    }
  }
}

foreach variable {CHECK_LEVEL CHECK_LAYOUT} {
  if {![info exists ::env($variable)]} {
    cannot_run "$variable is not set"
  }
}
set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
foreach file [list flow/$level/settings.tcl $layout] {
  if {![file readable $file]} {
    cannot_run "cannot read $file"
  }
}

# The settings pick the views of a layout stage when the stage interface names one.
if {![info exists ::env(FLOW_STAGE)]} {
  set ::env(FLOW_STAGE) check
}
source flow/$level/settings.tcl

# Views of the slow corner, as the flow loads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_quietly read_lef $platform/lef/sg13g2_tech.lef
read_quietly read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  if {![file readable $lef]} {
    cannot_run "cannot read $lef"
  }
  read_quietly read_lef $lef
}
read_quietly read_liberty $cell_lib
if {[dict exists $macro_libs slow]} {
  foreach lib [dict get $macro_libs slow] {
    read_quietly read_liberty $lib
  }
}
if {[file extension $layout] eq ".odb"} {
  read_quietly read_db $layout
} else {
  read_quietly read_def $layout
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  cannot_run "$layout holds no design"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    cannot_run "$layout is not placed: [plain [$inst getName]] has no location"
  }
}

# Cell kinds from Liberty, one look-up a master
set master_kinds [dict create]
proc master_kind {master} {
  set name [$master getName]
  if {![dict exists $::master_kinds $name]} {
    set kind other
    if {[$master isBlock]} {
      set kind block
    } else {
      set cell [get_lib_cells -quiet */$name]
      if {[llength $cell]} {
        if {[get_property $cell is_buffer]} {
          set kind buffer
        } elseif {[get_property $cell is_inverter]} {
          set kind inverter
        }
        foreach pin [get_lib_pins -of_objects $cell] {
          if {[get_property $pin is_register_clock]} {
            set kind flop
          }
        }
      }
    }
    dict set ::master_kinds $name $kind
  }
  dict get $::master_kinds $name
}

proc is_clock_pin {iterm} {
  set pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  expr {[llength $pin] && [get_property $pin is_clock]}
}

# Flops, as odb instances. Clock gates hold a latch but no register clock pin, so they are not flops.
proc register_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[master_kind [$inst getMaster]] eq "flop"} {
      lappend found $inst
    }
  }
  return $found
}

# The port or macro pin that drives a register's clock, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [plain [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      if {[master_kind [$inst getMaster]] in {buffer inverter} || [is_clock_pin $input]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return "[plain [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [$next getNet]
  }
  return ""
}
