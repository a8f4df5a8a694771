# Clock trees of dmap, the SRAMs' early branches, and timing repair after the tree
source [file join [file dirname [info script]] session.tcl]

load_design $build_dir/4_place.odb
read_constraints 0

# A repair buffer of size 1 on a long net to an SRAM input left 1.1 ns of slew after
# extraction against its limit of 0.6 ns, so repair starts from size 2.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set block [ord::get_db_block]

# SRAM clock pins out of the tree
# The tree builder would put the macros on a tree of their own, balanced to the registers.
# They must run ahead of the registers instead, so their pins wait for a branch of their own.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    dict set sram_pins [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# clock trees
# The kit's max_fanout of 8 binds the clock nets too, so clusters hold at most 8 sinks.
# The core_clk pin is on the west edge, 1.7 mm from the middle of its sinks, so buffers
# 300 um apart keep the trunk short in stages; 100 um gave 0.5 ns more latency.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 150 \
    -distance_between_buffers 300 \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree builder names nets and buffers after the gated clock nets, with an escaped
# slash that the parasitics reader never matches again, so those names lose the slash.
foreach object [concat [$block getNets] [$block getInsts]] {
    if {[string first "\\/" [$object getName]] >= 0} {
        $object rename [string map {"\\/" _} [$object getName]]
    }
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree nets over the fanout limit
# The tree builder leaves a few top-level nets driving up to 32 buffers. Their loads are
# cut into compact groups of at most 8, and each group gets a buffer at its centre, so
# every load of such a net gains the same stage.
source [file join [file dirname [info script]] fanout_tree.tcl]

set split_count 0
set pending [lmap net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { set net } else { continue } }]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [iterm_center $iterm] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 8} continue
    foreach group [fanout_tree_groups $loads 8] {
        set xs [lmap load $group { lindex $load 1 }]
        set ys [lmap load $group { lindex $load 2 }]
        set name clock_split_$split_count
        incr split_count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block ${name}_net]
        $group_net setSigType CLOCK
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
    }
    # the net now drives the new buffers, which may still be more than 8
    lappend pending $net
}

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/5_cts_tree.rpt

# Tree buffers below a net, with the net that each one drives. Clock gates and
# registers end the walk, so a gated branch never serves as a tap.
proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend found [list $inst $output]
            lappend pending $output
        }
    }
    return $found
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Buffers from a tap to the pin on an L path that stays in the logic band, along the
# tap's row first and then straight to the pin's edge. The first buffer sits at the tap,
# so the long wire never loads the tree, and the others follow at most branch_step um apart.
# The SRAM at the far corner from the clock pin needs few and strong stages to run early.
set branch_step 500.0
set branch_cell sg13g2_buf_16

proc branch_points {tap_x tap_y pin_x pin_y band_side} {
    set end_y [expr {$pin_y + $band_side * 15000}]
    set run_x [expr {abs($pin_x - $tap_x)}]
    set length [expr {$run_x + abs($end_y - $tap_y)}]
    if {$length < 60000} {
        return [list [list $pin_x $end_y]]
    }
    set count [expr {int(ceil($length / ($::branch_step * 1000)))}]
    set points {}
    for {set i 0} {$i <= $count} {incr i} {
        set along [expr {double($length) * $i / $count}]
        if {$along <= $run_x} {
            set x [expr {$tap_x + ($pin_x > $tap_x ? 1 : -1) * $along}]
            set y $tap_y
        } else {
            set x $pin_x
            set y [expr {$tap_y + ($end_y > $tap_y ? 1 : -1) * ($along - $run_x)}]
        }
        lappend points [list [expr {int($x)}] [expr {int($y)}]]
    }
    return $points
}

proc build_branch {name tap_net points pin_iterm} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::branch_cell]
    set input_net $tap_net
    set created {}
    set index 0
    foreach point $points {
        set inst [odb::dbInst_create $block $master ${name}_$index]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        set output_net [odb::dbNet_create $block ${name}_net_$index]
        $output_net setSigType CLOCK
        [$inst findITerm A] connect $input_net
        [$inst findITerm X] connect $output_net
        lappend created $inst $output_net
        set input_net $output_net
        incr index
    }
    $pin_iterm connect $input_net
    return $created
}

