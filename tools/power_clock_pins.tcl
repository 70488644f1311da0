# Clock-pin power of each register: the sign-off power session of a run, repeated with every
# register input and output but the clock held still, so that a register's internal power is
# what its clock pin alone costs. Run from a sign-off folder's power/ with the sign-off's own
# inputs: openroad -exit tools/power_clock_pins.tcl, OUT names the table.
namespace eval ::so {}
set session [open power.tcl]
foreach line [split [read $session] \n] {
  if {[string match "set ::so::*" $line]} { eval $line }
}
close $session
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} { puts "Error: power.tcl sets no ::so::$name"; exit 1 }
}

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source ports.sdc
source $::so::annotate

# registers
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {![string match {DFF*} $cell] && ![string match {SDF*} $cell]} continue
  lappend registers $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set duty 0.5
    if {[info exists ::so::activity($name)]} { set duty [lindex $::so::activity($name) 1] }
    sta::set_power_pin_activity $pin 0 $duty
  }
}
if {[llength $registers] == 0} { puts "Error: no register found"; exit 1 }

set table [open $::env(OUT) w]
puts $table "instance\tcell\tclock_pin_w"
foreach inst $registers {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [lindex $power 0]] \t]
}
close $table
puts "REGISTERS [llength $registers]"
