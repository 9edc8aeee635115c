# Fifth ECO round, on the fourth round's final database (flow/eco_close.tcl). Run through the flow's own environment
# (make run RUN_SCRIPT=flow/eco_trim.tcl FLOW_VARIANT=eco_trim) with ECO_SOURCE set to the fourth round's results.
# Writes 6_1_fill.odb and its SDC for the final report and GDS.
#
# Sign-off times three corners, and the earlier rounds only two. In run signoff-close the last hold misses were at
# typical (vid_next[1] and vid_next[2], -0.075 ns), and one shift-mode port register of vid_clk, the last flop of the
# video scan chain, was clocked 1.26 ns before the clock's mean. The core_clk latency spread was 1.164 ns against
# 1.0 ns. This round sees all three corners on the routed wires and changes only the cells and nets that these need.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set ::env(CORNERS) "slow typ fast"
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
# Ground and coupling capacitance take each corner's spread as sign-off does, and resistance stays nominal.
define_process_corner -ext_model_index 0 X
proc extract_corners {} {
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/eco_trim_$corner.spef
  }
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_trim_$corner.spef
  }
}

proc corner_slack {pin corner kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -scenes $corner]
  if {[llength $paths] == 0} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_corners {} {
  set inside [concat [all_registers -data_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]]
  set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack -to $inside]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "slow max inside: %.3f ns at %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach corner {slow typ fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "%s %s: %.3f ns at %s" $corner $kind [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

extract_corners
report_corners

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

# SCAN CHAIN ENDS ON VID_CLK
# In shift mode the first and last flop of each chain are port registers, which sign-off holds within 3% of the
# period (1.2 ns) of the clock's mean arrival over all its sinks. The fourth round balanced the functional port
# registers only. A chain end clocked more than 0.4 ns before the mean gets its own chain of sg13g2_buf_1 on its
# clock pin. The stage delay is measured on the fourth round's routed port clock buffers, which were slower than
# their estimate, and the chain aims 0.2 ns short of the mean.
proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set stage_delays {}
foreach inst [$block getInsts] {
  if {![string match eco_port_clock_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  set name [$inst getName]
  lappend stage_delays [expr {[rise_arrival [get_pins $name/X]] - [rise_arrival [get_pins $name/A]]}]
}
# With no port clock buffer from the fourth round there is no stage to measure, and a chain end that needs delay
# stops the round below.
set stage_delay ""
if {[llength $stage_delays] > 0} {
  set stage_delays [lsort -real $stage_delays]
  set stage_delay [lindex $stage_delays [expr {[llength $stage_delays] / 2}]]
}

set sinks [get_pins -of_objects [all_registers -clock vid_clk -cells] -filter "is_clock"]
set total 0.0
foreach pin $sinks {
  set total [expr {$total + [rise_arrival $pin]}]
}
set clock_mean [expr {$total / [llength $sinks]}]
puts [format "vid_clk: %d sinks, mean %.3f ns; port clock buffer stage %s ns (median of %d)" [llength $sinks] \
  $clock_mean [expr {$stage_delay eq "" ? "none" : [format %.3f $stage_delay]}] [llength $stage_delays]]

set chain_ends [exec python3 -c {
import json, sys
for chain in json.load(open(sys.argv[1]))["chains"]:
    if chain["clock"] == "vid_clk":
        print(chain["flops"][0], chain["flops"][-1])
} $::env(SCAN_CHAIN_REPORT)]

set small [$db findMaster sg13g2_buf_1]
set chain_cells 0
foreach name [split [string trim $chain_ends] " \n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "no chain end $name"
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [rise_arrival [sta::find_pin [$clock_pin getName]]]
  if {$arrival >= $clock_mean - 0.4} {
    puts [format "Chain end %s: clocked at %.3f ns, 0 stages" $name $arrival]
    continue
  }
  if {$stage_delay eq ""} {
    error [format "chain end %s is clocked at %.3f ns, more than 0.4 ns before the mean, and no routed port clock\
      buffer gives the stage delay" $name $arrival]
  }
  set stages [expr {int(round(($clock_mean - 0.2 - $arrival) / $stage_delay))}]
  puts [format "Chain end %s: clocked at %.3f ns, %d stages" $name $arrival [expr {max($stages, 0)}]]
  if {$stages < 1} continue
  lassign [$clock_pin getAvgXY] found x y
  set net [$clock_pin getNet]
  set driven $clock_pin
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $small eco_chain_clock_$chain_cells]
    set delayed [odb::dbNet_create $block eco_chain_clock_net_$chain_cells]
    $delayed setSigType CLOCK
    [$buffer findITerm X] connect $delayed
    $driven disconnect
    $driven connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven [$buffer findITerm A]
    incr chain_cells
  }
  $driven connect $net
  puts [format "Chain end %s: clocked at %.3f ns after %d buffers" $name \
    [rise_arrival [sta::find_pin [$clock_pin getName]]] $stages]
}

