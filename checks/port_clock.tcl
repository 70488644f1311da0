# Clock latency of the registers at the west and east ports, at SS and FF after the tree
foreach name {IN_ODB OUT_REPORT SS_LIBS FF_LIBS MACRO_LIBS PLATFORM_DIR SDC_FUNC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(IN_ODB)]} {
  error "$::env(IN_ODB) not found"
}
set_thread_count 4

read_db $::env(IN_ODB)

# A clock port that reaches register clock pins by itself has no tree behind it.
set block [ord::get_db_block]
foreach clock_port {clk pclk} {
  set direct 0
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    error "$::env(IN_ODB) has no clock tree: $direct register clock pins hang on the $clock_port port"
  }
}

# The kit's Liberty has timing groups on output pins that OpenSTA skips.
suppress_message STA 1212
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics, read again after the SDC so that its reference arrivals see them too
proc load_parasitics {} {
  if {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner $::env(IN_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
load_parasitics

# registers that capture from adc_* or launch to pi_code and sym_*
set port_registers {}
foreach port [get_ports adc_*] {
  foreach inst [get_fanout -from $port -flat -endpoints_only -only_cells] {
    dict lappend port_registers [get_full_name $inst] [get_full_name $port]
  }
}
foreach port [get_ports {pi_code* sym_*}] {
  foreach inst [get_fanin -to $port -flat -startpoints_only -only_cells] {
    dict lappend port_registers [get_full_name $inst] [get_full_name $port]
  }
}

# Latency of each register's active edge, midway between early and late, as the port
# budgets count it.
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} {
  error "clk reaches no register through a propagated tree"
}
set latency {}
dict for {pin by_corner} $pins {
  set inst [get_full_name [$pin instance]]
  if {[dict exists $port_registers $inst]} {
    dict set latency $inst $by_corner
  }
}
set other {}
dict for {inst ports} $port_registers {
  if {![dict exists $latency $inst]} {
    lappend other $inst
  }
}
if {![dict size $latency]} {
  error "no register on the adc_, pi_code or sym_ ports has a clk latency"
}

set lines {}
lappend lines [format "parasitics %s" [expr {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne "" ? $::env(IN_SPEF) : "estimated from placement"}]]
lappend lines [format "port_registers %d of %d clk registers" [dict size $latency] [dict size $pins]]
lappend lines [format "other_port_endpoints %d %s" [llength $other] [join [lrange $other 0 9] " "]]
foreach corner $corners {
  set times {}
  dict for {inst by_corner} $latency {
    lappend times [expr {[dict get $by_corner $corner] * 1e12}]
  }
  set all_mean [expr {[dict get $means $corner] * 1e12}]
  set port_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set farthest [expr {max($high - $all_mean, $all_mean - $low)}]
  lappend lines [format "%s clk_mean_ps %.1f port_mean_ps %.1f port_min_ps %.1f port_max_ps %.1f spread_ps %.1f farthest_from_clk_mean_ps %.1f" \
    $corner $all_mean $port_mean $low $high [expr {$high - $low}] $farthest]
}
lappend lines "register ss_ps ff_ps ports"
foreach inst [lsort [dict keys $latency]] {
  set ports [lsort -unique [regsub -all {\[\d+\]} [dict get $port_registers $inst] ""]]
  lappend lines [format "%s %.1f %.1f %s" $inst \
    [expr {[dict get $latency $inst ss] * 1e12}] [expr {[dict get $latency $inst ff] * 1e12}] [join $ports ,]]
}

# Mean clk arrival against a reference layout's, for a grade whose chip counts the port budgets
# from the same point. CLK_MEAN_REFERENCE lists corner and picoseconds.
set shifted {}
if {[info exists ::env(CLK_MEAN_REFERENCE)]} {
  foreach {corner reference} $::env(CLK_MEAN_REFERENCE) {
    set shift [expr {[dict get $means $corner] * 1e12 - $reference}]
    lappend lines [format "%s clk_mean_shift_ps %.1f from %.1f, tolerance %.1f" $corner $shift $reference $::env(CLK_MEAN_TOLERANCE_PS)]
    if {abs($shift) > $::env(CLK_MEAN_TOLERANCE_PS)} {
      lappend shifted $corner
    }
  }
}

set file [open $::env(OUT_REPORT) w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
if {[llength $shifted]} {
  error "the mean clk arrival moved beyond the tolerance at $shifted"
}
