# Register bits of the elaborated RTL, one flattened name per line
yosys -import

set top $::env(DESIGN)

# kit cells and macros as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL, read as synthesis reads it
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top -j $::env(NUM_CORES)]
foreach macro $::env(MACROS) { lappend slang_args --blackboxed-module $macro }
foreach param $::env(SYNTH_PARAMS) { lappend slang_args -G $param }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
procs

# one flop per register bit, no optimization
memory_collect
memory_map {t:$mem_v2} r:WR_PORTS>0 %i
flatten
simplemap {t:$*dff*} {t:$*dlatch*} {t:$ff}
yosys rename -wire {t:$_*DFF*} {t:$_*SR*} {t:$_*DLATCH*}
tee -q -o $::env(OUT_LIST) select -list {t:$_*DFF*} {t:$_*SR*} {t:$_*DLATCH*}