# CORE_CLK LATENCY SPREAD
# The specification allows core_clk 1.0 ns of latency spread over its register and SRAM clock pins at the slow
# corner, and run signoff-close read 1.164 ns. The early pins lie under a few pipeline and fetch branches (the output
# buffer's words, the line reader and the line store columns) and the latest are configuration registers. Each
# highest tree cell whose pins can all take the delay, below a clock gate or a gate itself, gets a chain of
# sg13g2_buf_1 ahead of its input until its earliest pin is 0.9 ns before the latest pin. A gate takes an
# sg13g2_buf_4 on its output first, which drives the gate's loads, since the chain above a gate would run while the
# design idles.
set core_pins [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend core_pins {*}[get_pins -quiet [get_full_name $macro]/A_CLK] \
    {*}[get_pins -quiet [get_full_name $macro]/A_BIST_CLK]
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set tree_early {}
set tree_late {}
set tree_count {}
set tree_parent {}
set tree_gated {}
set core_early INF
set core_late -INF
foreach pin $core_pins {
  set arrival [rise_arrival $pin]
  set core_early [expr {min($core_early, $arrival)}]
  set core_late [expr {max($core_late, $arrival)}]
  set inst [driver_inst [sta::sta_to_db_pin $pin]]
  for {set depth 0} {$inst ne "NULL" && $depth < 40} {incr depth} {
    set name [$inst getName]
    dict incr tree_count $name
    if {[dict exists $tree_early $name]} {
      dict set tree_early $name [expr {min([dict get $tree_early $name], $arrival)}]
      dict set tree_late $name [expr {max([dict get $tree_late $name], $arrival)}]
    } else {
      dict set tree_early $name $arrival
      dict set tree_late $name $arrival
    }
    set input [clock_input $inst]
    if {$input eq "NULL"} break
    set parent [driver_inst $input]
    dict set tree_parent $name [expr {$parent eq "NULL" ? "" : [$parent getName]}]
    set inst $parent
  }
}

proc gated {name} {
  global tree_parent
  set block [ord::get_db_block]
  set name [expr {[dict exists $tree_parent $name] ? [dict get $tree_parent $name] : ""}]
  while {$name ne ""} {
    if {[string match sg13g2_*lgcp_* [[[$block findInst $name] getMaster] getName]]} {
      return 1
    }
    if {![dict exists $tree_parent $name]} break
    set name [dict get $tree_parent $name]
  }
  return 0
}

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

set target [expr {$core_late - 0.90}]
set ceiling [expr {$core_late - 0.04}]
puts [format "core_clk: %d pins from %.3f to %.3f ns, aim %.3f ns" [llength $core_pins] $core_early $core_late $target]
set chosen {}
dict for {name early} $tree_early {
  set late [dict get $tree_late $name]
  if {$early >= $target || $late + $target - $early > $ceiling} continue
  set parent [dict get $tree_parent $name]
  set highest 1
  while {$parent ne ""} {
    if {[dict exists $tree_early $parent]} {
      set parent_early [dict get $tree_early $parent]
      if {$parent_early < $target && [dict get $tree_late $parent] + $target - $parent_early <= $ceiling} {
        set highest 0
        break
      }
    }
    set parent [expr {[dict exists $tree_parent $parent] ? [dict get $tree_parent $parent] : ""}]
  }
  if {$highest && ([gated $name] || [is_gate [$block findInst $name]])} {
    lappend chosen $name
  }
}

# Each stage is measured at one clock pin below the cell.
proc add_buffer {master input net} {
  global latency_cells
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master eco_latency_$latency_cells]
  set delayed [odb::dbNet_create $block eco_latency_net_$latency_cells]
  $delayed setSigType CLOCK
  lassign [$input getAvgXY] found x y
  $input disconnect
  $input connect $delayed
  [$buffer findITerm X] connect $delayed
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr latency_cells
  return [$buffer findITerm A]
}

