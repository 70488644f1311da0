# qrx_dsp abstract of the final layout
read_db $::env(IN_ODB)

# Every layer that holds a shape becomes one obstruction, so the chip routes over the block on no
# layer at all. The pins stay open at the edges, and the supply pins on M9.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# Each obstruction is widened to the whole die. The bloated ones start at the lowest shape of
# their layer, which moves with every routing, and the strip below it is too narrow to route in.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set full [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set file [open $::env(OUT_LEF)]
set text [read $file]
close $file
set start [string first "  OBS\n" $text]
set end [string first "  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "$::env(OUT_LEF) has no obstruction block"
}
set block [string range $text $start $end]
set widened [regsub -all -line {^(\s*)RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $block "\\1$full"]
set file [open $::env(OUT_LEF) w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$widened[string range $text [expr {$end + 1}] end]"
close $file
