# Clock latency of every register and SRAM clock pin of one level, at the slow and fast
# corners, from the view stage's parasitics, in the functional mode.
# usage: BUILD_DIR=build/dmap OUT=file openroad -exit -no_init scripts/clock_pin_dump.tcl
source [file join [file dirname [info script]] .. flow session.tcl]
set out $::env(OUT)

load_design $build_dir/6_final.odb
set spefs {}
foreach corner {slow fast} {
    set file $build_dir/views/dmap_$corner.spef
    if {![file exists $file]} {
        error "clock_pin_dump: no $file"
    }
    dict set spefs $corner $file
}
read_corner_spefs $spefs
read_constraints 1 func

set handle [open $out w]
set count 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] label pins means
    dict for {pin corners} $pins {
        foreach corner {slow fast} {
            puts $handle [format "%s\t%s\t%s\t%.4f" $corner $name [get_full_name $pin] \
                [sta::time_sta_ui [dict get $corners $corner]]]
            incr count
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [macro_clock_pins [$inst getMaster]] {
            foreach corner {slow fast} {
                set latency [pin_latency [$inst getName]/$pin $name $corner]
                if {$latency eq ""} continue
                puts $handle [format "%s\t%s\t%s\t%.4f" $corner $name [$inst getName]/$pin $latency]
                incr count
            }
        }
    }
}
close $handle
if {$count == 0} {
    error "clock_pin_dump: no clock pin"
}
puts "clock_pin_dump: $count latencies in $out"
