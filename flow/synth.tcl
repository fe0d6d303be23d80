# Synthesis of one level to the slow-corner cells
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set std_lib $::env(STD_LIB_SLOW)
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) { lappend dont_use -dont_use $cell }

# Libraries
read_liberty -lib $std_lib
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty -lib $lib }

# Elaboration
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $top

# Kept modules stay apart through flattening. Elaboration names each copy
# after its instance (dbf_broadcast$lambro_dbf.u_bcast0), hence the pattern.
foreach module $::env(SYNTH_KEEP_HIERARCHY) {
    select -assert-min 1 "$module" "$module\$*"
    setattr -mod -set keep_hierarchy 1 "$module" "$module\$*"
}

# Generic synthesis; flattened names keep the RTL's hierarchy with "/"
scratchpad -set flatten.separator /
synth -top $top -flatten -run :fine
synth -top $top -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Register names follow the RTL, which keeps equivalence checks simple
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $std_lib {*}$dont_use
opt

# Mapping for delay at the main clock period
set constraints [open $out/synth_abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) -liberty $std_lib {*}$dont_use -constr $out/synth_abc.constr \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Netlist and reports
set liberty_args [list -liberty $std_lib]
foreach lib $::env(MACRO_LIBS_SLOW) { lappend liberty_args -liberty $lib }
tee -o $out/reports/1_synth/stat.txt stat -top $top {*}$liberty_args
tee -q -o $out/reports/1_synth/stat.json stat -json -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Hardened blocks are linked by their ports alone, and the RTL overrides none
# of their parameters, so their instances go out without them
set stream [open $out/1_synth.v]
set netlist [read $stream]
close $stream
foreach module $::env(SYNTH_BLACKBOXES) {
    regsub -all "\n(\\s*)$module #\\((?:\[^()\]|\\(\[^()\]*\\))*\\) " $netlist "\n\\1$module " netlist
}
set stream [open $out/1_synth.v w]
puts -nonewline $stream $netlist
close $stream
