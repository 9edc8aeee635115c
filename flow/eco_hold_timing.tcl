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
