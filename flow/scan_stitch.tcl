# Chains are stitched by location once global placement has spread the flops. Each clock domain has chains of
# its own, so no chain needs a lockup latch.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pad_core_iterm {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq {}} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    foreach pin {p2c c2p} {
      set core_iterm [[$iterm getInst] findITerm $pin]
      if {$core_iterm ne "NULL"} {
        return $core_iterm
      }
    }
  }
  error "no pad on port $port"
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# CHAINS
# Eight core chains run from vid_prev to vid_out, and the video and SPI chains each have one.
set chains {}
for {set i 0} {$i < 8} {incr i} {
  lappend chains [list core_$i clk_core core_clk "vid_prev\[$i\]" "vid_out\[$i\]"]
}
lappend chains [list video vid_clk_i vid_clk "vid_vec\[0\]" irq]
lappend chains [list spi spi_sclk spi_clk "vid_vec\[1\]" bist_done]

# CLOCK DOMAINS
# Each flop's clock is traced back through buffers and clock gates to its pad. A net is gated when a clock gate
# stands between it and the pad.
set clock_ports {}
set gated_nets {}
foreach port {clk_core vid_clk_i spi_sclk} {
  set net [[pad_core_iterm $block $port] getNet]
  dict set clock_ports $net $port
  dict set gated_nets $net 0
}

set flops {}
set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set net $clock_net
  set path {}
  while {![dict exists $clock_ports $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq {}} {
      error "the clock of [$inst getName] has no source ([$net getName])"
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {$cell eq "sg13g2_slgcp_1"} {
      lappend path [list $net 1]
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_clkbuf_* $cell]} {
      lappend path [list $net 0]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "the clock of [$inst getName] passes $cell [[$driver getInst] getName], which is no buffer or gate"
    }
  }
  set port [dict get $clock_ports $net]
  set gated [dict get $gated_nets $net]
  foreach step [lreverse $path] {
    lassign $step traced gate
    set gated [expr {$gated || $gate}]
    dict set clock_ports $traced $port
    dict set gated_nets $traced $gated
  }

  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  dict set flops $inst [list $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [dict get $gated_nets $clock_net]]
  dict lappend domain_flops $port $inst
}

