set block [ord::get_db_block]
set db [ord::get_db]

# scan chains and their port buffers
# The ports were buffered before the chains are stitched, and the stitch
# hands each scan_out to its chain's last flop, past the port's buffer. Each
# buffer is put back between the chain and its port, and a port that had
# none gets one at its pin, so that no flop drives a port directly.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match {scan_out*} [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set port_buffers [$bterm getName] [$driver getInst]
  }
}

source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

set created 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_out*} $name]} {
    continue
  }
  set chain_net [$bterm getNet]
  if {[dict exists $port_buffers $name]} {
    set buffer [dict get $port_buffers $name]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[$tie_net getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    set port_net [[$buffer findITerm Y] getNet]
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$created"]
    set port_net [odb::dbNet_create $block "scan_out_net_$created"]
    [$buffer findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - 2000}]
    $buffer setPlacementStatus PLACED
    incr created
  }
  [$buffer findITerm A] connect $chain_net
  $bterm disconnect
  $bterm connect $port_net

  # A tie net that still bears the port's name (scan_out[0] also ties a lane
  # register low) would stand for the port in the written netlist and fight
  # its buffer, so it is renamed.
  set stale [$block findNet $name]
  if {$stale ne "NULL" && $stale ne $port_net} {
    regexp {\[([0-9]+)\]} $name -> bit
    $stale rename "scan_out_tie_$bit"
  }
}
puts "scan ports: [dict size $port_buffers] port buffers put back, $created added"

# spare cells
# A cluster of spare gates stands beside the store's write enable, where the
# write-enable change after netlist freeze lands. Inputs are tied low and the
# cells are dont_touch, so that repair leaves them alone.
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
