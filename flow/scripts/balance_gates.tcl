# Gated branches against the register tree
# The tree builder delays the ungated register tree (delaybuf_* at its root) to match its
# slowest gated branch, and leaves the faster gated branches early. In run 12 the equalizer's
# clk_odd registers were clocked 104 ps at SS before the Booth registers that feed them, which
# took that much from the worst setup path, and the symbol buffer's write data registers were
# early against the SRAM's clock, so its 50 ps hold check needed more buffers than hold repair
# gave. Each gated branch whose registers arrive early against the ungated registers, on average
# at SS, gets clock buffers in front of its gate, one for each buffer delay that it is early.

# The clock gate that a clock pin sits behind, or "" for the ungated tree.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return ""
}

# mean SS latency of the clk registers behind each gate, "" for the ungated ones
proc branch_latencies {block} {
  set sums {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    error "no clk register has a propagated latency"
  }
  dict for {pin corners} [dict get $latencies clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_of $iterm]
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend sums $key [dict get $corners ss]
  }

  # An SRAM behind a gate of its own counts as that gate's branch. Left early, it would launch
  # its read data too soon for the hold check at the read register.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set gate [gate_of $iterm]
    if {$gate eq ""} continue
    set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrival clk ss]} {
      error "no SS clk latency at [$inst getName]/clk"
    }
    dict lappend sums [$gate getName] [dict get $arrival clk ss]
  }
  return [dict map {key values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12} }]
}

proc balance_gates {block buffer step tolerance} {
  set means [branch_latencies $block]
  if {![dict exists $means ""]} {
    error "no ungated clk register found"
  }
  set target [dict get $means ""]
  puts [format "ungated clk registers: mean latency %.1f ps at SS" $target]
  set inserted 0
  dict for {name mean} $means {
    if {$name eq ""} continue
    set early [expr {$target - $mean}]
    set count [expr {int(floor(($early - $tolerance) / $step)) + 1}]
    if {$early <= $tolerance} {
      puts [format "%-50s %7.1f ps, %+6.1f ps against the ungated mean" $name $mean [expr {-$early}]]
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer -load_pins [list [sta::find_pin "$name/CLK"]] \
        -buffer_name gate_delay_${inserted} -net_name gate_delay_net_${inserted}
      incr inserted
    }
    puts [format "%-50s %7.1f ps, %+6.1f ps against the ungated mean, %d buffers" $name $mean [expr {-$early}] $count]
  }
  puts "gated branches delayed with $inserted clock buffers"
}
