# Release 1.2's metal-only ECO 1 on release 1.1's spare cells: a field of -32 on either
# extrinsic link becomes a prior of 0. Kept as the spare-mapping script for a later
# metal-only ECO, which copies it and replaces the patch below; make does not run it.
#
# The clip reads each 6-bit field from its pin registers. Only -32 (100000) has the sign
# bit set with the five bits below it all clear, so the fix gives the clip a new sign bit,
# sign AND (any of bits 0 to 4). An erased field then reads as 0 and clips to 0, and every
# other value reads as before. Each field takes five spares:
#   low  = NOR2(bit 0, bit 1)
#   high = NOR2(bit 2, bit 3)
#   any  = NAND2(low, high)               bits 0 to 3, any set
#   top  = MUX2(S bit 4, A0 bit 4, A1 sign)   sign AND bit 4
#   sign = A21O(A1 sign, A2 any, B1 top)  the clip's new sign bit
# The sign register keeps its scan path, and every other load of it moves to the new net.
source [file join [file dirname [info script]] .. flow session.tcl]

set start_odb $::env(START_ODB)
load_design $start_odb
read_constraints 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set tie_masters {sg13g2_tielo sg13g2_tiehi}

# pin registers of both links, six bits a field
set fields {}
set link_bits {u_core_link 12 u_enh_link 48}
foreach inst [$block getInsts] {
    if {![regexp {^u_writeback/(u_core_link|u_enh_link)[./]beat_data\\?\[(\d+)\\?\]} [$inst getName] -> link bit]} {
        continue
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        error "eco1: [$inst getName] has no Q net"
    }
    dict set fields $link [expr {$bit / 6}] [expr {$bit % 6}] [list $inst [$q getNet]]
}
dict for {link bits} $link_bits {
    if {![dict exists $fields $link] || [dict size [dict get $fields $link]] != $bits / 6} {
        error "eco1: $link has no $bits pin registers"
    }
    dict for {field regs} [dict get $fields $link] {
        if {[dict size $regs] != 6} {
            error "eco1: $link field $field has [dict size $regs] registers"
        }
    }
}

# free spares: every input on a tie net and the output open
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set open 0
            }
        } elseif {$net eq "NULL"} {
            set open 0
        } else {
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $tie_masters} {
                    set tied 1
                }
            }
            if {!$tied} {
                set open 0
            }
        }
    }
    if {$open} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

proc nearest_spare {master x y} {
    set best ""
    foreach inst [dict get $::free $master] {
        lassign [$inst getLocation] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        error "eco1: no free $master left"
    }
    set inst [lindex $best 0]
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
    return $inst
}

# A load stays on the old sign bit if it is the next flop's scan input, or a delay cell
# or buffer that leads only to scan inputs.
proc scan_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(dlygate|buf_)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![scan_load $load]} {
                return 0
            }
        }
    }
    return 1
}

proc free_input {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
        $iterm disconnect
    }
}

proc use_spare {inst pins output_net} {
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        free_input $iterm
        $iterm connect $net
        dict set ::touched [$net getName] $net
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    $output connect $output_net
    $inst setDoNotTouch 1
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::touched $name $net
    return $net
}

# Global routing opens before the edits, so that only the changed nets are routed again.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set touched {}
set used [open $reports/eco1_spares_used.txt w]
puts $used [join {spare master x_um y_um link field role} \t]
set summary [open $reports/6_eco1.rpt w]
set template {
    low  sg13g2_nor2_1  {A 0 B 1}
    high sg13g2_nor2_1  {A 2 B 3}
    any  sg13g2_nand2_1 {A low B high}
    top  sg13g2_mux2_1  {S 4 A0 4 A1 5}
    sign sg13g2_a21o_1  {A1 5 A2 any B1 top}
}

dict for {link link_fields} $fields {
    dict for {field regs} $link_fields {
        # centre of the field's registers
        set sum_x 0
        set sum_y 0
        set bit_nets {}
        foreach bit {0 1 2 3 4 5} {
            lassign [dict get $regs $bit] inst net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            dict set bit_nets $bit $net
        }
        set x [expr {$sum_x / 6.0}]
        set y [expr {$sum_y / 6.0}]
        set sign_net [dict get $bit_nets 5]

        # loads of the sign bit that move to the new one
        set moved {}
        foreach iterm [$sign_net getITerms] {
            if {[$iterm isInputSignal] && ![scan_load $iterm]} {
                lappend moved $iterm
            }
        }
        if {![llength $moved]} {
            error "eco1: $link field $field: the sign bit has no clip load"
        }

        # the five gates
        set nets $bit_nets
        set prefix eco1_${link}_f${field}
        foreach {role master pins} $template {
            set spare [nearest_spare $master $x $y]
            set net [new_net ${prefix}_$role]
            dict set nets $role $net
            set connections {}
            foreach {pin source} $pins {
                lappend connections $pin [dict get $nets $source]
            }
            use_spare $spare $connections $net
            lassign [$spare getLocation] sx sy
            puts $used [join [list [$spare getName] $master [format %.2f [expr {$sx / double($dbu)}]] \
                [format %.2f [expr {$sy / double($dbu)}]] $link $field $role] \t]
            puts $summary [format "%s field %d %-4s %-28s %6.1f um from the registers" $link $field $role \
                [$spare getName] [expr {hypot($sx - $x, $sy - $y) / $dbu}]]
        }

        set new_sign [dict get $nets sign]
        foreach iterm $moved {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $new_sign
            $inst setDoNotTouch $held
        }
        puts $summary [format "%s field %d: %d clip loads moved to %s" $link $field [llength $moved] [$new_sign getName]]
    }
}
close $used

