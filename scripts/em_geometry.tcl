# Supply geometry for the electromigration check: every wire, via and pin shape of VDD and VSS
# usage: ODB=... OUT=... openroad -exit -no_init scripts/em_geometry.tcl
foreach name {ODB OUT} {
    if {![info exists ::env($name)]} {
        error "em_geometry: $name is not set"
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(OUT) w]
puts $handle "net\tkind\tlayer\txmin\tymin\txmax\tymax\tcuts\tbottom\ttop"

proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

proc put_box {net kind layer box {cuts 0} {bottom -} {top -}} {
    puts $::handle [join [list $net $kind $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        $cuts $bottom $top] "\t"]
}

# cut layer and cut count of a via
proc via_cuts {box} {
    set via [$box getBlockVia]
    if {$via ne "NULL" && [$via hasParams]} {
        set params [$via getViaParams]
        return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}] \
            [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
    }
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    set cut_layer ""
    set cuts 0
    foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
            set cut_layer [[$shape getTechLayer] getName]
            incr cuts
        }
    }
    return [list $cut_layer $cuts [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}


# pin shapes of a master placed as an instance: {layer rect} pairs
proc placed_pin_boxes {inst mterm} {
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    switch $orient {
        R0 {set sign_x 1; set sign_y 1}
        MX {set sign_x 1; set sign_y -1}
        MY {set sign_x -1; set sign_y 1}
        R180 {set sign_x -1; set sign_y -1}
        default {error "em_geometry: [$inst getName] has orientation $orient"}
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} {
                continue
            }
            set x0 [expr {$origin_x + $sign_x * [$box xMin]}]
            set x1 [expr {$origin_x + $sign_x * [$box xMax]}]
            set y0 [expr {$origin_y + $sign_y * [$box yMin]}]
            set y1 [expr {$origin_y + $sign_y * [$box yMax]}]
            lappend boxes [list [[$box getTechLayer] getName] \
                [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]]
        }
    }
    return $boxes
}

set counts {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "em_geometry: no net $net_name"
    }

    # special wiring
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [via_cuts $box] cut_layer cuts bottom top
                if {$cut_layer eq "" || $cuts == 0} {
                    error "em_geometry: a via of $net_name at [um [$box xMin]] [um [$box yMin]] has no cut"
                }
                put_box $net_name via $cut_layer $box $cuts $bottom $top
                dict incr counts $net_name,via
            } else {
                put_box $net_name wire [[$box getTechLayer] getName] $box
                dict incr counts $net_name,wire
            }
        }
    }

    # block pins
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                put_box $net_name pin [[$box getTechLayer] getName] $box
                dict incr counts $net_name,pin
            }
        }
    }

    # supply pins of the macros, in the block's coordinates
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach box [placed_pin_boxes $inst [$iterm getMTerm]] {
            put_box $net_name macro_pin [lindex $box 0] [lindex $box 1]
            dict incr counts $net_name,macro_pin
        }
    }
}
close $handle
puts "em_geometry: $counts"
