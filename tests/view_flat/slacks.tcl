# Slacks of the test top at one corner (CORNER), with dmap as its Liberty view (READING=view) or flat
source flow/kit.tcl
load_kit ihp

set block_dir $::env(BLOCK_DIR)
set reading $::env(READING)
set corner $::env(CORNER)
set out $::env(VIEW_FLAT_OUT)
if {$reading ni {view flat}} {
    error "view-flat: READING must be view or flat, not $reading"
}
set view $block_dir/views/dmap_$corner.lib
set netlist $block_dir/6_final.v
set spef $::env(BLOCK_SPEF)
foreach file [expr {$reading eq "view" ? [list $view] : [list $netlist $spef]}] {
    if {![file isfile $file]} {
        error "view-flat: missing $file"
    }
}

# cells, then the block as one cell or as its netlist with the SRAMs
set cell_liberty [platform_liberty $corner]
read_liberty $cell_liberty
if {$reading eq "view"} {
    read_liberty $view
} else {
    foreach master [macros_named_in $netlist] {
        read_liberty [macro_liberty $master $cell_liberty]
    }
    read_verilog $netlist
}
read_verilog tests/view_flat/view_flat_top.v
link_design view_flat_top

# Top nets
# The test top has no layout, so its nets carry no parasitics. OpenSTA joins a block's
# port net to the top net at the hierarchical pin only when the top net has parasitics
# of its own and is read first, so each top net is written as a network of 0 ohm.
set top_spef $out/top_${reading}_$corner.spef
set handle [open $top_spef w]
puts $handle "*SPEF \"ieee 1481-1999\"
*DESIGN \"view_flat_top\"
*DATE \"[clock format [clock seconds]]\"
*VENDOR \"none\"
*PROGRAM \"tests/view_flat/slacks.tcl\"
*VERSION \"1\"
*DESIGN_FLOW \"PIN_CAP NONE\"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER \[\]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I

*D_NET clk 0
*CONN
*P clk I
*I u_dmap:core_clk I
*I u_ext_launch:CLK I
*I u_enhanced_capture:CLK I
*I u_core_capture:CLK I
*RES
1 clk u_dmap:core_clk 0
2 clk u_ext_launch:CLK 0
3 clk u_enhanced_capture:CLK 0
4 clk u_core_capture:CLK 0
*END"
foreach {net driver load} {
    enhanced_ext_data\[0\] u_ext_launch:Q u_dmap:edec_ext_data\[0\]
    enhanced_llr_valid u_dmap:edec_llr_valid u_enhanced_capture:D
    core_llr_data\[0\] u_dmap:cdec_llr_data\[0\] u_core_capture:D
} {
    puts $handle "
*D_NET $net 0
*CONN
*I $driver O
*I $load I
*RES
1 $driver $load 0
*END"
}
close $handle
read_spef $top_spef
if {$reading eq "flat"} {
    read_spef -path u_dmap $spef
}

source tests/view_flat/view_flat_top.sdc

# Slacks
# The view is written without derate, so neither reading has one.
set handle [open $out/slacks_${reading}_$corner.txt w]
foreach {path pin} {
    enhanced_output u_dmap/edec_llr_valid
    core_output u_dmap/cdec_llr_data[0]
    enhanced_input u_dmap/edec_ext_data[0]
} {
    foreach {check min_max} {setup max hold min} {
        set found [find_timing_paths -through [get_pins $pin] -path_delay $min_max]
        if {[llength $found] != 1} {
            error "view-flat: [llength $found] $check paths through $pin"
        }
        set timing [lindex $found 0]
        set start [get_full_name [get_property $timing startpoint]]
        set end [get_full_name [get_property $timing endpoint]]
        set slack [get_property $timing slack]
        puts $handle [format "%s %s %.4f %s %s" $path $check $slack $start $end]
        report_checks -through [get_pins $pin] -path_delay $min_max -format full_clock_expanded \
            -fields {slew cap input_pin} -digits 4
    }
}
close $handle
