# Synthesis of dmap on IHP SG13G2, slow corner
package require json
yosys -import

set top dmap
set out_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dmap_100mhz"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out_dir/reports

source [file join [file dirname [info script]] kit.tcl]
load_kit ihp

set dont_use {}
foreach cell [platform_setting DONT_USE_CELLS] {
    lappend dont_use -dont_use $cell
}

# RTL file list
if {[file exists design.json]} {
    set handle [open design.json]
    set design [json::json2dict [read $handle]]
    close $handle
    set rtl_files [dict get $design files]
} else {
    set rtl_files [concat [lsort [glob rtl/*.sv]] [lsort [glob $kit(rtl)/*.sv]]]
}

# Views at the slow corner: the platform's standard cell Liberty, which every later stage
# and the sign-off read, and the SRAM macros that the wrappers instantiate.
set cell_lib [platform_liberty slow]
set macros [macros_named_in {*}$rtl_files]
set macro_libs [lmap name $macros {macro_liberty $name $cell_lib}]

log "standard cell Liberty: $cell_lib"
read_liberty -lib -overwrite $cell_lib
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}

# elaborate; assertions are for simulation only
read_slang --threads $threads --keep-hierarchy --ignore-assertions --top $top {*}$rtl_files
hierarchy -check -top $top

# Registers that drive a wire marked keep are copies made on purpose (one for each
# group of lanes), and opt_merge would otherwise fold them into one.
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i

# Synchronizers stay modules of their own, so that the constraints find their flops by
# instance name. Units above 500 gates stay apart too, which keeps path names readable.
synth -top $top -run :fine
setattr -mod -set keep_hierarchy 1 dmap_sync\$* dmap_reset_sync\$*
setattr -mod -set gate_cost_equivalent 0 =A:blackbox
keep_hierarchy -min_cost 500
tee -q -o $out_dir/reports/synth_modules.txt select -list-mod A:keep_hierarchy
synth -top $top -flatten -hieropt -run coarse:fine
# Adders and comparators as Kogge-Stone carry trees. The stock ripple carry left the 29-bit
# metric compares and the LLR subtraction over a core period at the slow corner.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -hieropt -run fine:check
chformal -remove
delete t:\$print

# flops named after their register bit, for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# The script is that of ORFS's ABC_AREA, whose map step maps for delay, without its
# buffering: placement buffers by the real loads. The delay target is 70% of the
# core period, which leaves the rest for clock to output, setup, uncertainty and wires.
set abc_delay_ps [expr {int(0.7 * 1000 * [core_period_ns])}]
set constraints_file $out_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell [platform_setting ABC_DRIVER_CELL]"
puts $handle "set_load [platform_setting ABC_LOAD_IN_FF]"
close $handle
abc -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}" \
    -D $abc_delay_ps -liberty $cell_lib {*}$dont_use -constr $constraints_file
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}[platform_setting TIEHI_CELL_AND_PORT] -locell {*}[platform_setting TIELO_CELL_AND_PORT]
insbuf -buf {*}[platform_setting MIN_BUF_CELL_AND_PORTS]
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# statistics, with buffers and ties counted apart
set lib_args [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_check.txt check
tee -q -o $out_dir/reports/synth_stat.json stat -json -hierarchy -top $top {*}$lib_args
source flow/cell_summary.tcl
write_cell_summary $out_dir/reports/synth_stat.json $macros $kit(cell_prefix) $out_dir/reports/synth_stat.txt
tee -q -a $out_dir/reports/synth_stat.txt stat -top $top {*}$lib_args
