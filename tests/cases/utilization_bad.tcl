read_db $::env(IN)

# Every single-drive buffer is sized up to a 16x buffer, as an unbounded repair could leave it.
set big [[ord::get_db] findMaster sg13g2_buf_16]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
    $inst swapMaster $big
    incr count
  }
}
if {$count == 0} {
  error "no sg13g2_buf_1 in $::env(IN) to size up"
}
puts "$count buffers sized up"

write_db $::env(OUT)
