# Session setup shared by the layout stages: threads, corners, RC and constraints
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dmap_100mhz"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/dmap.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build_dir/reports
set_thread_count $threads
set stage_start [clock seconds]

source [file join [file dirname [info script]] kit.tcl]
load_kit ihp
set platform $kit(platform)

# Global placement's target density: the floorplan checks that the cells fit the rows at it.
set placement_density 0.5

# Shared tie cells (flow/tie_share.tcl): at most the library's fanout limit in loads,
# inside one tile of 40 um.
set tie_max_loads [expr {int([liberty_attribute [platform_liberty slow] default_max_fanout])}]
set tie_tile_um 40.0

# wall time and peak memory of the session
proc report_run {stage} {
    set handle [open /proc/[pid]/status]
    regexp -line {^VmHWM:\s+(\d+)} [read $handle] -> peak
    close $handle
    set line [format "%s: %d s, peak memory %.2f GB, %d threads" $stage \
        [expr {[clock seconds] - $::stage_start}] [expr {$peak / 1048576.0}] $::threads]
    puts $line
    set handle [open $::build_dir/reports/run_times.rpt a]
    puts $handle "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
    close $handle
}

# Corners as sign-off reads them, then the database. Liberty goes first, so that the tools
# find each library cell's master. The SRAM Liberty comes from the PDK, because the
# platform's copy gives the read data's max_capacitance in farads, which repair would chase.
proc load_design {odb {corners {slow fast}}} {
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $odb
    set macros {}
    foreach lib [$scratch getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    odb::dbDatabase_destroy $scratch

    define_corners {*}$corners
    foreach corner $corners {
        set cell_liberty [platform_liberty $corner]
        read_liberty -corner $corner $cell_liberty
        foreach master $macros {
            read_liberty -corner $corner [macro_liberty $master $cell_liberty]
        }
    }
    read_db $odb
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::kit(clock_rc_layer)
}

set dont_use_cells [platform_setting DONT_USE_CELLS]

# The SDC picks its mode from MODE, flow unless another is named, and its port budgets
# from the tree once it is built.
proc read_constraints {tree_built {mode flow}} {
    set ::clock_tree_built $tree_built
    set ::MODE $mode
    set ::env(MODE) $mode
    uplevel #0 [list source $::sdc_file]
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# worst slack and total negative slack of one corner, in ns
proc corner_slack {corner min_max} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    return [list $worst $total]
}

proc report_slack_summary {handle stage} {
    foreach {corner min_max label} {slow max setup fast min hold slow min hold fast max setup} {
        lassign [corner_slack $corner $min_max] worst total
        puts $handle [format "%-10s %-6s %-5s WNS %8.3f ns  TNS %10.3f ns" $stage $label $corner $worst $total]
    }
}

# clock latency of a pin's rising edge at one corner, in ns
proc pin_latency {pin clock corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# Registers at the ends of port paths, by instance name. The scan enable and test mode
# reach every register, but the functional mode holds them constant, and in scan shift
# the window around the mean is 800 ps, so they are left out.
proc port_registers {} {
    set skipped [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    lappend skipped scan_en test_mode
    set found {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $skipped} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[$pin instance] ne "NULL"} {
                dict set found [get_full_name [$pin instance]] 1
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[$pin instance] ne "NULL"} {
                dict set found [get_full_name [$pin instance]] 1
            }
        }
    }
    return $found
}

# A macro's clock pins, from its Liberty. The wrappers tie the SRAMs' BIST clock, so only
# the functional clock has an arrival.
proc macro_clock_pins {master} {
    set pins {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
        if {[get_property $pin is_clock]} {
            lappend pins [get_name $pin]
        }
    }
    return [lsort -unique $pins]
}

# register latency against the mean, port registers apart, and the SRAM clock lead
proc report_clocks {file} {
    set handle [open $file w]
    set at_ports [port_registers]
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            lassign [::clock_arrival::measure $name] label pins means
            if {![dict exists $means $corner]} continue
            set mean [sta::time_sta_ui [dict get $means $corner]]
            set all {}
            set ports {}
            dict for {pin corners} $pins {
                set latency [sta::time_sta_ui [dict get $corners $corner]]
                lappend all $latency
                if {[dict exists $at_ports [get_full_name [$pin instance]]]} {
                    lappend ports $latency
                }
            }
            foreach {label times} [list registers $all "port registers" $ports] {
                if {![llength $times]} continue
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                puts $handle [format "%-5s %-9s %-15s %5d  mean %.3f  min %.3f (%+.3f)  max %.3f (%+.3f) ns" \
                    $corner $name $label [llength $times] $mean $low [expr {$low - $mean}] $high [expr {$high - $mean}]]
            }
            if {$corner eq "slow"} {
                set worst 0
                set worst_pin ""
                dict for {pin corners} $pins {
                    set slew [get_property $pin slew_max]
                    if {$slew > $worst} {
                        set worst $slew
                        set worst_pin [get_full_name $pin]
                    }
                }
                puts $handle [format "any   %-9s register clock pin slew at most %.3f ns (%s)" $name $worst $worst_pin]
            }
            foreach inst [[ord::get_db_block] getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                foreach pin [macro_clock_pins [$inst getMaster]] {
                    set latency [pin_latency [$inst getName]/$pin $name $corner]
                    if {$latency eq ""} continue
                    puts $handle [format "%-5s %-9s %-28s latency %.3f  lead over the mean %.3f ns" \
                        $corner $name [$inst getName] $latency [expr {$mean - $latency}]]
                }
            }
        }
    }
    close $handle
}

# Parasitics as sign-off extracts them: the platform's rules (nominal), the cut resistance
# of the technology LEF, and the capacitance scaled to each corner by the spread of the
# kit's other rule sets. Extraction drops the router's patches, so the database must be
# written before this runs.
proc extract_corners {prefix {corners {slow fast}}} {
    set handle [open [platform_setting TECH_LEF]]
    set layer ""
    set cut 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $handle

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [platform_setting RCX_RULES]
    write_spef $prefix.nominal.spef
    set handle [open $prefix.nominal.spef]
    set text [read $handle]
    close $handle
    file delete $prefix.nominal.spef

    # The layout is flat, so a slash inside a name is no hierarchy divider.
    set header [string range $text 0 [string first "*D_NET" $text]]
    if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
        regsub {\*DIVIDER /} $text {*DIVIDER |} text
    }
    set scale $::kit(capacitance_scale)
    set files {}
    foreach corner $corners {
        set handle [open ${prefix}_$corner.spef w]
        regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scale $corner] PF" scaled
        puts -nonewline $handle $scaled
        close $handle
        dict set files $corner ${prefix}_$corner.spef
    }
    return $files
}

proc read_corner_spefs {files} {
    dict for {corner file} $files {
        set handle [open $file]
        set header [read $handle 4000]
        close $handle
        regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
        sta::set_path_divider $divider
        read_spef -corner $corner $file
        sta::set_path_divider /
    }
}
