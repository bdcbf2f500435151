# SRAM clock pins
# The tree builder would hang the symbol buffer and the report FIFO register
# file on a macro tree of their own, clocked apart from the registers that
# feed and read them. Their clock pins come off here and join the register
# tree of their clock after it is built. The partitions stay on, since the
# tree balances them by the insertion delay of their timing view.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master] && ![string match fakeregfile* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[$net getName] ni {clk hclk}} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 6} {
  error "sram clocks: [llength $::sram_clock_pins] clock pins found, six expected"
}
puts "sram clocks: [llength $::sram_clock_pins] pins taken off the clock nets"

# Trunks are estimated on the layers that they will be routed on.
set_routing_layers -clock M5-M7 -signal M2-M7

# clock gates
source $::env(RIMD_ROOT)/flow/common/clock_gates.tcl
