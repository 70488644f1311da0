# qrx_dsp port budgets through the hand-off views at one corner
set corner $::env(CORNER)
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set report $::env(OUT_REPORT)

# The kit's Liberty has timing groups on output pins that OpenSTA skips.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# port groups: ports, clock, direction, outside delay in ps, as the func SDC gives them
set groups {
  adc     {adc_xi* adc_xq* adc_yi* adc_yq* adc_valid}                 clk  in  400
  pi_code {pi_code*}                                                  clk  out 450
  sym     {sym_*}                                                     clk  out 550
  apb_in  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}    pclk in  5000
  apb_out {apb_prdata* apb_pready apb_pslverr}                        pclk out 5000
  scan_in_clk   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}        clk  in  500
  scan_out_clk  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} clk  out 500
  scan_in_pclk  {scan_in[7]}                                          pclk in  5000
  scan_out_pclk {scan_out[7]}                                         pclk out 5000
}
set periods [list clk $::env(CLK_PERIOD_PS) pclk 10000]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# worst slack of the paths from or to each port, and the ports that have none
proc port_slack {ports direction min_max} {
  set worst 1e30
  set missing {}
  foreach port [get_ports $ports] {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $port -path_delay $min_max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $min_max -group_path_count 1]
    }
    if {![llength $paths]} {
      lappend missing [get_full_name $port]
      continue
    }
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return [list $worst $missing]
}

