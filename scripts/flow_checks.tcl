# Placed-design checks that CI runs: unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies. Environment: ODB, SDC, LIBS (slow corner Liberty, space separated), LOGS (stage logs folder).

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# CONSTRAINTS THAT MATCH NOTHING
# STA reports an object that a constraint names but the design lacks as a warning in every stage log.
foreach log [lsort [glob -nocomplain $::env(LOGS)/\[123\]_*.log]] {
  set handle [open $log]
  set lineno 0
  while {[gets $handle line] >= 0} {
    incr lineno
    if {[regexp {STA-\d+.*not found} $line]} {
      fail "[file tail $log]:$lineno: $line"
    }
  }
  close $handle
}
if {[llength [glob -nocomplain $::env(LOGS)/\[123\]_*.log]] == 0} {
  fail "no stage logs in $::env(LOGS)"
}

# DESIGN AND TIMING VIEWS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

# UNCONSTRAINED ENDPOINTS
# vid_clk_o carries the forwarded clock and is the source of vid_out_clk, so it has no data check.
set exempt {vid_clk_o}
set unconstrained {}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || [string match "*unconstrained endpoint*" $name]} {
    continue
  }
  if {[lsearch -exact $exempt $name] < 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints, first: [lrange $unconstrained 0 9]"
} else {
  puts "PASS no unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "macro [$inst getName] supply pin [[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {$macros != 9} {
  fail "expected 9 macros, found $macros"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  puts "PASS placement is legal"
}

# SUPPLIES
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  fail "$open_supply supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  } else {
    puts "PASS $net grid is connected"
  }
}

if {$failures > 0} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
exit 0
