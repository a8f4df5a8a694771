# Reference synthesis of dmap on sky130_fd_sc_hd, from the same RTL with the sky130 wrappers
package require json
yosys -import

set top dmap
set out_dir [expr {[info exists ::env(REFERENCE_DIR)] ? $::env(REFERENCE_DIR) : "build/reference"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out_dir/reports

source [file join [file dirname [info script]] kit.tcl]
load_kit sky130

set dont_use {}
foreach cell [platform_setting DONT_USE_CELLS] {
    lappend dont_use -dont_use $cell
}

# the design's file list with the IHP wrappers replaced by the sky130 ones
if {[file exists design.json]} {
    set handle [open design.json]
    set common_files [lsearch -all -inline -not -glob [dict get [json::json2dict [read $handle]] files] rtl/*/*]
    close $handle
} else {
    set common_files [lsort [glob rtl/*.sv]]
}
set kit_files [lsort [glob $kit(rtl)/*.sv]]

# Modules in the kit folder without the dmap_ prefix model the kit's SRAM tiles. They
# stay black boxes here, with the area of the kit's own view.
set cell_lib [kit_liberty slow]
set tiles {}
set tile_libs {}
foreach file $kit_files {
    set handle [open $file]
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
        if {![string match dmap_* $name]} {
            lappend tiles $name
            lappend tile_libs [lindex [lsort [glob $kit(macros)/lib/${name}_*.lib]] 0]
        }
    }
    close $handle
}

read_liberty -lib -overwrite $cell_lib
set blackboxes {}
foreach name $tiles {
    lappend blackboxes --blackboxed-module $name
}

# elaborate; assertions are for simulation only
read_slang --threads $threads --keep-hierarchy --ignore-assertions {*}$blackboxes --top $top {*}$common_files {*}$kit_files
hierarchy -check -top $top

# Registers that drive a wire marked keep are copies made on purpose (one for each
# group of lanes), and opt_merge would otherwise fold them into one.
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i

synth -top $top -flatten -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# flops named after their register bit
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops and logic, mapped for delay as on IHP
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints_file $out_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell [platform_setting ABC_DRIVER_CELL]"
puts $handle "set_load [platform_setting ABC_LOAD_IN_FF]"
close $handle
abc -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}" \
    -D [expr {int(0.7 * 1000 * [core_period_ns])}] -liberty $cell_lib {*}$dont_use -constr $constraints_file
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}[platform_setting TIEHI_CELL_AND_PORT] -locell {*}[platform_setting TIELO_CELL_AND_PORT]
insbuf -buf {*}[platform_setting MIN_BUF_CELL_AND_PORTS]
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/dmap_sky130.v

# statistics, with the tiles' area from their kit view
set lib_args [list -liberty $cell_lib]
foreach lib $tile_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.json stat -json -hierarchy -top $top {*}$lib_args
source flow/cell_summary.tcl
write_cell_summary $out_dir/reports/synth_stat.json $tiles $kit(cell_prefix) $out_dir/reports/synth_stat.txt
tee -q -a $out_dir/reports/synth_stat.txt stat -top $top {*}$lib_args
