# supply pins in pieces
# The M5 straps stay whole, but each strap's pin shape is cut into pieces of
# 5.4 um, the pitch of the top's M6 straps. An abstract of the partition then
# draws its current along each strap, as the cells under it do, and not at the
# middle of a strap 210 um long.
set block [ord::get_db_block]
set piece [ord::microns_to_dbu 5.4]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }

    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach shape $shapes {
      lassign $shape layer x_low y_low x_high y_high
      for {set y $y_low} {$y < $y_high} {set y [expr {$y + $piece}]} {
        set y_top [expr {min($y + $piece, $y_high)}]
        odb::dbBox_create $bpin $layer $x_low $y $x_high $y_top
        incr count
      }
    }
    $bpin setPlacementStatus FIRM
    puts "supply pins of $net_name: [llength $shapes] straps in $count pieces"
  }
}
