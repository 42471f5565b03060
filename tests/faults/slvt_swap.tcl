# Deliberate test bug: every other LVT and RVT logic cell swapped to its SLVT twin, which takes the SLVT share
# far over the limit. scripts/vt_share.tcl must fail on the result.

read_db $::env(IN_DB)
set db [ord::get_db]
set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} continue
  if {[incr turn] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUT_DB)
