# Setup endpoints of a routed layout, one line each, for tools/slack_profile.py. Times in ps.
source $::env(FLOW_SCRIPTS)/corners.tcl
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
# The SDC's arrivals keep each net's reduced model, so the parasitics are read once more.
read_spef $::env(IN_SPEF)

# hold at FF: the worst endpoints only
if {[info exists ::env(HOLD_ONLY)]} {
  puts [format "hold_wns_ps %.1f hold_tns_ps %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 20 -format end -digits 1
  exit
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} { return sram }
  if {[string match ICG* [$master getName]]} { return gate }
  return reg
}

# setup endpoints
set limit [expr {[info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 0}]
set out [open $::env(OUT_TSV) w]
puts $out [join {kind start_kind end_kind endpoint startpoint launch capture slack_ps arrival_ps cell_ps wire_ps cells lvt_cells rvt_cells slvt_cells} \t]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
foreach end $ends {
  set points [get_property $end points]
  set cell_delay 0.0
  set wire_delay 0.0
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set previous_instance ""
  set previous_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [expr {[$pin is_top_level_port] ? "" : [sta::get_full_name [$pin instance]]}]
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$instance ne "" && $instance eq $previous_instance} {
        set cell_delay [expr {$cell_delay + $step}]
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
          dict incr counts $flavour
        }
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous_instance $instance
    set previous_arrival $arrival
  }
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  puts $out [join [list max [pin_kind $start_pin] [pin_kind $end_pin] [sta::get_full_name $end_pin] [sta::get_full_name $start_pin] \
    [expr {$launch eq "" ? "" : [get_name $launch]}] [expr {$capture eq "" ? "" : [get_name $capture]}] \
    [format %.1f [get_property $end slack]] \
    [format %.1f [get_property [lindex $points end] arrival]] \
    [format %.1f $cell_delay] [format %.1f $wire_delay] \
    $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]] \t]
}
close $out
puts "slack profile: [llength $ends] endpoints at or below $limit ps"
puts [format "setup_wns_ps %.1f setup_tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
