source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

# spare cells
# A cluster of spare gates stands beside the store's write enable, where the
# write-enable change after netlist freeze lands. Inputs are tied low and the
# cells are dont_touch, so that repair leaves them alone.
set block [ord::get_db_block]
set db [ord::get_db]
set write_enable [[$block findInst u_store.u_store_low.u_macro] findITerm we_in]
set driver [[$write_enable getNet] getFirstOutput]
if {$driver eq "NULL"} {
  error "spares: the store write enable has no driver"
}
lassign [[$driver getInst] getLocation] centre_x centre_y

set spare_masters {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
  XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_tie]
set tie_net [odb::dbNet_create $block spare_low]
[$tie findITerm L] connect $tie_net
$tie setLocation $centre_x $centre_y
$tie setPlacementStatus PLACED
$tie setDoNotTouch 1

set step 2000
set index 0
foreach master_name $spare_masters {
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master "spare_$index"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  set column [expr {$index % 6}]
  set row [expr {$index / 6}]
  $inst setLocation [expr {$centre_x + ($column - 3) * $step}] [expr {$centre_y + ($row - 2) * $step / 4}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr index
}
puts "spares: $index cells near [[$driver getInst] getName]"