# A tie cell whose every load was a used spare keeps its output net with no load, so that
# the netlist still holds it as the base layers do.
set ties_unloaded 0
dict for {name net} $touched {
    set loads 0
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
            set tied 1
        }
    }
    if {$tied && $loads == 0} {
        incr ties_unloaded
    }
}

# nets whose pins changed lose their wires and are routed again
set fanout_limit [expr {int([liberty_attribute [platform_liberty slow] default_max_fanout])}]
dict for {name net} $touched {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $fanout_limit} {
        error "eco1: $name reaches $loads loads, over the fanout limit of $fanout_limit"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $summary "tie cells left without a load: $ties_unloaded"
puts $summary "nets routed again: [dict size $touched]"
flush $summary
global_route -end_incremental -congestion_report_file $reports/6_eco1_congestion.rpt

# Antennas are mended in metal alone, since the base layers take no diode. A net that
# breaks the rule first gets the jumpers of repair_antennas. Those need the layer above
# to run the same way, which Metal4 under Metal5 doesn't, so where the guides stay as they
# were the net is given new ones: its other pins in one box on Metal1 to Metal4, a
# vertical run on Metal4 in the driver's column and a horizontal run on Metal3 in the
# failing pin's row. The long run then joins the driver on the layer where it reaches the
# failing gate. The router keeps a routed net as it stands, so such a net loses its wire.
proc antenna_violations {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    set net ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} {
                error "eco1: unparsed antenna report $file"
            }
            dict set found $net $pin 1
        }
    }
    return $found
}

proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $guides
}

proc add_guide {net layer via x0 y0 x1 y1} {
    set tech [[ord::get_db] getTech]
    set via_layer NULL
    if {$via ne ""} {
        set via_layer [$tech findLayer $via]
    }
    odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

proc antenna_guides {net failing_pins} {
    set grid [[ord::get_db_block] getGCellGrid]
    set origin_x [lindex [$grid getGridX] 0]
    set origin_y [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridX] 1] - $origin_x}]
    if {[lindex [$grid getGridY] 1] - $origin_y != $pitch} {
        error "eco1: the gcells are not square"
    }
    set near_x {}
    set near_y {}
    set far {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set x [expr {$origin_x + (($x - $origin_x) / $pitch) * $pitch}]
        set y [expr {$origin_y + (($y - $origin_y) / $pitch) * $pitch}]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        }
        if {[string map {\\ ""} $name] in [lmap pin $failing_pins {string map {\\ ""} $pin}]} {
            lappend far [list $x $y]
        } else {
            lappend near_x $x
            lappend near_y $y
        }
    }
    if {![llength $far] || ![info exists driver]} {
        error "eco1: [$net getName] has no driver or no failing pin among its pins"
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set x0 [tcl::mathfunc::min {*}$near_x]
    set y0 [tcl::mathfunc::min {*}$near_y]
    set x1 [expr {[tcl::mathfunc::max {*}$near_x] + $pitch}]
    set y1 [expr {[tcl::mathfunc::max {*}$near_y] + $pitch}]
    foreach layer {Metal1 Metal2 Metal3 Metal4} via {Metal2 Metal3 Metal4 Metal4} {
        add_guide $net $layer $via $x0 $y0 $x1 $y1
    }
    lassign $driver column row
    foreach point $far {
        lassign $point far_x far_y
        add_guide $net Metal4 Metal3 $column [expr {min($y0, $far_y)}] [expr {$column + $pitch}] \
            [expr {max($y1, $far_y + $pitch)}]
        add_guide $net Metal3 Metal4 [expr {min($column, $far_x)}] $far_y [expr {max($column, $far_x) + $pitch}] \
            [expr {$far_y + $pitch}]
        foreach layer {Metal1 Metal2 Metal3} via {Metal2 Metal3 Metal3} {
            add_guide $net $layer $via $far_x $far_y [expr {$far_x + $pitch}] [expr {$far_y + $pitch}]
        }
    }
}

detailed_route -output_drc $reports/6_eco1_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/6_eco1_antenna.rpt] && $rounds < 3} {
    incr rounds
    set violations [antenna_violations $reports/6_eco1_antenna.rpt]
    if {![dict size $violations]} {
        error "eco1: antenna report $reports/6_eco1_antenna.rpt names no net"
    }
    set before {}
    dict for {name pins} $violations {
        dict set before $name [guide_list [$block findNet $name]]
    }
    repair_antennas -jumper_only
    dict for {name pins} $violations {
        set net [$block findNet $name]
        if {[guide_list $net] ne [dict get $before $name]} {
            puts $summary "antenna round $rounds: $name, jumpers inserted"
        } else {
            antenna_guides $net [dict keys $pins]
            puts $summary "antenna round $rounds: $name, no jumper; Metal4 from the driver and Metal3 to [join [dict keys $pins] {, }]"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    flush $summary
    detailed_route -output_drc $reports/6_eco1_drc.rpt -verbose 1
}
puts $summary "antenna rounds: $rounds"
if {[check_antennas -report_file $reports/6_eco1_antenna.rpt]} {
    error "eco1: antenna violations left after $rounds rounds; see $reports/6_eco1_antenna.rpt"
}
check_placement
write_db $build_dir/6_eco1.odb

# timing and limits on the extracted result
read_corner_spefs [extract_corners $build_dir/6_eco1]
report_slack_summary $summary eco1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco1_electrical.rpt
set handle [open $reports/6_eco1_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $handle]]
close $handle
puts $summary "electrical violations: $electrical"
close $summary
if {$electrical} {
    error "eco1: $electrical electrical violations; see $reports/6_eco1_electrical.rpt"
}
# Pins and scan chains are the release's, and later steps read their reports here.
foreach report {edec_pin_order.txt scan_chains.txt} {
    file copy -force [file join [file dirname $start_odb] reports $report] $reports/$report
}
report_run "eco1"
