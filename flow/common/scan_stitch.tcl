# Stitch the scan flops into SCAN_CHAINS chains by location, after global
# placement. The flops are cut into columns of equal count from west to
# east, and each column is walked south to north and back, so that a chain
# runs through neighbouring flops. Each chain starts at scan_in[k] and ends
# at scan_out[k]. The RTL ties scan_out low, and that tie cell goes.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count == 0} {
  error "scan stitch: no scan flops"
}
set length [expr {($count + $chains - 1) / $chains}]
# An over-long chain is stitched anyway and reported here, and the
# floorplan check fails on it.
if {$length > $limit} {
  utl::warn FLW 900 "scan stitch: $count flops need chains of $length, over $limit"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set column [lsort -integer -index 1 $column]

  # walk in bands of ten rows, alternating direction inside each band
  set band_height [expr {10 * 270}]
  set ordered {}
  foreach flop $column {
    lassign $flop x y inst
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # hand the last flop's output to scan_out[k]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIELO* [[$driver getMaster] getName]]
          && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
        break
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  puts "scan stitch: chain $chain holds [llength $ordered] flops"
}
