# Fourth ECO round, on the third round's database (flow/eco_final.tcl). Run through the flow's own environment
# (make run RUN_SCRIPT=flow/eco_close.tcl FLOW_VARIANT=eco_close) with ECO_SOURCE set to the third round's results.
# Writes the routed database 5_6_eco_routed.odb, which flow/eco_final_antenna.tcl takes on to 6_1_fill.odb.
#
# The earlier rounds time the design on the flow's nominal extraction. Sign-off's slow corner reads 12% more
# capacitance and its fast corner 12% less, and in run signoff-gates the misses that were left all came from that
# difference: the vector store's read data pins at 70.9 fF against 64 fF, the nets behind them at 2.69 ns of slew,
# the BIST data fanout to column 7 at -0.244 ns and the scan input of the pipeline gate's enable at -0.109 ns of hold.
# This round extracts each corner with sign-off's spread and repairs on that.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The scan data inputs that vid_prev reaches get the bound of the sign-off constraints (constraints/func.sdc).
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {vid_prev[*]}] -to [get_clocks core_clk]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# Ground and coupling capacitance take each corner's spread, and resistance stays nominal.
define_process_corner -ext_model_index 0 X
foreach {corner scale} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::env(RESULTS_DIR)/eco_close_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_close_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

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

remove_fillers
global_route -start_incremental

# VIDEO PORT REGISTERS
# vid_clk has no balance step. Sign-off holds the registers on port paths within 0.56 ns (3% of the period) of the
# mean arrival of the clock over all its sinks, and in run signoff-gates they were clocked 1.72 to 2.40 ns against a
# mean of 2.99 ns: the input FIFO's words and the capture registers lie deeper in the tree. Each port register
# clocked more than 0.3 ns before the mean gets a chain of sg13g2_buf_1 on its clock pin, shared with the early
# registers of its clock net, that brings it to about the mean. The stages stand together at the registers, so their
# nets carry almost no wire and are timed well without parasitics until the router has run. The hold repair below
# then delays the input data by as much.
proc clock_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# The registers behind a video input pad, found through buffers and delay cells, and those in front of a video
# output pad, found through the scan-out multiplexers too.
proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {![$master isBlock] && $depth < 12} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_after [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc registers_before {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth >= 12} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[registers_before [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc port_clock_pins {} {
  set block [ord::get_db_block]
  set insts {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set pad [$iterm getInst]
      if {[regexp {^vid_(prev|next|vec|phase)\[} $name]} {
        set core [$pad findITerm p2c]
        if {$core ne "NULL" && [$core getNet] ne "NULL"} {
          lappend insts {*}[registers_after [$core getNet] 0]
        }
      } elseif {[regexp {^vid_out\[} $name]} {
        set core [$pad findITerm c2p]
        if {$core ne "NULL" && [$core getNet] ne "NULL"} {
          lappend insts {*}[registers_before [$core getNet] 0]
        }
      }
    }
  }
  # Sorted by name: a list of database handles sorts by memory address, which differs from one run to the next, and
  # the order numbers and places the delay chains below.
  set pins {}
  foreach name [lsort -unique [lmap inst $insts { $inst getName }]] {
    set inst [$block findInst $name]
    if {![string match u_core.u_vid_in.* $name] && ![string match u_core.u_out_fmt.* $name]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend pins $clock
    }
  }
  return $pins
}

proc port_spread {pins} {
  set arrivals [lmap iterm $pins { clock_arrival $iterm }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# Every register clock pin below the vid_clk pad, through buffers and clock gates.
proc clock_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_*lgcp_* [$master getName]]} {
      set gated [$inst findITerm GCLK]
      if {[$gated getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$gated getNet] [expr {$depth + 1}]]
      }
    } elseif {[$master isSequential]} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
      }
    } elseif {![$master isBlock] && $depth < 40} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $sinks
}

set vid_sinks [clock_sinks [[[$block findInst u_vid_clk_i] findITerm p2c] getNet] 0]
lassign [port_spread $vid_sinks] sink_early sink_late clock_mean
set port_pins [port_clock_pins]
lassign [port_spread $port_pins] early latest mean
puts [format "vid_clk: %d sinks from %.3f to %.3f ns, mean %.3f ns" [llength $vid_sinks] $sink_early $sink_late \
  $clock_mean]
