# Hand-off constraints of one mode, written out as plain SDC for the final netlist
source [file join [file dirname [info script]] session.tcl]
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# A top level reads one SDC a mode for all its corners, so the three corners are loaded
# together and each port budget takes the register nearest the mean arrival at all of them.
# Sign-off times each corner alone and can take another register of about the same latency.
set corners {slow typ fast}
load_design $build_dir/6_final.odb $corners
set spefs {}
foreach corner $corners {
    dict set spefs $corner $build_dir/views/dmap_$corner.spef
}
read_corner_spefs $spefs
read_constraints 1 $mode

set written $handoff_dir/dmap_$mode.sdc.written
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

# The written file loses the source's comments, so it points to them.
set handle [open $handoff_dir/dmap_$mode.sdc w]
puts $handle "# dmap, mode $mode: constraints/dmap.sdc as read on the final database, for the netlist dmap.v"
puts $handle "# The reasons for each exception are in constraints/dmap.sdc. Port delays count from the"
puts $handle "# clock arrival at a reference register, the one nearest the mean arrival of its clock's"
puts $handle "# registers at every corner. Latencies from the clock port, in ns:"

# reference registers against the mean
foreach reference [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $reference ,] clock label
    lassign [::clock_arrival::measure $clock] name sinks means
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($reference) vertices] 0] rise 1] $clock]
    set fields {}
    foreach corner $corners {
        lappend fields [format "%s %.3f (mean %.3f)" $corner \
            [sta::time_sta_ui [dict get $arrival $corner]] [sta::time_sta_ui [dict get $means $corner]]]
    }
    puts $handle "#   $clock at $label: [join $fields {, }]"
}
puts -nonewline $handle $text
close $handle
