# A mode's constraints on the placed design: no endpoint, clock or loop left unchecked.
# Names that match nothing are STA warnings, which the makefile finds in this log.
source $::env(FLOW_SCRIPTS)/load.tcl
read_sdc $::env(CHECK_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave
# every gated register unclocked here (sign-off times them). Ports named in
# CHECK_RELEASE lose their constant for this check and are timed as static inputs.
if {[info exists ::env(CHECK_RELEASE)]} {
  foreach name $::env(CHECK_RELEASE) {
    unset_case_analysis [get_ports $name]
    set_input_delay -clock clk 0 [get_ports $name]
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]

# Spare flops have their clocks tied low on purpose, so they alone may be unclocked.
sta::redirect_string_begin
check_setup -verbose -no_clock
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  if {![regexp {There are (\d+) unclocked register/latch pins} $report -> count]} {
    error "check_setup -no_clock printed a report that this script cannot read:\n$report"
  }
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^\s+(\S+)$} $report] {
    lappend pins $pin
  }
  set others [lsearch -all -inline -not $pins "$::env(SPARE_PREFIX)*"]
  if {[llength $pins] != $count} {
    error "check_setup -no_clock counts $count unclocked pins and lists [llength $pins]"
  }
  puts "[expr {$count - [llength $others]}] spare flop clock pins are unclocked, as they should be"
  if {[llength $others]} {
    append problems "\n[llength $others] unclocked register/latch pins:\n  [join $others "\n  "]"
  }
}
set problems [string trim $problems]
if {$problems ne ""} {
  puts $problems
  error "$::env(CHECK_SDC) leaves timing unchecked"
}

# Only the asynchronous inputs go without an input delay.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set lines [split [sta::redirect_string_end] "\n"]
foreach line $lines {
  if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $::env(ASYNC_INPUTS)} {
    error "$::env(CHECK_SDC) gives $port no input delay"
  }
}
puts "check_setup is clean with $::env(CHECK_SDC)"
