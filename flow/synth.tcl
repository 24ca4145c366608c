# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells at SS
# ============================================================================

yosys -import
source flow/settings.tcl

set out_dir    $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# RTL
set slang_args [list --threads $::env(NUM_THREADS) --top $::cfg(DESIGN) --ignore-assertions]
foreach parameter $::cfg(PARAMETERS) {
    lappend slang_args -G $parameter
}
foreach macro $::cfg(MACROS) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::cfg(DESIGN)

# Memories to flops word by word, as the RTL writes them. Left to synth,
# memory_share joins neighbouring words (prediction as 2 words of 128 bits),
# and sign-off pairs registers by name with the RTL's words.
yosys proc
memory_collect
memory_map

# Clock gates stay as instantiated
select -set clock_gates t:ICG*
setattr -set keep 1 @clock_gates
select -clear

# Generic synthesis, no adder map and no early ABC
synth -flatten -top $::cfg(DESIGN) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Register names follow the RTL, one flop a bit
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# Flops: DFFHQN only, so that every one has a scan twin
set dont_use_args {}
foreach pattern $::cfg(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $cell_libs 0] {*}$dont_use_args
opt

# Logic: ABC maps for delay against the clock period
setundef -zero
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
set macro_args {}
foreach lib $macro_libs {
    lappend macro_args -liberty $lib
}
abc -D $::cfg(CLOCK_PERIOD_PS) -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y

# Reports
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}$macro_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $out_dir/1_synth.v