puts [format "Video port registers: %d, clocked from %.3f to %.3f ns" [llength $port_pins] $early $latest]
set small [$db findMaster sg13g2_buf_1]
set strong [$db findMaster sg13g2_buf_4]
set port_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set groups {}
  foreach iterm $port_pins {
    set arrival [clock_arrival $iterm]
    if {$arrival >= $clock_mean - 0.3} continue
    dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
  }
  set added 0
  dict for {key members} $groups {
    set arrivals [lmap member $members { lindex $member 1 }]
    set stages [expr {int(round(($clock_mean - [tcl::mathfunc::max {*}$arrivals]) / 0.12))}]
    if {$stages < 1} continue
    set loads [lmap member $members { lindex $member 0 }]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set net [$block findNet $key]
    set driven $loads
    for {set stage 0} {$stage < $stages} {incr stage} {
      set master [expr {$stage == 0 ? $strong : $small}]
      set buffer [odb::dbInst_create $block $master eco_port_clock_$port_cells]
      set delayed [odb::dbNet_create $block eco_port_clock_net_$port_cells]
      $delayed setSigType CLOCK
      [$buffer findITerm X] connect $delayed
      foreach iterm $driven {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driven [list [$buffer findITerm A]]
      incr port_cells
      incr added
    }
  }
  lassign [port_spread $port_pins] early late
  puts [format "Video port registers, round %d: %d delay buffers, clocked from %.3f to %.3f ns" $round $added $early \
    $late]
  if {$added == 0} break
}

# DRIVERS THAT CAN'T GROW
# A macro output, or a cell that the library has in one size only (sg13g2_o21ai_1), that drives a long wire gets an
# sg13g2_buf_4 beside it, which takes over all the loads. The vector store's low read data pins reach their
# registers 170 to 250 um away (70.9 fF against 64 fF at sign-off), and two sg13g2_o21ai_1 drive 600 um (2.69 and
# 2.55 ns of slew against 2.51 ns).
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc farthest_load {net driver} {
  lassign [$driver getAvgXY] found x0 y0
  set far 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  return $far
}

proc can_grow {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} [$master getName] -> family]} {
    return 0
  }
  foreach size {2 4 8} {
    if {[[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set driver_buffer [$db findMaster sg13g2_buf_4]
set driver_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock]} {
    if {[farthest_load $net $driver] <= 150000} continue
  } elseif {[can_grow $master] || [worst_load_slew $net] <= 1.5} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $driver_buffer eco_driver_$driver_buffers]
  set buffered [odb::dbNet_create $block eco_driver_net_$driver_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr driver_buffers
}
puts "Drivers that can't grow: $driver_buffers buffers"

# SLEW AND CAPACITANCE
# The margins cover the nets that this round reroutes, which are timed without wire until the router has run.
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_check_types -max_slew -max_capacitance -violators

# SETUP
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_gate_cloning -verbose
report_worst_slack -max

# HOLD
# As in the third round: each register or SRAM input that misses hold at either corner by the margin gets a chain of
# delay cells beside it, sized at 0.58 ns a cell at the slow corner and 0.24 ns at the fast one, and cut where the
# pin's slow setup slack can't pay 0.75 ns a cell with 0.2 ns left. The misses at sign-off were at the slow corner.
set margin 0.1
set per_cell {slow 0.58 fast 0.24}
set setup_per_cell 0.75
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set sram_driver [$db findMaster sg13g2_buf_2]

proc corner_slack {pin corner kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -scenes $corner]
  if {[llength $paths] == 0} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

set data_pins [get_pins -of_objects [concat [all_registers -cells] [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] \
  -filter "direction == input"]
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set chains 0
  set short 0
  set late 0
  foreach pin $data_pins {
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= $margin} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    incr late
    set cells 0
    dict for {corner delay} $per_cell {
      set slack [corner_slack $pin $corner min]
      if {$slack ne "INF" && $slack < $margin} {
        set cells [expr {max($cells, int(ceil(($margin - $slack) / $delay)))}]
      }
    }
    set setup [corner_slack $pin slow max]
    if {$setup ne "INF"} {
      set affordable [expr {int(floor(($setup - 0.2) / $setup_per_cell))}]
      if {$affordable < $cells} {
        incr short
        set cells $affordable
      }
    }
    if {$cells < 1} continue
    set masters [lrepeat $cells $delay_master]
    if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      lappend masters $sram_driver
    }
    lassign [$iterm getAvgXY] found x y
    set driven $net
    foreach master $masters {
      set delay [odb::dbInst_create $block $master eco_hold4_$added]
      set delayed [odb::dbNet_create $block eco_hold4_net_$added]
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
  puts "Hold, round $round: $late late pins, $chains chains, $short cut short for setup, $added delay cells in all"
  if {$chains == 0} break
}
report_worst_slack -max
report_worst_slack -min

# PLACEMENT
# Cells that kept their place and size are locked, so that only new and resized cells move.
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
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  exit
}

# REROUTE
# A net is routed again when its pins changed or any of its cells is new, moved or resized.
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

# The router stops with DRT-1010 (a non-orthogonal wire) when it reads some of the third round's wires back: 48 nets
# in one run, nearly all at the SRAM pin edges. Every net at an SRAM pin is therefore routed again too.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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

# Any other net on which the router stops with DRT-1010 loses its wire, and the router runs again.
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
  set again 0
  foreach line $bad {
    set net [$block findNet [lindex $line end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  global_route -end_incremental
  puts "Router attempt $attempt stopped with DRT-1010; $again nets routed again"
}

# Antennas are repaired by flow/eco_final_antenna.tcl from this database.
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_routed.odb
