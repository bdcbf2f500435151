# input registers clocked early
# The inputs' minimum delay counts from the register nearest the mean clock
# arrival, and the registers that capture them hang on leaves of their own
# that arrived up to 25 ps after it at FF. Each leaf whose registers mostly
# capture inputs moves one level up the tree, which brings it about one
# buffer earlier and spares their hold cells.
proc input_registers {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set pending [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
      set next {}
      foreach net $pending {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] 1
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set pending $next
    }
  }
  return [dict keys $registers]
}

proc early_input_leaves {patterns share} {
  set block [ord::get_db_block]
  set registers [input_registers $patterns]
  if {![llength $registers]} {
    error "port clocks: no register captures $patterns"
  }
  set counts {}
  foreach name $registers {
    dict incr counts [[[$block findInst $name] findITerm CLK] getNet]
  }
  set moved 0
  dict for {leaf count} $counts {
    set sinks [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$count < $share * $sinks} {
      continue
    }
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set grand_driver [$parent getFirstOutput]
    if {$grand_driver eq "NULL" || ![string match BUF* [[[$grand_driver getInst] getMaster] getName]]} {
      continue
    }
    set feed [[[$grand_driver getInst] findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $feed
    incr moved
  }
  puts "port clocks: [llength $registers] input registers on [dict size $counts] leaves, $moved leaves moved up"
}
