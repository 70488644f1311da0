# qrx_dsp synthesis
yosys -import

set top $::env(DESIGN)
set reports $::env(REPORTS_DIR)
set liberty {}
foreach lib $::env(SS_LIBS) { lappend liberty -liberty $lib }
set all_liberty $liberty
foreach lib $::env(MACRO_LIBS) { lappend all_liberty -liberty $lib }
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }

# kit cells and macros as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top -j $::env(NUM_CORES)]
foreach macro $::env(MACROS) { lappend slang_args --blackboxed-module $macro }
foreach param $::env(SYNTH_PARAMS) { lappend slang_args -G $param }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Register arrays become flops here, one register per word, so that each word keeps its
# RTL name (data_1[2]). Yosys would otherwise join the words of an array into one wide word.
memory_collect
memory_map {t:$mem_v2} r:WR_PORTS>0 %i

# Each LMS tap registers the error signs and the step again before they fan out over its
# bits. The copies are equal, so synthesis would merge them into one flop that drives all
# four taps: keep marks them.
procs
setattr -set keep 1 lms_tap*/w:sign_re lms_tap*/w:sign_im %u lms_tap*/w:tap_step %u {%ci1:+$dff[Q]} {t:$dff} %i

# The top's children and their children keep their boundaries until mapping is done, so
# that each unit's cells can be counted. Everything further down is flattened into them.
proc child_modules {module} {
  set list $::env(OBJ_DIR)/modules.txt
  tee -q -o $list select -list-mod $module/c:* %M
  set file [open $list]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}
set units [child_modules $top]
foreach unit $units {
  lappend units {*}[child_modules $unit]
}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
synth -top $top -flatten -run :fine

# Flops are split into bits and named after their register here, while the register still
# names their output net. Once the flops are single bits, that net takes the name of a
# single-bit alias where one exists (a multiplier's Booth digit), and the slice placement
# finds registers by their RTL names.
simplemap {t:$*dff*} {t:$*dlatch*} {t:$ff}
yosys rename -wire {t:$_*DFF*} {t:$_*SR*} {t:$_*DLATCH*}

# Carry chains are built as Kogge-Stone trees and mapped by ABC with the rest of the
# logic, rather than onto the kit's full-adder cells, which are slower at this clock.
synth -top $top -flatten -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops made since, named after the register bit that they drive
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*SR*}

# flops, then logic
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero
set constraints $::env(OBJ_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -D $::env(ABC_DELAY_PS) -constr $constraints {*}$liberty {*}$dont_use
opt_clean -purge

# unit counts
tee -q -o $reports/synth_units.txt stat {*}$all_liberty
tee -q -o $reports/synth_units.json stat -json {*}$all_liberty

# flat netlist
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(ABC_DRIVER) A Y
tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat {*}$all_liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT_NETLIST)
