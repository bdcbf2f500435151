# SRAM clock taps
# An SRAM needs 50 ps of hold on every input, and its inputs come straight
# from registers. Clocked with those registers, each input took four to six
# hold buffers at FF. Each SRAM clock pin therefore gets a buffer of its own
# on the net of the register tree, up from the nearest register leaf, whose
# arrival at FF lies about sram_clock_lead ahead of the earliest register
# that launches into the SRAM. The address, data and enable paths have
# several hundred picoseconds of setup slack to give.

# late rising clock arrival at a pin
proc sram_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {r (-?[0-9.]+|---):(-?[0-9.]+)} $text -> early late]} {
    error "sram clocks: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# clock port that a register's clock comes from
proc sram_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return ""
}

# earliest clock arrival among the registers that launch into an SRAM, found
# back through buffers and inverters
proc sram_launch_arrival {inst clock corner} {
  set earliest ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[string match SDFH* $master]} {
        set clock_net [[$source findITerm CLK] getNet]
        if {[sram_clock_root $clock_net] eq $clock} {
          set arrival [sram_clock_arrival [get_pins "[get_full_name [get_cells [$source getName]]]/CLK"] $corner]
          if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
          }
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return $earliest
}

# nets from a leaf up to the clock port, with the arrival at each driver
proc sram_clock_ancestors {leaf corner} {
  set chain {}
  set net $leaf
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$driver getMTerm] getName]"]
    lappend chain [list $net [sram_clock_arrival $pin $corner]]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    lappend chain [list $net 0.0]
  }
  return $chain
}

# Taps the SRAM pin on the lowest net of the leaf's ancestry whose arrival,
# with the new buffer's delay, leads the launching registers by the lead.
proc sram_clock_tap {block pin leaf clock buffer_master name lead} {
  set corner fast
  set inst [$pin getInst]
  set launch [sram_launch_arrival $inst $clock $corner]
  set chain [sram_clock_ancestors $leaf $corner]
  set buffer_delay 12.0
  set chosen [lindex $chain end]
  if {$launch ne ""} {
    foreach entry $chain {
      if {[lindex $entry 1] + $buffer_delay <= $launch - $lead} {
        set chosen $entry
        break
      }
    }
  }
  lassign $chosen feed feed_arrival

  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  lassign [$pin getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clocks: %s/%s on %s (%.1f ps at FF), launching registers at %s ps" \
    [$inst getName] [[$pin getMTerm] getName] [$feed getName] $feed_arrival \
    [expr {$launch eq "" ? "none" : [format %.1f $launch]}]]
  return $buffer
}
