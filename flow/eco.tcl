# Timing fix-up on the routed database against its extracted parasitics
source [file join [file dirname [info script]] session.tcl]

load_design $build_dir/6_route.odb
read_corner_spefs [dict create slow $build_dir/6_route_slow.spef fast $build_dir/6_route_fast.spef]
read_constraints 1

# A repair buffer of size 1 on a long net to an SRAM input left 1.1 ns of slew after
# extraction against its limit of 0.6 ns, so repair starts from size 2.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set reports $build_dir/reports
set block [ord::get_db_block]

set summary [open $reports/6_eco_slack.rpt w]
report_slack_summary $summary before

# Each path below writes the parasitics of the database that it writes, so the next stage
# never reads those of an earlier database left in the build folder.
file delete -force $build_dir/6_eco_slow.spef $build_dir/6_eco_fast.spef

proc electrical_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set handle [open $file]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    return $count
}

set failing 0
foreach {corner min_max} {slow max fast min slow min fast max} {
    if {[lindex [corner_slack $corner $min_max] 0] < 0} {
        set failing 1
    }
}
set electrical [electrical_violations $reports/6_eco_electrical_before.rpt]
puts $summary "electrical violations before $electrical"

if {!$failing && !$electrical} {
    # Nothing fails, so the routed database passes on unchanged, with its parasitics.
    puts $summary "no repair needed: the routed database and its parasitics pass on unchanged"
    close $summary
    write_db $build_dir/6_eco.odb
    foreach corner {slow fast} {
        file copy -force $build_dir/6_route_$corner.spef $build_dir/6_eco_$corner.spef
    }
    report_run "eco"
    exit
}

# cell state before the round, to find the nets that it touches
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# pins still over their slew limit
# Once global routing is open, repair reads slews from the router's estimate, which
# left a few SRAM data pins just over their limit. Against the extracted parasitics,
# each driver of such a pin takes the next buffer size first, in up to three rounds.
set next_size {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
    report_check_types -max_slew -violators > $reports/6_eco_slew_round.rpt
    set handle [open $reports/6_eco_slew_round.rpt]
    set text [read $handle]
    close $handle
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "eco: slew violator $name is no single pin"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            dict set drivers [get_full_name $inst] [list $inst [get_property $inst ref_name]]
        }
    }
    set changed 0
    dict for {name driver} $drivers {
        lassign $driver inst cell
        if {[dict exists $next_size $cell]} {
            replace_cell $inst [dict get $next_size $cell]
            incr changed
        }
    }
    incr upsized $changed
    if {!$changed} break
}
puts $summary "buffers upsized for slew $upsized"

# one repair round
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 3
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# Only new, resized and moved cells may move in legalization.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The router keeps a net's old wires unless they are removed.
set touched {}
set added 0
foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
puts $summary "cells added $added, nets rerouted [dict size $touched]"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $reports/6_eco_antenna.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $build_dir/6_eco.odb

read_corner_spefs [extract_corners $build_dir/6_eco]
report_slack_summary $summary after
puts $summary "electrical violations after [electrical_violations $reports/6_eco_electrical.rpt]"
close $summary
report_run "eco"
