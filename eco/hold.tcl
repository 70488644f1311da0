# Hold of the ECO's new paths, met with spare buffers alone
#
# Logic that reads an APB port right after its input buffer, where the release's own loads have
# hold buffers further on, is short at FF. A spare buffer goes in front of the first ECO gate of
# each short path until every new endpoint meets the margin at SS and FF. Setup of the new paths
# is reported, and nothing else is changed.
source $::env(FLOW_SCRIPTS)/corners.tcl
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1.0}]

set patch_cells {}
set used {}
set file [open $::env(ECO_SPARES)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name master
  lappend used $name
  if {![string match "${prefix}*_sdfh_*" $name]} {
    dict set patch_cells $name 1
  }
}
close $file
set file [open $::env(ECO_ENDPOINTS)]
set endpoints [split [string trim [read $file]] "\n"]
close $file
set changed {}

proc worst_hold {pin} {
  set worst 1e9
  set worst_path ""
  foreach corner {ss ff} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner]
    if {[llength $paths] == 0} {
      error "no hold path to $pin at $corner"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  return [list $worst $worst_path]
}

proc free_buffer {x y} {
  global block prefix used
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${prefix}*_buf_*" $name] || $name in $used} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance || ($distance == $best_distance && $name < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare buffer"
  }
  return $best
}

set inserted 0
foreach pin $endpoints {
  for {set round 0} {$round < 6} {incr round} {
    lassign [worst_hold $pin] slack path
    if {$slack >= $margin} break

    # the first input pin of an ECO gate on the path
    set target ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set cell [lindex [split $name /] 0]
      if {[dict exists $patch_cells $cell] && [[sta::sta_to_db_pin [get_pins $name]] isInputSignal]} {
        set target [sta::sta_to_db_pin [get_pins $name]]
        break
      }
    }
    if {$target eq ""} {
      error "hold path to $pin passes no ECO gate"
    }

    lassign [[$target getInst] getLocation] x y
    set buffer [free_buffer $x $y]
    lappend used [$buffer getName]
    $buffer setDoNotTouch 0
    set net [$target getNet]
    set delayed [odb::dbNet_create $block "eco_$::env(ECO_NAME)_delay_$inserted"]
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        set tie [$term getNet]
        $tie setDoNotTouch 0
        $term disconnect
        $tie setDoNotTouch 1
        lappend changed [$tie getName]
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $delayed
      }
    }
    $buffer setDoNotTouch 1
    set gate [$target getInst]
    $gate setDoNotTouch 0
    $target disconnect
    $target connect $delayed
    $gate setDoNotTouch 1
    lappend changed [$net getName] [$delayed getName]
    incr inserted
    puts [format "%s: hold %.1f ps, %s in front of %s/%s" $pin $slack [$buffer getName] \
      [[$target getInst] getName] [[$target getMTerm] getName]]
    estimate_parasitics -placement
  }
  lassign [worst_hold $pin] slack path
  if {$slack < $margin} {
    error [format "%s: hold %.1f ps after six buffers" $pin $slack]
  }
}

# new endpoints after the buffers
foreach pin $endpoints {
  foreach corner {ss ff} {
    set setup [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner] 0] slack]
    puts [format "%-52s %s setup %8.1f hold %6.1f" $pin $corner $setup $hold]
  }
}
puts "spare buffers inserted: $inserted"

set file [open $::env(ECO_SPARES) w]
foreach name [lsort $used] {
  puts $file "$name\t[[[$block findInst $name] getMaster] getName]"
}
close $file
set file [open $::env(ECO_NETS) a]
foreach name [lsort -unique $changed] {
  puts $file "net $name"
}
close $file
write_db $::env(OUT_ODB)