# SYNCHRONIZERS
# A first stage is followed in its chain by the stage that it feeds. Its output then drives one flop alone in
# shift mode as well, and no chain ends on it.
set followers {}
dict for {inst info} $flops {
  if {![string match *stage1* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [lindex [dict get $flops [lindex $loads 0]] 0] ne [lindex $info 0]} {
    error "synchronizer stage [$inst getName] feeds [llength $loads] flops of its own clock, one expected"
  }
  dict set followers $inst [lindex $loads 0]
}

set followed {}
dict for {first second} $followers {
  dict set followed $second 1
}
set units {}
dict for {port members} $domain_flops {
  foreach inst $members {
    if {[dict exists $followed $inst]} continue
    set unit [list $inst]
    while {[dict exists $followers [lindex $unit end]]} {
      lappend unit [dict get $followers [lindex $unit end]]
    }
    dict lappend units $port [concat [lrange [dict get $flops $inst] 1 2] [list $unit] \
      [lindex [dict get $flops $inst] 3]]
  }
}

# PARTITION
# Each chain starts at the flop nearest its scan-in pad among those that no clock gate drives, so the scan input's
# hold is checked against the ungated branch of the tree rather than a leaf behind several gates. The other flops
# of a clock are cut into strips, west to east, one for each of its chains, so that its chains have equal lengths.
# Strips go to chains in the order of their scan-in pads along the south edge.
set heads {}
set strips {}
dict for {port port_units} $units {
  set port_chains {}
  foreach chain $chains {
    if {[lindex $chain 1] ne $port} continue
    set box [[pad_core_iterm $block [lindex $chain 3]] getBBox]
    lappend port_chains [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [lindex $chain 0] [lindex $chain 3]]
  }
  if {[llength $port_chains] == 0} {
    error "flops on $port have no chain"
  }
  set port_chains [lsort -real -index 0 $port_chains]

  set total 0
  foreach unit $port_units {
    incr total [llength [lindex $unit 2]]
  }

  foreach chain $port_chains {
    lassign $chain pad_x pad_y name scan_in
    set nearest -1
    set best Inf
    set index 0
    foreach unit $port_units {
      lassign $unit x y members gated
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {!$gated && $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    if {$nearest < 0} {
      error "chain $name has no flop on the ungated $port branch left to start at"
    }
    dict set heads $name [lindex $port_units $nearest]
    set head_name [[lindex $port_units $nearest 2 0] getName]
    puts "Scan chain $name starts at $head_name, [format %.0f $best] um from $scan_in"
    set port_units [lreplace $port_units $nearest $nearest]
  }

  set sorted [lsort -real -index 0 $port_units]
  set count 0
  set index 0
  foreach chain $port_chains {
    set name [lindex $chain 2]
    incr index
    incr count [llength [lindex [dict get $heads $name] 2]]
    set limit [expr {round(double($index) * $total / [llength $port_chains])}]
    set strip {}
    while {$count < $limit && [llength $sorted] > 0} {
      set sorted [lassign $sorted unit]
      lappend strip $unit
      incr count [llength [lindex $unit 2]]
    }
    dict set strips $name $strip
  }
}

# ORDER
# Each strip is walked in columns 20 um wide, up one column and down the next, from the end nearer the head.
set column_width 20.0
set orders {}
foreach chain $chains {
  set name [lindex $chain 0]
  set head [dict get $heads $name]
  set order [lindex $head 2]
  set strip [dict get $strips $name]
  if {[llength $strip] > 0} {
    set west [tcl::mathfunc::min {*}[lmap unit $strip {lindex $unit 0}]]
    set east [tcl::mathfunc::max {*}[lmap unit $strip {lindex $unit 0}]]
    set from_east [expr {abs([lindex $head 0] - $east) < abs([lindex $head 0] - $west)}]

    set keyed {}
    foreach unit $strip {
      lassign $unit x y
      set column [expr {int(floor(($from_east ? $east - $x : $x - $west) / $column_width))}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order {*}[lindex $item 2 2]
    }
  }
  dict set orders $name $order
}

# STITCH
set stitched 0
foreach chain $chains {
  lassign $chain name port clock scan_in scan_out
  set previous [[pad_core_iterm $block $scan_in] getNet]
  foreach inst [dict get $orders $name] {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[string map {. _ \\ {} \[ _ \] _ $ _} [$inst getName]]"]
      $q connect $previous
    }
    incr stitched
  }

  # The chip top selects the functional output with test_mode & scan_en low. The core's scan outputs are tied
  # low in the RTL, so that select folds into the functional gate, and the chain end is ORed in behind it.
  set pad_input [pad_core_iterm $block $scan_out]
  set functional [$pad_input getNet]
  lassign [[[$functional getFirstOutput] getInst] getLocation] x y

  set shift [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_shift_gate_$name]
  set shift_net [odb::dbNet_create $block scan_shift_$name]
  [$shift findITerm A] connect [[pad_core_iterm $block test_mode] getNet]
  [$shift findITerm B] connect [[pad_core_iterm $block scan_en] getNet]
  [$shift findITerm X] connect $shift_net

  set select [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] scan_out_select_$name]
  set out_net [odb::dbNet_create $block scan_out_$name]
  [$select findITerm A1] connect $shift_net
  [$select findITerm A2] connect $previous
  [$select findITerm B1] connect $functional
  $pad_input disconnect
  $pad_input connect $out_net
  [$select findITerm X] connect $out_net

  foreach inst [list $shift $select] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

if {$stitched != [dict size $flops]} {
  error "$stitched of [dict size $flops] scan flops stitched"
}

# CHAIN REPORT
set report [file normalize $::env(SCAN_CHAIN_REPORT)]
file mkdir [file dirname $report]
set out [open $report w]
puts $out "\{\"chains\": \["
set separator ""
foreach chain $chains {
  lassign $chain name port clock scan_in scan_out
  set order [dict get $orders $name]
  set names [join [lmap inst $order {json_string [$inst getName]}] ",\n      "]
  puts -nonewline $out "$separator  \{\"name\": [json_string $name], \"clock\": [json_string $clock],\
    \"clock_port\": [json_string $port], \"scan_in\": [json_string $scan_in], \"scan_out\": [json_string $scan_out],\
    \"length\": [llength $order],\n    \"flops\": \[\n      $names\]\}"
  set separator ",\n"
  puts "Scan chain $name on $clock: [llength $order] flops from $scan_in to $scan_out"
}
puts $out "\n\]\}"
close $out
