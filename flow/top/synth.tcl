# ============================================================================
# synth.tcl : Yosys synthesis of the top with the lanes as black boxes
# ============================================================================

yosys -import
source flow/settings.tcl

set out_dir    $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Cells and macros as black boxes, the lane's SRAMs too, since the lane's own
# RTL is read for its ports
set lane_macro_libs {}
foreach macro $::cfg(LANE_MACROS) {
    lappend lane_macro_libs $lib_dir/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs {*}$lane_macro_libs

# RTL, the lane kept as a black box of its own ports
set slang_args [list --threads $::env(NUM_THREADS) --top $::cfg(DESIGN) --ignore-assertions]
foreach module [concat $::cfg(MACROS) $::cfg(BLACK_BOXES)] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::cfg(DESIGN)

# The lanes' default parameters would be written as overrides, which the
# placer's Verilog reader does not take.
foreach box $::cfg(BLACK_BOXES) {
    set cells [tee -q -s result.string dump t:$box]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$box
    }
}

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

# Flops: DFFHQN wherever a scan twin is needed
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
