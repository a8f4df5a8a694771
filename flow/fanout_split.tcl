# Loads over the fanout limit after antenna repair, on the routed database
# Every antenna diode is a load, and the diodes that the route and ECO stages add come after
# their last electrical repair. A driver left over the library's fanout limit is cloned
# beside itself, and its loads are split by place between the copies, each diode going
# with the sinks around it. No gate changes function and a clock tree keeps its stages.
source [file join [file dirname [info script]] session.tcl]

load_design $build_dir/6_eco.odb
read_corner_spefs [dict create slow $build_dir/6_eco_slow.spef fast $build_dir/6_eco_fast.spef]
read_constraints 1
set reports $build_dir/reports
set block [ord::get_db_block]
set max_fanout [expr {int([liberty_attribute [platform_liberty slow] default_max_fanout])}]

# drivers over the limit, as the sign-off's report lists them
proc fanout_violators {file} {
    report_check_types -max_fanout -violators > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+\d+\s+\d+\s+.*VIOLATED} $line -> pin]} {
            lappend found $pin
        }
    }
    if {[regexp -all {VIOLATED} $text] != [llength $found]} {
        error "fanout: unparsed line in $file"
    }
    return $found
}

set summary [open $reports/6_fanout.rpt w]
set violators [fanout_violators $reports/6_fanout_before.rpt]
puts $summary "drivers over the fanout limit of $max_fanout before: [llength $violators]"
if {![llength $violators]} {
    puts $summary "no split needed"
    close $summary
    write_db $build_dir/6_fanout.odb
    report_run "fanout"
    exit
}

remove_fillers
global_route -start_incremental

set touched {}
set clones {}
foreach pin_name $violators {
    set pin [get_pins $pin_name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set output [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]

    # split along the longer side of the loads' box
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]

    set was_dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set group 1} {$group < $groups} {incr group} {
        set name [$inst getName]_split_$group
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        $clone setLocation {*}[$inst getLocation]
        $clone setOrient [$inst getOrient]
        $clone setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input_net [$iterm getNet]
                [$clone findITerm [[$iterm getMTerm] getName]] connect $input_net
                dict set touched [$input_net getName] $input_net
            }
        }
        set clone_net [odb::dbNet_create $block [$net getName]_split_$group]
        $clone_net setSigType [$net getSigType]
        [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
        foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            set iterm [lindex $load 0]
            set load_inst [$iterm getInst]
            set load_dont_touch [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $clone_net
            $load_inst setDoNotTouch $load_dont_touch
        }
        dict set touched [$clone_net getName] $clone_net
        lappend clones $clone
        puts $summary [format "%s: %d loads, %s takes %d" $pin_name [llength $loads] $name \
            [llength [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]]]
    }
    $inst setDoNotTouch $was_dont_touch
    dict set touched [$net getName] $net
}

# The copies are legalized beside their drivers, and nothing else moves.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clones} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# input nets of the copies now reach one more pin
dict for {name net} $touched {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    if {$count > $max_fanout} {
        error "fanout: $name reaches $count loads after the split"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/6_fanout_congestion.rpt
puts $summary "drivers cloned [llength $clones], nets rerouted [dict size $touched]"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/6_fanout_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/6_fanout_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $reports/6_fanout_antenna.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $build_dir/6_fanout.odb

read_corner_spefs [extract_corners $build_dir/6_fanout]
report_slack_summary $summary after
set left [fanout_violators $reports/6_fanout_after.rpt]
puts $summary "drivers over the fanout limit after: [llength $left]"
close $summary
if {[llength $left]} {
    error "fanout: [llength $left] drivers still over the limit ([join $left {, }])"
}
report_run "fanout"
