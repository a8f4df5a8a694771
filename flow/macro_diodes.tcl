# Antenna diodes beside the SRAM inputs
# The kit's antenna deck, tightened as the sign-off help for ihp-sg13g2 gives it, credits a
# diode or driver only once the layers that join it to a gate are made. It marked SRAM input
# gates at ratios up to 227 against the limit of 200 on layouts that check_antennas passed,
# since the router's checker takes each SRAM pin's gate area from the abstract. Each SRAM
# input that logic drives therefore gets an sg13g2_antennanp in the first row beyond the
# macro's keep-out, straight in front of its pin, so that its net reaches a diode a few
# microns from the pin. Pins on a tie cell's net are left out: those nets stay inside one
# short tile and the diode would take the tie cell over its fanout limit. So are clock pins,
# whose tree ends in a buffer beside the macro.
# Call before global routing; detailed_placement and global_connect follow.
proc place_macro_diodes {block diode_master report} {
    set db [$block getDataBase]
    set master [$db findMaster $diode_master]
    if {$master eq "NULL"} {
        error "macro diodes: no master $diode_master"
    }
    set diode_pin [$master findMTerm A]
    if {$diode_pin eq "NULL"} {
        error "macro diodes: $diode_master has no pin A"
    }

    # rows as {x_min x_max y_min} in database units
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin]]
    }
    set row_height [$master getHeight]
    set width [$master getWidth]

    set placed 0
    set skipped_tie 0
    set skipped_clock 0
    set handle [open $report w]
    puts $handle [format "%-28s %-22s %12s %12s" macro pin "x (um)" "y (um)"]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro_box [$inst getBBox]
        set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"
                || [string match "*CLK" [[$iterm getMTerm] getName]]} {
                incr skipped_clock
                continue
            }
            set tie 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
                    set tie 1
                }
            }
            if {$tie} {
                incr skipped_tie
                continue
            }

            # the nearest row on the pin's side of the macro, spanning the pin's x
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set below [expr {$pin_y < $macro_middle}]
            set best ""
            set best_distance 0
            foreach row $rows {
                lassign $row x_min x_max y_min
                if {$pin_x < $x_min || $pin_x + $width > $x_max} {
                    continue
                }
                if {$below} {
                    set distance [expr {$pin_y - ($y_min + $row_height)}]
                } else {
                    set distance [expr {$y_min - $pin_y}]
                }
                if {$distance < 0} {
                    continue
                }
                if {$best eq "" || $distance < $best_distance} {
                    set best $y_min
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                error "macro diodes: no row in front of [$inst getName]/[[$iterm getMTerm] getName]"
            }

            set name "macro_diode_[$inst getName]_[[$iterm getMTerm] getName]"
            regsub -all {[\[\]./]} $name _ name
            set diode [odb::dbInst_create $block $master $name]
            [$diode findITerm A] connect $net
            $diode setLocation $pin_x $best
            $diode setPlacementStatus PLACED
            puts $handle [format "%-28s %-22s %12.3f %12.3f" [$inst getName] [[$iterm getMTerm] getName] \
                [expr {double($pin_x) / $dbu}] [expr {double($best) / $dbu}]]
            incr placed
        }
    }
    puts $handle "diodes placed $placed, tie-cell pins left out $skipped_tie, clock pins left out $skipped_clock"
    close $handle
    if {$placed == 0} {
        error "macro diodes: no SRAM input found"
    }
    return $placed
}
