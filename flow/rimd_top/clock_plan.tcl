# partition clock latency
# Each partition builds its tree to a fixed insertion delay, which its timing
# view states as max_clock_tree_path on clk. The top's tree takes that delay
# as the sink's own and drives the partition clk pin early by it, so that the
# partition registers and the channel registers see the same arrival.
proc partition_latency {} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {![string match *rimd_corr*.lib $lib]} {
      continue
    }
    set source [open $lib]
    set text [read $source]
    close $source
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.]+)"} $text -> latency]} {
      error "clock plan: $lib states no max_clock_tree_path on clk"
    }
    return [list $lib $latency]
  }
  error "clock plan: no rimd_corr view among ADDITIONAL_LIBS"
}

lassign [partition_latency] view latency
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rimd_corr"} {
    lappend partitions [$inst getName]
  }
}
puts "clock plan: [llength $partitions] partition clk pins driven $latency ps ahead of the channel registers, from [file tail $view]"