proc write_lines {report lines} {
  set file [open $report a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# earlier sessions' lines of this corner: {view key} -> rest of the line
proc earlier {report corner} {
  set found {}
  if {![file exists $report]} {
    return $found
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq $corner} {
      dict set found [lindex $line 1] [lindex $line 2] [lrange $line 3 end]
    }
  }
  close $file
  return $found
}

# VIEW is model (the corner's timing model as the one instance of a chip), netlist (the netlist
# and its parasitics under the project's func constraints, as signed off) or bare (the same
# without derates and driving cells, as the models are written).
set lines {}
if {$view eq "model"} {
  read_liberty $views/$::env(DESIGN)_$corner.lib

  # A chip of one instance, with the netlist's ports.
  set netlist [open $views/$::env(DESIGN).v]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names]} {
      break
    }
  }
  close $netlist
  set chip [file join [file dirname $report] views_chip.v]
  set file [open $chip w]
  puts $file "module chip ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $::env(DESIGN) u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $chip
  link_design chip

  # Clocks at the block's pins. The outside registers see the block's clock as the same
  # constraints gave it on the netlist: the early and late arrival at the reference register.
  set measured [earlier $report $corner]
  if {![dict exists $measured bare reference]} {
    error "no reference arrival of the bare netlist at $corner in $report"
  }
  set reference [dict get $measured bare reference]
  foreach {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    create_clock -name ${clock}_outside -period $period
    set_clock_uncertainty -setup 30 [get_clocks "$clock ${clock}_outside"]
    set_clock_uncertainty -hold 8 [get_clocks "$clock ${clock}_outside"]
  }
  # The model gives the block's clock insertion as the clock pins' tree paths, which only a
  # propagated clock adds to its arcs.
  set_propagated_clock [get_clocks {clk pclk}]
  # The block's own crossings are inside the model, so the two domains are unrelated here.
  set_clock_groups -asynchronous -group {clk clk_outside} -group {pclk pclk_outside}
  set_case_analysis 0 [get_ports scan_en]
  foreach {group ports clock direction delay} $groups {
    lassign [dict get $reference $clock] early late
    if {$direction eq "in"} {
      set_input_delay -clock ${clock}_outside -max [expr {$late + $delay}] [get_ports $ports]
      set_input_delay -clock ${clock}_outside -min $early [get_ports $ports]
    } else {
      set_output_delay -clock ${clock}_outside -max [expr {$delay - $late}] [get_ports $ports]
      set_output_delay -clock ${clock}_outside -min [expr {-$early}] [get_ports $ports]
    }
  }
  set_load 5 [all_outputs]
} else {
  define_corners $corner
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $views/$::env(DESIGN).v
  link_design $::env(DESIGN)

  set spef $views/$::env(DESIGN)_$corner.spef
  read_spef $spef
  set ::clock_tree_built 1
  if {$view eq "netlist"} {
    source $::env(SDC_FUNC)
  } else {
    source $::env(MODEL_SDC)
    unset_timing_derate
  }
  set_propagated_clock [all_clocks]
  # The SDC's arrivals keep each net's reduced model, so the parasitics are read once more.
  read_spef $spef
  report_parasitic_annotation

  # clock arrival at the registers, and at the registers on each group's paths
  set means {}
  set arrivals {}
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins mean
    dict set means $clock [format %.1f [ps [dict get $mean $corner]]]
    set low 1e30
    set high -1e30
    dict for {pin by_corner} $pins {
      set time [ps [dict get $by_corner $corner]]
      dict set arrivals [get_full_name [$pin instance]] $time
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    lappend lines [format "%s %s registers_%s %d %.1f %.1f" $corner $view $clock [dict size $pins] $low $high]
  }
  lappend lines "$corner $view mean $means"

  # the register that the SDC measures the port budgets from
  set reference {}
  foreach clock {clk pclk} {
    set pin [lindex [array get ::clock_arrival::chosen $clock,*] 1]
    dict set reference $clock [list [format %.1f [get_property $pin arrival_min_rise]] \
                                    [format %.1f [get_property $pin arrival_max_rise]]]
  }
  lappend lines "$corner $view reference $reference"
  foreach {group ports clock direction delay} $groups {
    set registers {}
    foreach port [get_ports $ports] {
      if {$direction eq "in"} {
        set found [get_fanout -from $port -flat -endpoints_only -only_cells]
      } else {
        set found [get_fanin -to $port -flat -startpoints_only -only_cells]
      }
      foreach inst $found {
        set name [get_full_name $inst]
        if {[dict exists $arrivals $name]} {
          dict set registers $name [dict get $arrivals $name]
        }
      }
    }
    set times [dict values $registers]
    lappend lines [format "%s %s port_registers_%s %d %.1f %.1f" $corner $view $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# slack of each group in ps, setup and hold
# A port with neither check is one that no register reads. Every view must find the same ones.
set failed 0
set unread {}
foreach {group ports clock direction delay} $groups {
  lassign [port_slack $ports $direction max] setup no_setup
  lassign [port_slack $ports $direction min] hold no_hold
  lappend lines [format "%s %s slack_%s %.1f %.1f" $corner $view $group $setup $hold]
  foreach port $no_setup {
    if {$port in $no_hold} {
      lappend unread $port
    } else {
      lappend lines "$corner $view FAIL $port has a hold check and no setup check"
      incr failed
    }
  }
  foreach port $no_hold {
    if {$port ni $no_setup} {
      lappend lines "$corner $view FAIL $port has a setup check and no hold check"
      incr failed
    }
  }
  if {$setup < 0 || $hold < 0} {
    lappend lines "$corner $view FAIL $group over its budget"
    incr failed
  }
}
lappend lines "$corner $view unread [lsort $unread]"

# The model must time each group as the netlist does under the same constraints. Its
# clock-to-output arcs are the late arrivals only, so hold at an output may read better
# there, and that difference is reported, not held to the tolerance.
if {$view eq "model"} {
  set tolerance_ps 1.0
  set measured [earlier $report $corner]
  if {![dict exists $measured bare unread] || [dict get $measured bare unread] ne [lsort $unread]} {
    lappend lines "$corner model FAIL the model and the netlist leave different ports unread"
    incr failed
  }
  foreach {group ports clock direction delay} $groups {
    if {![dict exists $measured bare slack_$group]} {
      lappend lines "$corner model FAIL $group: no bare netlist figure to compare with"
      incr failed
      continue
    }
    lassign [dict get $measured bare slack_$group] bare_setup bare_hold
    lassign [lrange [lsearch -inline -index 2 $lines slack_$group] 3 4] setup hold
    set setup_off [expr {$setup - $bare_setup}]
    set hold_off [expr {$hold - $bare_hold}]
    lappend lines [format "%s model from_bare_%s %.1f %.1f" $corner $group $setup_off $hold_off]
    if {abs($setup_off) > $tolerance_ps || ($direction eq "in" && abs($hold_off) > $tolerance_ps)
        || ($direction eq "out" && $hold_off < -$tolerance_ps)} {
      lappend lines [format "%s model FAIL %s: %.1f and %.1f ps from the netlist" $corner $group $setup_off $hold_off]
      incr failed
    }
  }
}

write_lines $report $lines
if {$failed} {
  error "$failed port budget checks failed at $corner on the $view view"
}
