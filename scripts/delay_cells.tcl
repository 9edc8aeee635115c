# Delay cells by where they sit: a report, not a check. Reads one database (DELAY_ODB) and writes a table
# (DELAY_REPORT) of the sg13g2_dlygate* cells by the input that each delays. A delay cell is followed through further
# delay cells and buffers to the pins that it reaches, and counted once, under the first class in this order that
# one of those pins has:
#   sram_data     an SRAM's A_DIN, A_BM, A_BIST_DIN or A_BIST_BM
#   sram_address  an SRAM's A_ADDR or A_BIST_ADDR
#   sram_control  any other SRAM input
#   scan_input    a scan flop's SCD or SCE
#   port_register the D input of a register that a video input pad reaches through buffers and delay cells
#   output_pad    an output pad's c2p
#   other         any other input (register D and reset, logic)
# The run fails if a delay cell reaches no input at all, or if the database holds no delay cell.
foreach name {DELAY_ODB DELAY_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(DELAY_ODB)
set block [ord::get_db_block]

proc is_delay {inst} {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Registers whose D input a video input pad reaches through buffers and delay cells.
set port_registers [dict create]
proc mark_after {net depth} {
  global port_registers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers [$inst getName] 1
      }
    } elseif {([is_delay $inst] || [is_buffer $inst]) && $depth < 40} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        mark_after [$output getNet] [expr {$depth + 1}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^vid_(prev|next|vec|phase)\[} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set core [[$iterm getInst] findITerm p2c]
    if {$core ne "NULL" && [$core getNet] ne "NULL"} {
      mark_after [$core getNet] 0
    }
  }
}

proc pin_class {iterm} {
  global port_registers
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    if {[regexp {^A_(BIST_)?(DIN|BM)\[} $pin]} {
      return sram_data
    }
    if {[regexp {^A_(BIST_)?ADDR\[} $pin]} {
      return sram_address
    }
    return sram_control
  }
  if {[$master isSequential] && ($pin eq "SCD" || $pin eq "SCE")} {
    return scan_input
  }
  if {[$master isSequential] && $pin eq "D" && [dict exists $port_registers [$inst getName]]} {
    return port_register
  }
  if {$pin eq "c2p"} {
    return output_pad
  }
  return other
}

proc reached {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {([is_delay $inst] || [is_buffer $inst]) && $depth < 40} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[reached [$output getNet] [expr {$depth + 1}]]
      }
    } else {
      lappend found [pin_class $iterm]
    }
  }
  return $found
}

set order {sram_data sram_address sram_control scan_input port_register output_pad other}
set counts [dict create]
foreach class $order {
  dict set counts $class 0
}
set total 0
set dangling {}
foreach inst [$block getInsts] {
  if {![is_delay $inst]} continue
  incr total
  set output [$inst getFirstOutput]
  set classes {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set classes [reached [$output getNet] 0]
  }
  if {[llength $classes] == 0} {
    lappend dangling [$inst getName]
    continue
  }
  foreach class $order {
    if {$class in $classes} {
      dict incr counts $class
      break
    }
  }
}

set report [open $::env(DELAY_REPORT) w]
puts $report "delay cells in $::env(DELAY_ODB)"
puts $report [format "%-14s %6s" class cells]
foreach class $order {
  puts $report [format "%-14s %6d" $class [dict get $counts $class]]
}
puts $report [format "%-14s %6d" total $total]
puts $report "port registers: [dict size $port_registers]"
close $report
set handle [open $::env(DELAY_REPORT)]
puts [read $handle]
close $handle
if {$total == 0} {
  error "no delay cell in $::env(DELAY_ODB)"
}
if {[llength $dangling] > 0} {
  error "[llength $dangling] delay cells reach no input: [lrange [lsort $dangling] 0 9]"
}
