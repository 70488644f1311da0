# qrx_dsp clock tree, timing repair at SS and FF, and legal placement
source $::env(FLOW_SCRIPTS)/corners.tcl
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/timing_4_cts.txt
file delete $report

# SRAM clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own, which clocks the SRAMs well
# ahead of the registers at their pins. They are taken off here and hung on a register leaf
# of the finished tree below.
set clock_net [$block findNet clk]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# tree
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM clock pins onto the nearest ungated register leaf
# A leaf counts when its driver is a tree buffer and every stage up to the clk port is a
# buffer or an inverter, so that no SRAM is clocked through a clock gate.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}

# A net is inner when it also feeds a tree buffer or inverter, other than a dummy load.
proc inner {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return 1 }
    }
  }
  return 0
}

set leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]] || [inner $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [ungated $net]} {
      dict set leaves [$net getName] [list $net [[$iterm getInst] getLocation]]
    }
  }
}
set sram_leaves {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clk leaf found for [[$iterm getInst] getName]"
  }
  $iterm connect $best

  # An SRAM clock pin loads a leaf like several registers, so each leaf takes one SRAM at
  # most, and its driver is raised to the tree's largest buffer to keep the clock-pin slew
  # under 60 ps at TT.
  dict unset leaves [$best getName]
  dict set sram_leaves [$best getName] 1
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
      set largest [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
      if {[[$leaf_buffer getMaster] getName] ne [$largest getName]} {
        $leaf_buffer swapMaster $largest
      }
    }
  }
  puts [format "%s clk on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Registers on inner tree nets
# The tree builder can leave a register on a net that also drives leaf buffers, far from its
# driver (run 12, and eq_strobe of the ADC capture in revision 2.0's first tree, 156 ps of slew
# at TT). Each such register moves to the nearest leaf of its own tree, gated or not.
proc tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return "clk" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
    if {$net eq "NULL"} { return "" }
  }
}

set tree_leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [inner $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      dict set tree_leaves [tree_root $net] [$net getName] [list $net [[$iterm getInst] getLocation]]
    }
  }
}
# the leaves that took an SRAM stay as they are
dict for {name leaf} $sram_leaves {
  dict for {root nets} $tree_leaves {
    if {[dict exists $nets $name]} { dict unset tree_leaves $root $name }
  }
}

set moved 0
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![inner $net]} continue
  set name [[$iterm getInst] getName]
  set root [tree_root $net]
  if {$root eq "" || ![dict exists $tree_leaves $root]} {
    puts "$name stays on [$net getName]: no leaf of its tree"
    continue
  }
  set location [[$iterm getInst] getLocation]
  set best ""
  set best_distance 1e18
  dict for {leaf_name leaf} [dict get $tree_leaves $root] {
    lassign $leaf leaf_net leaf_location
    set distance [expr {abs([lindex $leaf_location 0] - [lindex $location 0]) + \
      abs([lindex $leaf_location 1] - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  puts [format "%s moved from %s to %s, driver %.1f um away" $name [$net getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "registers moved from inner tree nets: $moved"

# Gated SRAM clock pins
# The tree builder skips a gated net with a single sink, so each pilot history SRAM's clock gate
# would drive the macro's clock pin alone, at about 180 ps of slew at TT. Each such pin gets a
# buffer of the tree's largest size beside it.
set gated_srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [list [sta::find_pin "[$inst getName]/clk"]] \
    -buffer_name sram_clock_$gated_srams -net_name sram_clock_net_$gated_srams
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set buffer [$candidate getInst] }
  }
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "no buffer in front of [$inst getName]/clk"
  }
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  incr gated_srams
}
puts "gated SRAM clock pins buffered: $gated_srams"

# gated branches delayed to the register tree
estimate_parasitics -placement
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/balance_gates.tcl
balance_gates $block $::env(CTS_ROOT_BUFFER) $::env(GATE_DELAY_STEP_PS) $::env(GATE_SKEW_TOLERANCE_PS)

# port budgets against the built tree
# The SDC is read again once the tree exists, so that its port delays count from the mean
# clock arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# scan_en is left free, so that the shift paths between chained flops get hold repair too.
unset_case_analysis [get_ports scan_en]

report_clock_skew
report_corners tree $report

# setup and hold repair at SS and FF
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
source $::env(FLOW_SCRIPTS)/hold_pad.tcl
pad_hold_endpoints $::env(HOLD_MARGIN_PS) $::env(HOLD_PAD_BUFFER) hold_pad_cts $::env(HOLD_PAD_SETUP_FLOOR_PS) 1

detailed_placement
source $::env(FLOW_SCRIPTS)/mirror.tcl
mirror_cells $block
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts_repaired $report
report_clock_skew
report_design_area

write_db $::env(OUT_ODB)
