# Run through the flow's own environment (make run RUN_SCRIPT=flow/eco.tcl FLOW_VARIANT=eco) with ECO_SOURCE set
# to the routed variant's results. Writes 6_1_fill.odb and its SDC into this variant for the final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $source/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# CONNECTIONS BEFORE REPAIR
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# ELECTRICAL REPAIR
# test_mode is held at 0 in the flow's constraints, and repair leaves a net under case analysis alone, so its pad
# drove the scan muxes with a 2.6 ns slew. The case analysis is lifted while slew, capacitance and fanout are
# repaired.
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] sram_clock_buffers.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]
split_clock_fanout 8
source [file join [file dirname [info script]] clock_downsize.tcl]
downsize_always_on_clock 0.15
# The timing graph does not follow connections changed through the database alone.
sta::network_changed_non_sdc

# The resizer refuses to repair on the extracted parasitics once nets have been added (EST-0104), so repair works
# on placement estimates, as after the clock tree.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -match_cell_footprint -verbose
set_case_analysis 0 [get_ports test_mode]

# TIMING REPAIR
# Buffer removal is skipped because it crashed the resizer on the extracted parasitics.
repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_buffer_removal -verbose

# HOLD AT PINS
# On the extracted parasitics repair_timing's hold pass mended none of 121 misses in five minutes, so the register
# and SRAM inputs that still miss are delayed at the pin instead.
source [file join [file dirname [info script]] hold_at_pins.tcl]
set data_pins [get_pins -of_objects [concat [all_registers -cells] [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] \
  -filter "direction == input"]
delay_late_pins $data_pins eco_hold $::env(HOLD_SLACK_MARGIN) 1

# VIDEO OUTPUT HOLD
# The output pads rise about 1.1 ns slower than they fall into the board load, so a falling data bit reaches its
# pin before the rising vid_clk_o that captures it. flow/vid_out_timing.tcl measures the outputs one corner a
# session, since the forwarded clock mixes corners here. Each data pad then gets a chain of delay cells that
# covers the fast corner's hold miss with 0.3 ns to spare, sized at 0.28 ns a cell there and checked against the
# slow corner's setup slack at 0.85 ns a cell.
set timing [dict create]
foreach line [split [read [open $::env(VID_OUT_TIMING)]] "\n"] {
  if {[regexp {^VID_OUT (\w+) setup (\S+) hold (\S+)$} $line -> corner setup hold]} {
    dict set timing $corner [list $setup $hold]
  }
}
if {![dict exists $timing fast] || ![dict exists $timing slow]} {
  error "$::env(VID_OUT_TIMING) lacks the video output timing of both corners"
}
set hold_miss [expr {0.3 - min([lindex [dict get $timing fast] 1], [lindex [dict get $timing slow] 1])}]
set stages [expr {max(0, int(ceil($hold_miss / 0.28)))}]
if {$stages * 0.85 > [lindex [dict get $timing slow] 0] - 1.0} {
  error "the video outputs need $stages delay cells for hold, which their setup slack can't pay"
}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set bit 0} {$stages > 0 && $bit < 8} {incr bit} {
  set pin [$block findITerm "gen_vid_out\\\[$bit\\\].u_out/c2p"]
  if {$pin eq "NULL"} {
    error "no output pad for vid_out\[$bit\]"
  }
  set driven [$pin getNet]
  set box [$pin getBBox]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master vid_out_hold_${bit}_$stage]
    set net [odb::dbNet_create $block vid_out_hold_net_${bit}_$stage]
    [$cell findITerm A] connect $driven
    [$cell findITerm X] connect $net
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set driven $net
  }
  $pin disconnect
  $pin connect $driven
}
puts "Video outputs: $stages delay cells on each data pad for a hold miss of [format %.3f $hold_miss] ns"
global_connect
detailed_placement

# REROUTE
# A net is routed again when its pins changed or any of its cells is new, moved or resized, so that no old wire
# meets a new pin.
set touched {}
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
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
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
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64]
detailed_route {*}$route_args
# The router runs again only while check_antennas still finds a violation, as in the flow's own routing step.
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
for {set round 2} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

# FILL CELLS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

exec cp $source/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
