read_db $::env(IN)

# Every clock gate is bypassed: its loads move from the gated clock to the gate's own clock input.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach load [$gated getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $clock
    }
  }
  incr count
}
if {$count == 0} {
  error "no clock gate in $::env(IN) to bypass"
}
puts "$count clock gates bypassed"

write_db $::env(OUT)
