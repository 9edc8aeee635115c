proc fail {message} {
  puts "FAIL clock gating: $message"
  exit 1
}

foreach name {ODB LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set min_percent 90.0
if {[info exists ::env(MIN_PERCENT)]} {
  set min_percent $::env(MIN_PERCENT)
}

# DATABASE AND LIBERTY
foreach file [concat $::env(ODB) $::env(LIBS)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

# FLOPS
# Liberty decides what is a flop. Macros with registered outputs are left out, since only standard cells count.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    fail "register [get_full_name $cell] is not in the database"
  }
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  fail "no flops in $::env(ODB)"
}

# CLOCK TRACE
# Each flop's clock net is followed back to its driver, through buffers and inverters, until a clock gate, a port
# or any other cell is reached.
set buffers {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set buffers [get_name $lib_cell] 1
  }
}

proc clock_source {iterm buffers} {
  set seen {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    if {[dict exists $seen [$net getName]]} {
      return "a loop at net [$net getName]"
    }
    dict set seen [$net getName] 1

    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] == 0} {
      if {[llength [$net getBTerms]] > 0} {
        return "port [[lindex [$net getBTerms] 0] getName]"
      }
      return "undriven net [$net getName]"
    }
    if {[llength $drivers] > 1} {
      return "net [$net getName] with [llength $drivers] drivers"
    }

    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
      return "gate"
    }
    if {![dict exists $buffers [$master getName]]} {
      return "[$master getName] [[$driver getInst] getName]"
    }
    set iterm NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
    if {$iterm eq "NULL"} {
      return "[$master getName] without an input"
    }
  }
}

set gated 0
set sources {}
foreach inst $flops {
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] != 1} {
    fail "flop [$inst getName] ([[$inst getMaster] getName]) has [llength $clock_pins] clock pins in its LEF"
  }
  set source [clock_source [lindex $clock_pins 0] $buffers]
  if {$source eq "gate"} {
    incr gated
  } else {
    dict lappend sources $source [$inst getName]
  }
}

# FIGURE
set total [llength $flops]
set percent [expr {100.0 * $gated / $total}]
puts "database [file normalize $::env(ODB)]"
puts "flops $total, behind a clock gate $gated, clocked without a gate [expr {$total - $gated}]"
foreach source [lsort [dict keys $sources]] {
  set names [dict get $sources $source]
  puts [format "  %5d clocked from %s, for example %s" [llength $names] $source [lindex $names 0]]
}
puts [format "FIGURE clock_gated_pct %.2f" $percent]
if {$percent >= $min_percent} {
  puts [format "PASS clock gating: %.2f%% of flops behind a clock gate, at least %g%%" $percent $min_percent]
  exit 0
}
puts [format "FAIL clock gating: %.2f%% of flops behind a clock gate, at least %g%%" $percent $min_percent]
exit 1
