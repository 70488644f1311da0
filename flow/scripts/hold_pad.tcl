# Hold padding of the endpoints that hold repair leaves short
# repair_timing stops with RSZ-0064 on some endpoints that still miss the hold margin: a scan
# input whose flop before it in the chain also drives a functional path with little setup
# slack (the clock tree stage of run 11), and SRAM write data inputs, whose 50 ps hold check
# at a clock leaf behind the tree's delay buffers needs more buffers than the repair gives
# (run 12). A buffer in front of such a pin delays that pin alone. Pins are padded one buffer
# a round, at the fast corner, while their setup slack at the slow corner stays above the floor.
proc pad_hold_endpoints {margin buffer prefix setup_floor estimate} {
  set padded 0
  set skipped {}
  for {set round 0} {$round < 12} {incr round} {
    # Path ends live only until the next search, so the pins are taken first.
    set short {}
    foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      lappend short [$path_end pin]
    }
    set pins {}
    foreach pin $short {
      set setup [lindex [find_timing_paths -path_delay max -corner ss -to $pin] 0]
      set slack [expr {$setup eq "" ? 1e30 : [sta::time_sta_ui [$setup slack]]}]
      if {$slack < $setup_floor} {
        dict set skipped [get_full_name $pin] $slack
        continue
      }
      lappend pins $pin
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name ${prefix}_$padded -net_name ${prefix}_net_$padded
      incr padded
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  puts "hold endpoints padded with $padded buffers"
  dict for {name slack} $skipped {
    puts [format "not padded, setup slack %.1f ps: %s" $slack $name]
  }
}
