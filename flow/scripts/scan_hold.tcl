# Hold padding of scan inputs
# repair_timing leaves a scan input short of its hold margin where the flop before it in the
# chain also drives a functional path with little setup slack (RSZ-0064 in the clock tree
# stage). A buffer in front of the scan input alone delays the shift path and nothing else,
# so such inputs are padded one buffer at a time, at the fast corner, until they meet the
# margin.
proc pad_scan_inputs {margin buffer prefix} {
  set padded 0
  for {set round 0} {$round < 8} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name ${prefix}_$padded -net_name ${prefix}_net_$padded
      incr padded
    }
    estimate_parasitics -placement
  }
  puts "scan inputs padded with $padded hold buffers"
}
