# qrx_dsp clock slew, insertion delay and port register arrivals at one corner
source $::env(FLOW_SCRIPTS)/corners.tcl
if {[info exists ::env(IN_SPEF)]} {
  read_spef $::env(IN_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set corner [lindex $::corners 0]
set limit $::env(CLOCK_SLEW_LIMIT_PS)
set lines {}

# slew at the clock pins of registers, clock gates and SRAMs
set worst 0.0
set worst_pin ""
set over 0
# Spare flops have their clocks tied low, so they are left out.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match "$::env(SPARE_PREFIX)*" [get_full_name [$pin instance]]]} {
    lappend sinks $pin
  }
}
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
  lappend sinks [get_pins -of $inst -filter "name == CLK"]
}
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} { incr over }
}
lappend lines [format "clock_pins %d" [llength $sinks]]
lappend lines [format "clock_pin_slew_max_ps %.1f at %s" $worst $worst_pin]
lappend lines [format "clock_pins_over_%s_ps %d" $limit $over]

# insertion delay and the registers on port paths against the mean arrival
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {[dict get $means $corner] * 1e12}]
  set low 1e9
  set high -1e9
  dict for {pin corners} $pins {
    set time [expr {[dict get $corners $corner] * 1e12}]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  lappend lines [format "%s registers %d latency_ps min %.1f mean %.1f max %.1f" $clock [dict size $pins] $low $mean $high]

  set port_registers {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk pclk rst_n presetn scan_en}} continue
    foreach inst [get_fanout -from $port -flat -endpoints_only -only_cells] {
      dict set port_registers [get_full_name $inst] 1
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach inst [get_fanin -to $port -flat -startpoints_only -only_cells] {
      dict set port_registers [get_full_name $inst] 1
    }
  }
  set offset 0.0
  set offset_pin ""
  set counted 0
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $name]} continue
    incr counted
    set off [expr {abs([dict get $corners $corner] * 1e12 - $mean)}]
    if {$off > $offset} {
      set offset $off
      set offset_pin [get_full_name $pin]
    }
  }
  lappend lines [format "%s port_registers %d farthest_from_mean_ps %.1f at %s" $clock $counted $offset $offset_pin]
}

set file [open $::env(OUT_REPORT) w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
report_clock_skew

# The slew limit holds at the typical corner.
if {$over > 0 && $corner eq "tt"} {
  error "$over clock pins are over the $limit ps slew limit at $corner"
}
