# HOLD AT PINS
# repair_timing mends a hold miss where its net starts, which delays every load of the net. This puts a chain of
# delay cells in front of the late pins of a net alone, sized from the miss at 0.25 ns a cell (the fast corner), and
# shortens the chain where the pins' setup slack can't pay 0.8 ns a cell (the slow corner). With more than one
# round the parasitics are estimated again between rounds. Used after the tree (flow/post_cts.tcl) and in the ECO
# (flow/eco.tcl), where the extracted parasitics allow one round only.
proc delay_late_pins {pins prefix margin rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set cells 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set late {}
    set deficit {}
    set reserve {}
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $margin} continue
      set setup [get_property $pin slack_max]
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      dict lappend late $net $iterm
      dict set deficit $net [expr {max($margin - $hold, [dict exists $deficit $net] ? [dict get $deficit $net] : 0)}]
      if {$setup ne "INF"} {
        dict set reserve $net [expr {min($setup, [dict exists $reserve $net] ? [dict get $reserve $net] : $setup)}]
      }
    }

    set nets 0
    dict for {net iterms} $late {
      set count [expr {int(ceil([dict get $deficit $net] / 0.25))}]
      if {[dict exists $reserve $net]} {
        set count [expr {min($count, int(floor(([dict get $reserve $net] - 0.3) / 0.8)))}]
      }
      if {$count < 1} continue
      set box [[lindex $iterms 0] getBBox]
      set driven $net
      for {set i 0} {$i < $count} {incr i} {
        set delay [odb::dbInst_create $block $master ${prefix}_$cells]
        set delayed [odb::dbNet_create $block ${prefix}_net_$cells]
        [$delay findITerm A] connect $driven
        [$delay findITerm X] connect $delayed
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        set driven $delayed
        incr cells
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $driven
      }
      incr nets
    }
    puts "Hold at pins, round $round: delayed [dict size $late] late nets, $nets of them within their setup slack"
    if {$nets == 0} break
    if {$round < $rounds} {
      # The timing graph does not follow cells added through the database alone.
      sta::network_changed_non_sdc
      estimate_parasitics -placement
    }
  }
  return $cells
}
