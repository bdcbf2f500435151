# clock gates sized up
# The RTL's gates are the smallest cell. Behind one, the tree builder adds
# three to seven levels of its own before the registers; the strongest gate
# drives its subtree's first level directly.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "clock gates: no cell $::env(CLOCK_GATE_CELL)"
}
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
if {!$resized} {
  error "clock gates: none found"
}
puts "clock gates: $resized sized to $::env(CLOCK_GATE_CELL)"
