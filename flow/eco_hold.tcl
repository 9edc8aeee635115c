# Sixth ECO round: hold repair on the routed wires. Run through the flow's own environment (make run
# RUN_SCRIPT=flow/eco_hold.tcl FLOW_VARIANT=eco_hold) with ECO_ODB, the database to repair, and HOLD_TIMING, the
# folder of slack tables that flow/eco_hold_timing.tcl wrote for it in every mode and corner. Writes 6_1_fill.odb.
#
# The fifth round judged hold before its own reroute, on new clock and delay nets that had no wire yet, and its
# latency step moved gated branches of core_clk. In run signoff-empty its slowest hold after repair read 0.134 ns
# and sign-off read 0.069 ns, and a rebuild from a clean clone missed by 0.017 ns on a path that the round had left
# alone. This round reads the slack that sign-off's own extraction, SDC and corners give on the routed database,
# adds delay cells beside each pin under the margin, sizes up each driver loaded near its capacitance limit there or
# driving a pin near its transition limit, and reroutes only their nets. No clock net is touched here.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(ECO_ODB)

set block [ord::get_db_block]
set db [ord::get_db]

# SLACK TABLES
# Hold is the worst over the modes at each corner, and setup the worst over every mode and corner.
set hold {}
set setup {}
set tables [lsort [glob -nocomplain $::env(HOLD_TIMING)/*.tsv]]
if {[llength $tables] != 9} {
  error "expected 9 slack tables (3 modes, 3 corners) in $::env(HOLD_TIMING), found [llength $tables]"
}
foreach table $tables {
  set corner [lindex [split [file rootname [file tail $table]] _] end]
  set file [open $table]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] pin pin_hold pin_setup
    if {$pin_hold ne "INF"} {
      set key [list $pin $corner]
      if {![dict exists $hold $key] || $pin_hold < [dict get $hold $key]} {
        dict set hold $key $pin_hold
      }
    }
    if {$pin_setup ne "INF" && (![dict exists $setup $pin] || $pin_setup < [dict get $setup $pin])} {
      dict set setup $pin $pin_setup
    }
  }
  close $file
}

# CONNECTIONS BEFORE REPAIR
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# HOLD DELAY CELLS
# The margin covers what this round's own reroute changes, and a second pass of the round mends what is left (see
# the specification, timing margins). A cell counts its lower delay at each corner, as in the fifth round, and a chain
# stops where the pin's worst setup slack could not pay 0.75 ns a cell with the setup margin left.
set margin 0.05
set setup_margin 0.2
set per_cell {slow 0.55 typ 0.32 fast 0.22}
set setup_per_cell 0.75
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]

set wanted {}
dict for {key slack} $hold {
  lassign $key pin corner
  if {$slack >= $margin} continue
  set cells [expr {int(ceil(($margin - $slack) / [dict get $per_cell $corner]))}]
  if {![dict exists $wanted $pin] || $cells > [dict get $wanted $pin]} {
    dict set wanted $pin $cells
  }
}

set pass $::env(HOLD_PASS)
set plan {}
foreach pin [lsort [dict keys $wanted]] {
  set cells [dict get $wanted $pin]
  if {[dict exists $setup $pin]} {
    set cells [expr {min($cells, int(floor(([dict get $setup $pin] - $setup_margin) / $setup_per_cell)))}]
  }
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "no pin $pin in the database"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue

  set worst [tcl::mathfunc::min {*}[lmap corner {slow typ fast} {
    expr {[dict exists $hold [list $pin $corner]] ? [dict get $hold [list $pin $corner]] : "INF"}
  }]]
  puts [format "Hold at %s: %.3f ns, %d delay cells" $pin $worst [expr {max($cells, 0)}]]
  if {$cells >= 1} {
    lappend plan [list $iterm $cells]
  }
}

# DRIVERS NEAR THEIR CAPACITANCE LIMIT
# flow/eco_hold_timing.tcl lists every pin loaded over 90% of its Liberty limit in any mode and corner. A standard
# cell there takes the next size of its family, and one that has none gets an sg13g2_buf_4 beside it that takes over
# all its loads. Pad and macro pins are left to their own entries in the sign-off configuration.
set load_tables [lsort [glob -nocomplain $::env(HOLD_TIMING)/*.load]]
if {[llength $load_tables] != 9} {
  error "expected 9 load tables (3 modes, 3 corners) in $::env(HOLD_TIMING), found [llength $load_tables]"
}
set heavy {}
foreach table $load_tables {
  set file [open $table]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] pin limit cap
    set ratio [expr {$cap / $limit}]
    if {![dict exists $heavy $pin] || $ratio > [dict get $heavy $pin]} {
      dict set heavy $pin $ratio
    }
  }
  close $file
}

proc next_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
    return NULL
  }
  foreach bigger {2 4 8 16} {
    if {$bigger <= $size} continue
    set found [[ord::get_db] findMaster ${family}_$bigger]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

set sizing {}
foreach pin [lsort [dict keys $heavy]] {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "no pin $pin in the database"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match PAD* [$master getType]] || ![$iterm isOutputSignal]} continue
  if {[[$iterm getNet] getSigType] eq "CLOCK"} {
    error "clock driver $pin is loaded to [format %.0f [expr {100.0 * [dict get $heavy $pin]}]]% of its limit"
  }
  set bigger [next_size $master]
  puts [format "Load at %s: %.0f%% of its limit, %s to %s" $pin [expr {100.0 * [dict get $heavy $pin]}] \
    [$master getName] [expr {$bigger eq "NULL" ? "an sg13g2_buf_4 beside it" : [$bigger getName]}]]
  lappend sizing [list $inst $iterm $bigger]
}

# DRIVERS OF SLOW EDGES
# flow/eco_hold_timing.tcl also lists every pin whose transition is over 90% of its Liberty limit. The driver of its
# net is sized up, or buffered, as above. Board-facing pads have their own entry in the sign-off configuration.
set slew_tables [lsort [glob -nocomplain $::env(HOLD_TIMING)/*.slew]]
if {[llength $slew_tables] != 9} {
  error "expected 9 slew tables (3 modes, 3 corners) in $::env(HOLD_TIMING), found [llength $slew_tables]"
}
set slow {}
foreach table $slew_tables {
  set file [open $table]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] pin limit slew
    set ratio [expr {$slew / $limit}]
    if {![dict exists $slow $pin] || $ratio > [dict get $slow $pin]} {
      dict set slow $pin $ratio
    }
  }
  close $file
}

set chosen {}
foreach entry $sizing {
  dict set chosen [[lindex $entry 0] getName] 1
}
foreach pin [lsort [dict keys $slow]] {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "no pin $pin in the database"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} continue
  set driver NULL
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } else {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
  }
  if {$driver eq "NULL"} {
    error "slow edge at $pin has no cell driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match PAD* [$master getType]]} {
    error "slow edge at $pin is driven by [$inst getName]/[[$driver getMTerm] getName], which can't be sized"
  }
  if {[[$driver getNet] getSigType] eq "CLOCK"} {
    error "slow edge at $pin is on a clock net"
  }
  if {[dict exists $chosen [$inst getName]]} continue
  dict set chosen [$inst getName] 1
  set bigger [next_size $master]
  puts [format "Slew at %s: %.0f%% of its limit, %s %s to %s" $pin [expr {100.0 * [dict get $slow $pin]}] \
    [$inst getName] [$master getName] [expr {$bigger eq "NULL" ? "an sg13g2_buf_4 beside it" : [$bigger getName]}]]
  lappend sizing [list $inst $driver $bigger]
}

# The incremental global route must start before the first new cell: a net that it did not see created gets no
# guide, and the detailed router leaves it without wire.
set added 0
set chains 0
set sized 0
if {[llength $plan] || [llength $sizing]} {
  remove_fillers
  global_route -start_incremental
}
set driver_buffer [$db findMaster sg13g2_buf_4]
foreach entry $sizing {
  lassign $entry inst iterm bigger
  if {$bigger ne "NULL"} {
    $inst swapMaster $bigger
  } else {
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] { expr {$load eq $iterm ? [continue] : $load} }]
    set buffer [odb::dbInst_create $block $driver_buffer eco_hold6_${pass}_load_$sized]
    set buffered [odb::dbNet_create $block eco_hold6_${pass}_load_net_$sized]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr sized
}
puts "Load pass $pass: $sized drivers sized up or buffered"
foreach entry $plan {
  lassign $entry iterm cells
  lassign [$iterm getAvgXY] found x y
  set driven [$iterm getNet]
  for {set cell 0} {$cell < $cells} {incr cell} {
    set delay [odb::dbInst_create $block $delay_master eco_hold6_${pass}_$added]
    set delayed [odb::dbNet_create $block eco_hold6_${pass}_net_$added]
    [$delay findITerm A] connect $driven
    [$delay findITerm X] connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set driven $delayed
    incr added
  }
  $iterm disconnect
  $iterm connect $driven
  incr chains
}
puts "Hold pass $pass: $chains chains, $added delay cells"

# PLACEMENT AND REROUTE
# Cells that kept their place and size are locked, so that only the new and resized cells move.
if {$added > 0 || $sized > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Routing [dict size $touched] nets again"
  global_route -end_incremental

  # The router can stop with DRT-1010 (a non-orthogonal wire) on reading back an earlier round's wire at an SRAM
  # pin. Such a net loses its wire and the router runs again.
  # The router's messages are taken from the logger itself: the log file is written by another process and
  # can lag behind, so the nets read from it depended on timing.
  proc route_stopped {route_args messages_name message_name} {
    upvar $messages_name messages $message_name message
    utl::teeStringBegin
    set stopped [catch {detailed_route {*}$route_args} message]
    append messages [utl::teeStringEnd]
    return $stopped
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64]
  set messages {}
  for {set attempt 1} {[route_stopped $route_args messages message]} {incr attempt} {
    set bad [lsort -unique [regexp -all -inline -- {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net \S+} \
      $messages]]
    if {$attempt > 4 || [llength $bad] == 0} {
      error $message
    }
    global_route -start_incremental
    foreach line $bad {
      set net [$block findNet [lindex $line end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "Router attempt $attempt stopped with DRT-1010 on [llength $bad] nets"
  }

  # ANTENNAS
  for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    set nets_before {}
    foreach net [$block getNets] {
      dict set nets_before [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    repair_antennas -ratio_margin 20
    foreach net [$block getNets] {
      set name [$net getName]
      if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  check_antennas

  # Every net that this round routed again must have its wire.
  set unrouted {}
  dict for {name net} $touched {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire after routing: [lrange $unrouted 0 9]"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# RESULT
exec cp $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
exec cp $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
