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

# Input checks measured at each transition of the pin
# write_timing_model takes each input's setup and hold with an ideal edge at the pin, as
# scalars. A top whose register drives the pin through its own net gives it a real edge,
# and the block's first cells are slower for it: on ECO 1's slow view the view-flat test read
# the input's setup slack 17.6 ps better and its hold slack 21.5 ps worse than the flat
# netlist. Each scalar becomes a table over the pin's transition: the scalar plus the fall of
# the pin's worst slack, for that edge, check and clock, from the ideal edge to the transition.
# The first point is the ideal edge; the others are the cell library's transition points.
set input_slews {0.00000 0.01860 0.09660 0.17400 0.32940 0.64080 1.26300}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set input_ports [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
proc input_slacks {ports} {
    set found {}
    foreach port $ports {
        foreach rf {rise fall} {
            foreach min_max {max min} {
                # The reset ports' bounds put both clocks' paths in one group, so each clock
                # is asked for on its own.
                foreach clock [all_clocks] {
                    foreach path [find_timing_paths -${rf}_from $port -to $clock -path_delay $min_max \
                                      -group_path_count 1] {
                        set slack [get_property $path slack]
                        if {![string is double -strict $slack]} continue
                        set key [list [get_full_name $port] $rf $min_max [get_name $clock]]
                        if {![dict exists $found {*}$key] || $slack < [dict get $found {*}$key]} {
                            dict set found {*}$key $slack
                        }
                    }
                }
            }
        }
    }
    return $found
}
set input_slacks_at {}
foreach slew $input_slews {
    set_input_transition $slew $input_ports
    dict set input_slacks_at $slew [input_slacks $input_ports]
}
set ideal_slacks [dict get $input_slacks_at [lindex $input_slews 0]]
set_input_transition 0.0 $input_ports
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
set inputs_replaced 0
set inputs_kept {}
set edge ""
set check ""
set direction ""
set input_template "input_transition_template"
foreach line [split $text \n] {
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
        lappend lines "${indent}lu_table_template($input_template) \{" \
            "${indent}  variable_1 : constrained_pin_transition;" \
            "${indent}  index_1(\"[join $input_slews {, }]\");" "${indent}\}"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set edge ""
        set check ""
        set direction ""
        set checks_seen {}
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^(\s*)capacitance : } $line -> indent]} {
        set line "${indent}capacitance : 0.0000;"
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set edge ""
        set check ""
        set related ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (rising|falling)_edge;} $line -> kind]} {
        set edge [expr {$kind eq "rising" ? "rise" : "fall"}]
    } elseif {$direction eq "input" && [regexp {timing_type : (setup|hold|recovery|removal)_(rising|falling);} $line -> kind]} {
        set check [expr {$kind in {setup recovery} ? "max" : "min"}]
        set check_clock [dict get $clock_of $related]
        if {[list $check $check_clock] in $checks_seen} {
            error "views: $pin has two $check checks against $check_clock, one slack cannot serve both"
        }
        lappend checks_seen [list $check $check_clock]
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rf]} {
        set key [list $pin $rf $check $check_clock]
        set table_rf ""
        if {[dict exists $ideal_slacks {*}$key]} {
            set line "${indent}${rf}_constraint($input_template) \{"
            set table_rf $rf
        } else {
            # write_timing_model keeps a check that the constraints false-path (scan_en's hold
            # against cell_clk): with no path to measure, the scalar stays.
            lappend inputs_kept "$pin $rf $check $check_clock"
        }
    } elseif {$check ne "" && $table_rf ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent scalar]} {
        set key [list $pin $table_rf $check $check_clock]
        set ideal [dict get $ideal_slacks {*}$key]
        set values {}
        foreach slew $input_slews {
            if {![dict exists $input_slacks_at $slew {*}$key]} {
                error "views: no $check path from $pin ($table_rf) to $check_clock at $slew ns"
            }
            set slack [dict get $input_slacks_at $slew {*}$key]
            lappend values [format %.5f [expr {$scalar + $ideal - $slack}]]
        }
        lappend lines "${indent}index_1(\"[join $input_slews {, }]\");"
        set line "${indent}values(\"[join $values ,]\");"
        incr inputs_replaced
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
if {$inputs_replaced == 0} {
    error "views: no input check in $liberty"
}
set handle [open $liberty w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "views $corner: $replaced clock-to-output tables measured at [llength $loads] loads,\
 $inputs_replaced input checks at [llength $input_slews] transitions"
foreach kept $inputs_kept {
    puts "views $corner: no path, scalar kept: $kept"
}
report_run "views $corner"
