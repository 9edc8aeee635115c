# Hold and setup slack at every register and SRAM input of a routed database, for one mode and one corner, as
# sign-off times them: one corner's Liberty in the session, its scaled SPEF and the mode's SDC. Run from the
# project's root with ODB, LIBS, SPEF, MODE, CORNER and OUT.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc

# SLACK BY PIN
set cells [concat [all_registers -cells] [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]
set pins [get_pins -of_objects $cells -filter "direction == input"]
set out [open $::env(OUT) w]
set timed 0
foreach pin $pins {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "INF" && $setup eq "INF"} continue
  puts $out [format "%s\t%s\t%s" [get_full_name $pin] $hold $setup]
  incr timed
}
close $out

# DRIVERS NEAR THEIR CAPACITANCE LIMIT
# Sign-off's electrical check holds each output's load to its Liberty limit on this extraction. The fourth round sizes
# drivers with a margin on its own extraction, but the wires that later rounds route again can grow: in the first
# release 1.3 build two sg13g2_buf_1 drove 325.5 and 315.2 fF against 300 at the slow corner. Every pin loaded over
# 90% of its limit goes to a .load file beside OUT, for flow/eco_hold.tcl to size its driver up. The report lists pins
# by slack, worst first; a list whose last line is still over 90% may have been cut short, and stops the round.
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 3000 -digits 4
set text [sta::redirect_string_end]
set load_out [open [file rootname $::env(OUT)].load w]
set listed 0
set last_heavy 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit cap slack]} {
    continue
  }
  incr listed
  set last_heavy [expr {$cap > 0.9 * $limit}]
  if {$last_heavy} {
    puts $load_out [format "%s\t%s\t%s" $pin $limit $cap]
  }
}
close $load_out
if {$listed == 0} {
  error "no capacitance check was reported in mode $::env(MODE) at $::env(CORNER)"
}
if {$last_heavy} {
  error "the capacitance report of mode $::env(MODE) at $::env(CORNER) ends on a pin over 90% of its limit"
}

# SLOW EDGES
# The same check holds each input's transition to its Liberty limit, and a weak driver on a long net can pass its
# load limit and still miss there: in the first release 1.4 build a sg13g2_buf_1 gave a bank's A_ADDR[8] 0.607 ns
# against 0.595 at the slow corner. Every pin over 90% of its limit goes to a .slew file beside OUT.
sta::redirect_string_begin
report_check_types -max_slew -max_count 3000 -digits 4
set text [sta::redirect_string_end]
set slew_out [open [file rootname $::env(OUT)].slew w]
set listed 0
set last_slow 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
    continue
  }
  incr listed
  set last_slow [expr {$slew > 0.9 * $limit}]
  if {$last_slow} {
    puts $slew_out [format "%s\t%s\t%s" $pin $limit $slew]
  }
}
close $slew_out
if {$listed == 0} {
  error "no slew check was reported in mode $::env(MODE) at $::env(CORNER)"
}
if {$last_slow} {
  error "the slew report of mode $::env(MODE) at $::env(CORNER) ends on a pin over 90% of its limit"
}

# WORST PATHS
foreach kind {min max} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $kind path in mode $::env(MODE) at $::env(CORNER)"
  }
  set path [lindex $paths 0]
  puts [format "%s %s %s: %.3f ns at %s" $::env(MODE) $::env(CORNER) [expr {$kind eq "min" ? "hold" : "setup"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "$timed pins timed"
