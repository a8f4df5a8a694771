# Clock-to-output arcs of one corner's Liberty view against the routed database
# usage: CORNER=slow [LIBERTY=...] [SPEF=...] openroad -exit -no_init scripts/read_liberty_arcs.tcl
# The exit status is 1 when a delay or transition is off by more than 5 ps at any load
# index, or when an arc, table or pin capacitance can't be read.

source [file join [file dirname [info script]] .. flow session.tcl]
set corner $::env(CORNER)
set liberty $build_dir/views/dmap_$corner.lib
set spef $build_dir/views/dmap_$corner.spef
if {[info exists ::env(LIBERTY)]} {
    set liberty $::env(LIBERTY)
}
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
set limit_ps 5.0

proc fail {message} {
    puts "liberty-arcs $::corner: FAIL $message"
    exit 1
}

# clock-to-output tables of the view
set handle [open $liberty]
set text [read $handle]
close $handle
set tables {}
set pin_capacitance {}
set pin ""
set edge ""
set table ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set edge ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
        set edge ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([^;]+);} $line -> capacitance]} {
        dict set pin_capacitance $pin [string trim $capacitance]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set edge ""
        set related ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\S+);} $line -> kind]} {
        switch $kind {
            rising_edge { set edge rise }
            falling_edge { set edge fall }
            combinational - combinational_rise - combinational_fall -
            three_state_enable - three_state_disable {
                fail "$pin has a $kind arc, which this reading does not cover"
            }
        }
    } elseif {$edge ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        set axis {}
    } elseif {$edge ne "" && $table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
    } elseif {$edge ne "" && $table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
        set loads [lmap value [split $axis ,] { string trim $value }]
        set values [lmap value [split $values ,] { string trim $value }]
        if {![llength $loads] || [llength $loads] != [llength $values]} {
            fail "$table of $pin from $related: [llength $loads] load indices and [llength $values] values"
        }
        foreach load $loads value $values {
            if {![string is double -strict $load] || ![string is double -strict $value]} {
                fail "$table of $pin from $related: unreadable entry $load, $value"
            }
        }
        dict set tables [list $pin $related $edge $table] [list $loads $values]
        set table ""
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
        fail "$table of $pin from $related has no values"
    }
}
if {![dict size $tables]} {
    fail "no clock-to-output table in $liberty"
}

# A one-dimensional table at a load, linear between indices and beyond the last two as
# OpenSTA reads it
proc table_value {loads values load} {
    set last [expr {[llength $loads] - 1}]
    if {$last == 0} {
        return [lindex $values 0]
    }
    set upper 1
    while {$upper < $last && [lindex $loads $upper] < $load} {
        incr upper
    }
    set lower [expr {$upper - 1}]
    lassign [lrange $loads $lower $upper] x0 x1
    lassign [lrange $values $lower $upper] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Routed session as the view stage reads it: no driving cell, no port load, no derate.
load_design $build_dir/6_final.odb $corner
read_corner_spefs [list $corner $spef]
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {
    sta::parse_port_net_args [lindex $args end] ports nets
    if {[llength $nets]} {
        sdc_set_load {*}[lrange $args 0 end-1] $nets
    }
}
read_constraints 1
unset_timing_derate

set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] $clock
    }
}
set covered {}
dict for {key -} $tables {
    dict set covered [lindex $key 0] 1
}
foreach port [all_outputs] {
    if {![dict exists $covered [get_full_name $port]]} {
        fail "output [get_full_name $port] has no clock-to-output arc in $liberty"
    }
}

# Every output carries the load of the index. The SPEF is read again for each load,
# because OpenSTA keeps a net's parasitics reduced with the load it had before.
set all_loads {}
dict for {key entry} $tables {
    lappend all_loads {*}[lindex $entry 0]
}
set all_loads [lsort -real -unique $all_loads]
set launches {}
dict for {key -} $tables {
    lassign $key pin related edge
    dict set launches [list [dict get $clock_of $related] $edge] 1
}
set worst {delay {0 {}} transition {0 {}}}
foreach load $all_loads {
    sdc_set_load $load [all_outputs]
    read_corner_spefs [list $corner $spef]

    # clock-to-output delay of every output, from each launching clock edge
    set routed_delay {}
    foreach launch [dict keys $launches] {
        lassign $launch clock edge
        foreach rf {rise fall} {
            foreach path [find_timing_paths -${edge}_from $clock -${rf}_to [all_outputs] -path_delay max \
                -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                dict set routed_delay [get_full_name [get_property $path endpoint]] [get_name $clock] $edge $rf \
                    [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
            }
        }
    }

    set load_worst {delay {0 {}} transition {0 {}}}
    dict for {key entry} $tables {
        lassign $key pin related edge table
        lassign $entry loads values
        if {[lsearch -exact -real $loads $load] < 0} continue

        # The top level adds the pin's own capacitance to the load of its net.
        if {![dict exists $pin_capacitance $pin] || ![string is double -strict [dict get $pin_capacitance $pin]]} {
            fail "$pin has no readable capacitance"
        }
        set liberty_value [table_value $loads $values [expr {$load + [dict get $pin_capacitance $pin]}]]
        switch $table {
            cell_rise - cell_fall {
                set rf [string range $table 5 end]
                set clock [get_name [dict get $clock_of $related]]
                if {![dict exists $routed_delay $pin $clock $edge $rf]} {
                    fail "no routed path from $related $edge to $pin $rf at $load pF"
                }
                set routed [dict get $routed_delay $pin $clock $edge $rf]
                set kind delay
            }
            rise_transition - fall_transition {
                set rf [lindex [split $table _] 0]
                set routed [get_property [get_ports $pin] slew_max_$rf]
                set kind transition
            }
        }
        set difference [expr {($liberty_value - $routed) * 1000.0}]
        set where [list $pin $rf $load $liberty_value $routed]
        foreach record {load_worst worst} {
            if {abs($difference) >= abs([lindex [dict get [set $record] $kind] 0])} {
                dict set $record $kind [list $difference $where]
            }
        }
    }
    foreach kind {delay transition} {
        lassign [dict get $load_worst $kind] difference where
        puts [format "liberty-arcs %s: load %.5f pF  worst %-10s %+7.2f ps  %s %s (Liberty %.5f, routed %.5f ns)" \
            $corner $load $kind $difference [lindex $where 0] [lindex $where 1] [lindex $where 3] [lindex $where 4]]
    }
}

# summary
set status 0
foreach kind {delay transition} {
    lassign [dict get $worst $kind] difference where
    lassign $where pin rf load
    set verdict [expr {abs($difference) > $limit_ps ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
        set status 1
    }
    puts [format "liberty-arcs %s: %s worst %s difference %+.2f ps at %s pF (%s %s), limit %.1f ps" \
        $corner $verdict $kind $difference $load $pin $rf $limit_ps]
}
puts "liberty-arcs $corner: [dict size $tables] tables of [dict size $covered] outputs at [llength $all_loads] loads from $liberty"
exit $status
