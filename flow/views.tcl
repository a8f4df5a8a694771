# Timing view and parasitics of dmap at one corner, in a session of its own
source [file join [file dirname [info script]] session.tcl]
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# With several corners loaded, a view takes the slow clock-to-output at the fast corner.
load_design $build_dir/6_final.odb $corner

set spefs [extract_corners $views_dir/dmap [list $corner]]
read_corner_spefs $spefs

# The top drives these ports with its own cells, so the view must not count a driver.
rename set_driving_cell ""
proc set_driving_cell {args} {}

# The top also loads the ports with its own nets, so the SDC's port loads are dropped too.
# write_timing_model sets them aside, but a net's parasitics stay reduced with the load of
# the first timing update, so every output table and input capacitance carried 10 fF more.
rename set_load sdc_set_load
proc set_load {args} {
    sta::parse_port_net_args [lindex $args end] ports nets
    if {[llength $nets]} {
        sdc_set_load {*}[lrange $args 0 end-1] $nets
    }
}
read_constraints 1
set liberty $views_dir/dmap_$corner.lib
write_timing_model -scene $corner -library_name dmap_$corner -cell_name dmap $liberty

# Clock-to-output tables measured at each load index
# write_timing_model reads the driver's own table at the index and leaves out the resistance
# of the wire to the port, so at the slow corner its tables read up to 14 ps low in delay and
# 31 ps in transition at 300 fF (cdec_llr_data[11], 66 ohm). Each table is replaced by the
# routed arrival and slew at the port under that load, nominal like the rest of the view.
# The SPEF is read again for each load, because a net keeps the parasitics reduced with the
# load that its port had before.
set handle [open $liberty]
set text [read $handle]
close $handle
set loads {}
foreach {- axis} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
    foreach value [split $axis ,] {
        lappend loads [string trim $value]
    }
}
set loads [lsort -unique $loads]

unset_timing_derate
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set measured {}
foreach load $loads {
    sdc_set_load $load [all_outputs]
    read_corner_spefs $spefs
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            dict set measured $name $load slew $rf [get_property $port slew_max_$rf]
            set paths [$vertex path_iterator $rf max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
                if {$clock ni $clock_names} continue
                # write_timing_model sets the input delays aside, so paths from ports don't count.
                if {[[lindex [$path pins] 0] instance] eq "NULL"} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set delay [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                set key [list $name $load delay $clock $edge $rf]
                if {![dict exists $measured {*}$key] || $delay > [dict get $measured {*}$key]} {
                    dict set measured {*}$key $delay
                }
            }
            $paths finish
        }
    }
}

# Tables rewritten with the measured values. They include the wire to the port, and the top
# level adds a pin's own capacitance to its net, so every output pin carries none.
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
    }
}
set lines {}
set replaced 0
set edge ""
set direction ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set edge ""
        set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^(\s*)capacitance : } $line -> indent]} {
        set line "${indent}capacitance : 0.0000;"
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set edge ""
        set related ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (rising|falling)_edge;} $line -> kind]} {
        set edge [expr {$kind eq "rising" ? "rise" : "fall"}]
    } elseif {$edge ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        set axis {}
    } elseif {$edge ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
    } elseif {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
        set clock [dict get $clock_of $related]
        set values {}
        foreach load [split $axis ,] {
            set load [string trim $load]
            switch $table {
                cell_rise { set key [list delay $clock $edge rise] }
                cell_fall { set key [list delay $clock $edge fall] }
                rise_transition { set key [list slew rise] }
                fall_transition { set key [list slew fall] }
            }
            if {![dict exists $measured $pin $load {*}$key]} {
                error "views: no $table of $pin from $related at $load pF"
            }
            lappend values [format %.5f [dict get $measured $pin $load {*}$key]]
        }
        set line "${indent}values(\"[join $values ,]\");"
        incr replaced
    }
    lappend lines $line
}
if {$replaced == 0} {
    error "views: no clock-to-output table in $liberty"
}
set handle [open $liberty w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "views $corner: $replaced clock-to-output tables measured at [llength $loads] loads"
report_run "views $corner"