# the clock whose source port is on the net
proc net_clock {net} {
    foreach bterm [$net getBTerms] {
        foreach clock [all_clocks] {
            if {[get_full_name [get_property $clock sources]] eq [$bterm getName]} {
                return [get_name $clock]
            }
        }
    }
    error "no clock is defined on the port of [$net getName]"
}

proc remove_branch {created pin_iterm} {
    $pin_iterm disconnect
    foreach {inst net} $created {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# SRAM branches
# Each SRAM clock pin hangs on the tap that brings it closest to sram_lead ns ahead of the
# registers' mean at the slow corner. Taps are ranked by an estimate, and the best few are
# built and timed. Each timing corrects the delay per stage that the next estimate uses.
# With the clock wire RC of Metal5, the routed and extracted lead came out 0.05 to 0.1 ns
# above this estimate.
set sram_lead 0.8
set stage_delay 0.2
set trials 5
set branch_log [open $build_dir/reports/5_cts_sram_branches.rpt w]
dict for {name root_name} $sram_pins {
    set inst [$block findInst $name]
    set pin_iterm [$inst findITerm A_CLK]
    set root_net [$block findNet $root_name]
    set clock [net_clock $root_net]
    set mean [mean_clock_arrival $clock slow]
    set target [expr {$mean - $sram_lead}]
    lassign [iterm_center $pin_iterm] pin_x pin_y
    set box [$inst getBBox]
    set band_side [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
    set branch_name sram_clock_[string map {. _ / _ [ _ ] _} $name]

    # The clock's own net is a tap too, timed at the root buffer's input.
    set taps {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set latency [pin_latency [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock slow]
        if {$latency eq ""} continue
        lassign [[$iterm getInst] getLocation] tap_x tap_y
        lappend taps [list $root_net $latency [branch_points $tap_x $tap_y $pin_x $pin_y $band_side]]
        break
    }
    foreach pair [tree_buffers $root_net] {
        lassign $pair buffer tap_net
        if {[string match sram_clock_* [$tap_net getName]] || [net_loads $tap_net] >= 8} continue
        set latency [pin_latency [$buffer getName]/X $clock slow]
        if {$latency eq ""} continue
        lassign [$buffer getLocation] tap_x tap_y
        lappend taps [list $tap_net $latency [branch_points $tap_x $tap_y $pin_x $pin_y $band_side]]
    }
    if {![llength $taps]} {
        error "no tap with room on the tree of $root_name for $name"
    }

    set best ""
    for {set trial 0} {$trial < $trials} {incr trial} {
        set ranked [lsort -real -index 0 [lmap tap $taps {
            lassign $tap tap_net latency points
            list [expr {abs($latency + [llength $points] * $stage_delay - $target)}] {*}$tap
        }]]
        lassign [lindex $ranked 0] miss tap_net tap_latency points
        set taps [lmap tap [lrange $ranked 1 end] { lrange $tap 1 end }]
        set created [build_branch $branch_name $tap_net $points $pin_iterm]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set latency [pin_latency $name/A_CLK $clock slow]
        remove_branch $created $pin_iterm
        puts $branch_log [format "%-28s tap %-40s stages %2d  tap %.3f  pin %.3f  target %.3f ns" \
            $name [$tap_net getName] [llength $points] $tap_latency $latency $target]
        set stage_delay [expr {0.5 * $stage_delay + 0.5 * ($latency - $tap_latency) / [llength $points]}]
        if {$best eq "" || abs($latency - $target) < [lindex $best 0]} {
            set best [list [expr {abs($latency - $target)}] $tap_net $points]
        }
        if {[lindex $best 0] < 0.05} break
    }
    lassign $best miss tap_net points
    build_branch $branch_name $tap_net $points $pin_iterm
    estimate_parasitics -placement
}
close $branch_log
detailed_placement
estimate_parasitics -placement

# Port registers near the mean
# Sign-off holds the registers on port paths within 300 ps of their clock's mean latency.
# A port register that misses port_window moves to the nearby tree net whose driver is
# closest to the mean. All moves are timed together, and a register that ends up further
# from the mean than before goes back to its own net.
set port_window 0.25
set port_reach 300.0

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the net above a chain of tree buffers: a clock gate's output or the clock port's net
proc branch_root {net} {
    while {1} {
        set driver [driver_inst $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc register_latency {inst clock} {
    return [pin_latency [$inst getName]/CLK $clock slow]
}

set at_ports [port_registers]
set move_log [open $build_dir/reports/5_cts_port_registers.rpt w]
foreach clock [all_clocks] {
    set clock [get_name $clock]
    lassign [::clock_arrival::measure $clock] label pins means
    set mean [sta::time_sta_ui [dict get $means slow]]
    set trees {}
    set moves {}
    dict for {pin corners} $pins {
        if {![dict exists $at_ports [get_full_name [$pin instance]]]} continue
        set latency [sta::time_sta_ui [dict get $corners slow]]
        if {abs($latency - $mean) <= $port_window} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set clock_pin [$inst findITerm CLK]
        set own_net [$clock_pin getNet]
        set root [branch_root $own_net]
        if {![dict exists $trees [$root getName]]} {
            set taps {}
            foreach pair [tree_buffers $root] {
                lassign $pair buffer tap_net
                if {[string match sram_clock_* [$tap_net getName]]} continue
                set tap_latency [pin_latency [$buffer getName]/X $clock slow]
                if {$tap_latency ne ""} {
                    lappend taps [list $buffer $tap_net $tap_latency]
                }
            }
            dict set trees [$root getName] $taps
        }
        lassign [$inst getLocation] x y
        set best [list [expr {abs($latency - $mean)}] ""]
        foreach tap [dict get $trees [$root getName]] {
            lassign $tap buffer tap_net tap_latency
            lassign [$buffer getLocation] tap_x tap_y
            if {$tap_net eq $own_net || [net_loads $tap_net] >= 8} continue
            if {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0 > $port_reach} continue
            if {abs($tap_latency - $mean) < [lindex $best 0] - 0.05} {
                set best [list [expr {abs($tap_latency - $mean)}] $tap_net]
            }
        }
        set tap_net [lindex $best 1]
        if {$tap_net eq ""} {
            puts $move_log [format "%-9s %-50s %.3f  mean %.3f  no tap within reach" $clock [$inst getName] $latency $mean]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $tap_net
        lappend moves [list $inst $own_net $latency]
    }
    if {![llength $moves]} continue

    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set undone 0
    foreach move $moves {
        lassign $move inst own_net before
        set after [register_latency $inst $clock]
        set kept [expr {$after ne "" && abs($after - $mean) < abs($before - $mean)}]
        puts $move_log [format "%-9s %-50s %.3f -> %s  mean %.3f  %s" $clock [$inst getName] $before \
            [expr {$after eq "" ? "?" : [format %.3f $after]}] $mean [expr {$kept ? "moved" : "kept on its net"}]]
        if {!$kept} {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $own_net
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }
}
close $move_log

# port budgets against the built tree
read_constraints 1

report_clocks $build_dir/reports/5_cts_clocks_before_repair.rpt

# repair at both corners
set summary [open $build_dir/reports/5_cts_slack.rpt w]
report_slack_summary $summary before
# The SRAM data inputs allow 0.6 ns of slew, and their long nets extract slower than
# estimated, so repair keeps a fifth of every limit in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack_summary $summary after
close $summary

# reports
report_clocks $build_dir/reports/5_cts_clocks.rpt
report_clock_skew -setup -digits 3 > $build_dir/reports/5_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $build_dir/reports/5_cts_skew.rpt
report_clock_latency -digits 3 > $build_dir/reports/5_cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $build_dir/reports/5_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $build_dir/reports/5_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_cts_electrical.rpt
report_design_area > $build_dir/reports/5_cts_area.rpt

# spare flops, now on the tree, are kept from later repair like the spare gates
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

write_db $build_dir/5_cts.odb
report_run "cts"
