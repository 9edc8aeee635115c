# CLOCK LEAF SPAN
# The tree builder ends each net's tree in leaf buffers at fixed taps of its H-tree. A net with few registers spread
# over the core, such as the ungated registers of core_clk and vid_clk or a small gated group, leaves a tap driving
# two to eight registers up to 1.5 mm apart, and that wire broke the clock slew limit of 150 ps at the typical
# corner at 90 register clock pins (runs signoff-first and signoff-make). Here each leaf net whose registers and
# leaf buffer span more than the given half-perimeter is split: the registers near the leaf buffer stay on it, and the others are
# grouped around the farthest one left, each group within the given radius and at most the fanout limit, behind a
# buffer of the given cell at the group's centre. The tree builder's dummy loads stay on the leaf. Nets that
# drive other buffers, macros or clock gates are left alone, so the macro clocks keep their registers' insertion delay. Sourced by flow/post_cts.tcl ahead of
# timing repair, which then meets the skew that the new buffers add.
proc split_clock_span {span radius limit buffer_cell} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span]
  set radius [ord::microns_to_dbu $radius]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  set nets 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      # The tree builder's dummy loads balance the leaf and stay on it.
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
        set registers_only 0
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    if {!$registers_only || [llength $loads] == 0} continue
    lassign [$inst getLocation] driver_x driver_y
    set xs [concat $driver_x [lmap load $loads { lindex $load 0 }]]
    set ys [concat $driver_y [lmap load $loads { lindex $load 1 }]]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$hpwl <= $span} continue

    set left {}
    foreach load $loads {
      lassign $load x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $radius} {
        lappend left [concat $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    set groups 0
    while {[llength $left]} {
      set left [lsort -integer -decreasing -index 3 $left]
      lassign [lindex $left 0] seed_x seed_y
      set group {}
      set rest {}
      foreach load $left {
        lassign $load x y
        if {[llength $group] < $limit && abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set left $rest
      set buffer [odb::dbInst_create $block $buffer_master clock_span_$added]
      set split [odb::dbNet_create $block clock_span_net_$added]
      $split setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $split
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $split
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr added
      incr groups
    }
    if {$groups} {
      incr nets
      puts [format "Split clock net %s: %d registers, %.0f um with the leaf buffer, %d groups moved" [$net getName] [llength $loads] \
        [ord::dbu_to_microns $hpwl] $groups]
    }
  }
  puts "Clock leaf span: $added buffers on $nets nets"
  return $added
}
