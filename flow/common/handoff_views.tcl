# Exit 0 when the abstract and every timing view of the level read and name
# the same signal pins, 1 when they differ, 2 when a file cannot be read.
proc fail {code message} {
  puts "handoff views: $message"
  exit $code
}

set design $::env(HANDOFF_TOP)
set lef $::env(HANDOFF_LEF)
foreach file [list $::env(HANDOFF_TECH_LEF) $lef {*}$::env(HANDOFF_LIBERTY)] {
  if {![file readable $file]} {
    fail 2 "missing input $file"
  }
}

# abstract
if {[catch {
  read_lef $::env(HANDOFF_TECH_LEF)
  read_lef $lef
} message]} {
  fail 2 "cannot read $lef: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail 1 "$lef holds no macro $design"
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend pins [$mterm getName]
  }
}
set pins [lsort $pins]
puts [format "handoff views: %s %.2f x %.2f um, %d signal pins, supplies %s" $lef \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $pins] $supplies]
if {![llength $pins] || [lsort $supplies] ne {VDD VSS}} {
  fail 1 "$lef: no signal pins, or supplies other than VDD and VSS"
}

# timing views
foreach lib $::env(HANDOFF_LIBERTY) {
  set name [file rootname [file tail $lib]]
  if {[catch {read_liberty $lib} message]} {
    fail 2 "cannot read $lib: $message"
  }
  set cell [get_lib_cells -quiet $name/$design]
  if {![llength $cell]} {
    fail 1 "$lib holds no cell $design"
  }
  set lib_pins [lsort [lmap pin [get_lib_pins $name/$design/*] {get_name $pin}]]
  if {$lib_pins ne $pins} {
    set missing [lmap pin $pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set extra [lmap pin $lib_pins {expr {$pin in $pins ? [continue] : $pin}}]
    fail 1 "$lib: pins not in the abstract [lrange $extra 0 9], abstract pins missing [lrange $missing 0 9]"
  }
  puts "handoff views: $lib, cell $design with the abstract's [llength $lib_pins] signal pins"
}
exit 0
