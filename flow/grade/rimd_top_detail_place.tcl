# setup repair at placement
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

# port buffers that the repair took out
# At the grade's period the repair removes some 800 buffers on failing
# paths, and once took the input buffer of a stream port with them, so the
# port met an AND gate. Every port needs a buffer, so such a port gets one.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^(smp_|seq_|ahb_|rst_n$|hresetn$)} [$bterm getName]]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    puts "port buffer: [$bterm getName]"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# clock plan for the tree step
source $::env(RIMD_ROOT)/flow/rimd_top/clock_plan.tcl
