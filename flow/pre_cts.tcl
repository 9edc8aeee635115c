# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocked them ahead of their pin registers. The SRAM clock
# pins are taken off their gate's net here and joined to a leaf of the register tree by flow/post_cts.tcl, so that
# a macro and its pin registers see the same insertion delay.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] == 0} {
  error "no SRAM clock pins found"
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the tree"