set latency_cells 0
set strong [$db findMaster sg13g2_buf_4]
foreach name $chosen {
  set inst [$block findInst $name]
  set output [$inst getFirstOutput]
  set probe NULL
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      set probe [sta::find_pin [$iterm getName]]
      break
    }
  }
  set before [rise_arrival $probe]
  set wanted [expr {$target - [dict get $tree_early $name]}]
  set stages 0
  if {[is_gate $inst]} {
    set loads [$output getNet]
    set buffer [odb::dbInst_create $block $strong eco_latency_$latency_cells]
    set gated_net [odb::dbNet_create $block eco_latency_net_$latency_cells]
    $gated_net setSigType CLOCK
    lassign [$output getAvgXY] found x y
    $output disconnect
    $output connect $gated_net
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $loads
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr latency_cells
    incr stages
    set input [$buffer findITerm A]
  } else {
    set input [clock_input $inst]
  }
  while {[rise_arrival $probe] - $before < $wanted - 0.02 && $stages < 6} {
    set input [add_buffer $small $input [$input getNet]]
    incr stages
  }
  puts [format "Latency: %s, %d pins from %.3f to %.3f ns, %d buffers, %.3f ns later" $name \
    [dict get $tree_count $name] [dict get $tree_early $name] [dict get $tree_late $name] $stages \
    [expr {[rise_arrival $probe] - $before}]]
}
set core_early INF
set core_late -INF
foreach pin $core_pins {
  set arrival [rise_arrival $pin]
  set core_early [expr {min($core_early, $arrival)}]
  set core_late [expr {max($core_late, $arrival)}]
}
puts [format "core_clk: %d buffers, pins from %.3f to %.3f ns, spread %.3f ns" $latency_cells $core_early \
  $core_late [expr {$core_late - $core_early}]]

# HOLD AT EVERY CORNER
# Each register or SRAM input whose hold slack at any corner is under the margin gets a chain of delay cells beside
# it. A cell counts 0.55 ns at the slow corner, 0.32 ns at typical and 0.22 ns at fast, the lower end of what the
# earlier rounds' cells gave, and a chain is cut where the pin's slow setup slack can't pay 0.75 ns a cell with
# 0.2 ns left.
set margin 0.08
set per_cell {slow 0.55 typ 0.32 fast 0.22}
set setup_per_cell 0.75
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]

set data_pins [get_pins -of_objects [concat [all_registers -cells] [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] \
  -filter "direction == input"]
set added 0
set chains 0
foreach pin $data_pins {
  set hold [get_property $pin slack_min]
  if {$hold eq "INF" || $hold >= $margin} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
  set cells 0
  dict for {corner delay} $per_cell {
    set slack [corner_slack $pin $corner min]
    if {$slack ne "INF" && $slack < $margin} {
      set cells [expr {max($cells, int(ceil(($margin - $slack) / $delay)))}]
    }
  }
  set setup [corner_slack $pin slow max]
  if {$setup ne "INF"} {
    set cells [expr {min($cells, int(floor(($setup - 0.2) / $setup_per_cell)))}]
  }
  puts [format "Hold at %s: %.3f ns, %d delay cells" [get_full_name $pin] $hold [expr {max($cells, 0)}]]
  if {$cells < 1} continue
  lassign [$iterm getAvgXY] found x y
  set driven $net
  for {set cell 0} {$cell < $cells} {incr cell} {
    set delay [odb::dbInst_create $block $delay_master eco_hold5_$added]
    set delayed [odb::dbNet_create $block eco_hold5_net_$added]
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
puts "Hold: $chains chains, $added delay cells"
report_corners

# PLACEMENT
# Cells that kept their place and size are locked, so that only the new cells move.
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

if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  exit
}

# REROUTE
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

# The router can stop with DRT-1010 (a non-orthogonal wire) on reading back an earlier round's wire at an SRAM pin.
# Such a net loses its wire and the router runs again.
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
# Nets that get a diode lose their wires and are routed afresh, as in the earlier rounds.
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

# FILL CELLS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# No extraction follows the router here: extract_parasitics drops the router's patch wires, and the database written
# after it broke the minimum area rules on Metal2 to Metal4 thousands of times.
exec cp $source/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
