# Worst setup paths at SS and hold paths at FF whose launch and capture clock pins sit behind
# different clock gates, and the paths into and out of the SRAM macros, on a routed layout
# IN_SPEF names the SS parasitics, and the FF file lies beside it.
source $::env(FLOW_SCRIPTS)/corners.tcl
proc read_parasitics {} {
  foreach corner $::corners {
    set spef [string map [list _ss.spef _${corner}.spef] $::env(IN_SPEF)]
    if {![file exists $spef]} { puts "Error: no parasitics $spef"; exit 1 }
    read_spef -corner $corner $spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
# The SDC's arrivals keep each net's reduced model, so the parasitics are read once more.
read_parasitics
source $::env(FLOW_SCRIPTS)/balance_gates.tcl

# clock pin of the instance at a path's end, and its gate ("tree" for the ungated tree)
proc clock_pin {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact {CLK clk} [[$iterm getMTerm] getName]] >= 0} {
      return $iterm
    }
  }
  return ""
}

proc gate_name {iterm} {
  set gate [gate_of $iterm]
  return [expr {$gate eq "" ? "tree" : [$gate getName]}]
}

set limit $::env(PATH_LIMIT)
set out [open $::env(OUT_REPORT) w]
foreach {check scene} {max ss min ff} {
  set paths [find_timing_paths -path_delay $check -scenes $scene -group_path_count 20000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { puts "Error: no $check path at $scene"; exit 1 }
  set crossing 0
  set macro_rows {}
  puts $out "# $check paths at $scene across gates: slack_ps start start_gate end end_gate"
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} continue
    set launch [clock_pin $start]
    set capture [clock_pin $end]
    if {$launch eq "" || $capture eq ""} continue
    set slack [format %.1f [get_property $path slack]]
    set row [join [list $slack [get_full_name $start] [gate_name $launch] [get_full_name $end] [gate_name $capture]] \t]
    if {[[[$launch getInst] getMaster] isBlock] || [[[$capture getInst] getMaster] isBlock]} {
      if {[llength $macro_rows] < $limit} { lappend macro_rows $row }
    }
    if {[gate_name $launch] ne [gate_name $capture]} {
      incr crossing
      if {$crossing <= $limit} { puts $out $row }
    }
  }
  puts $out "# $check paths at $scene across gates among the [llength $paths] worst endpoints: $crossing"
  puts $out "# $check paths at $scene into or out of an SRAM: slack_ps start start_gate end end_gate"
  foreach row $macro_rows { puts $out $row }
}
close $out
puts "GATE PATHS DONE"
