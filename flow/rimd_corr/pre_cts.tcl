# SRAM clock pins
# The tree builder would hang the ten SRAMs on a macro tree of their own,
# clocked apart from the registers that feed and read them. Their clock pins
# are taken off the clock net here and joined to the register tree after it
# is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  if {[[$pin getNet] getName] ne "clk"} {
    error "SRAM [$inst getName] is clocked by [[$pin getNet] getName], not clk"
  }
  $pin disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "sram clocks: [llength $::sram_clock_pins] pins taken off clk"

# clock gates
source $::env(PROJECT_DIR)/flow/common/clock_gates.tcl
