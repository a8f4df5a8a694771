# Spare cells for a metal-only fix after tape-out
# Sourced by the placement stage after global placement and ahead of the shared ties, with
# $block set. doc/plan.rst ("Spare cells") gives the mix, the grid and the sizes.
# Every input is tied low (a flop's RESET_B high) on a temporary tie cell, whose loads the
# shared ties then take over within their fanout bound. Outputs stay open. A spare flop's
# clock pin joins its domain's clock, so the tree builder balances it with the registers.

set spare_pitch_um 200.0
set spare_band_rows 4
set spare_edge_um 20.0
set spare_halo_um 15.0
set spare_reach_um 150.0
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_every 8

# every grid cluster, with a multiplexer and an XOR in turn
set spare_light {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1}
set spare_light_turns {sg13g2_xor2_1 sg13g2_mux2_1}

# clusters at the likeliest places of a fix, by the units around them
set spare_heavy {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1
    sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xor2_1
    sg13g2_a21o_1 sg13g2_a21o_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_1
}
set spare_sites {
    core_output {u_demap/core_queue/* u_writeback/u_core_link/*}
    enhanced_output {u_demap/enhanced_queue/* u_demap/llr*}
    enhanced_link {u_writeback/u_enh_link/*}
    write_back {u_writeback/_*}
    reducer {u_demap/reducer/*}
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [$block getDataBase]

# macro boxes, and the logic band between the rows
set macro_boxes {}
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] == [$core yMin] && [$box yMax] > $band_bottom} {
        set band_bottom [$box yMax]
    }
    if {[$box yMax] == [$core yMax] && [$box yMin] < $band_top} {
        set band_top [$box yMin]
    }
}

proc spare_in_macro {x y halo} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 - $halo && $y <= $y1 + $halo} {
            return $box
        }
    }
    return ""
}

# A grid point inside a macro moves to the nearest point beyond the macro's halo.
proc spare_snap {x y} {
    set halo [expr {round($::spare_halo_um * $::dbu)}]
    set box [spare_in_macro $x $y $halo]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set best ""
    foreach point [list [list [expr {$x0 - $halo}] $y] [list [expr {$x1 + $halo}] $y] \
            [list $x [expr {$y0 - $halo}]] [list $x [expr {$y1 + $halo}]]] {
        lassign $point px py
        if {$px <= [$::core xMin] || $px >= [$::core xMax] || $py <= [$::core yMin] || $py >= [$::core yMax]} {
            continue
        }
        if {[spare_in_macro $px $py [expr {$halo - 1}]] ne ""} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

# logic cells after global placement, binned by the reach
set reach [expr {$spare_reach_um * $dbu}]
set logic_points {}
set logic_bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    lappend logic_points [list $x $y]
    dict lappend logic_bins "[expr {int($x / $reach)}],[expr {int($y / $reach)}]" [list $x $y]
}

# distance from a point to the nearest of binned points, or -1 if none is within reach
proc spare_nearest {x y bins} {
    set best -1
    set bin_x [expr {int($x / $::reach)}]
    set bin_y [expr {int($y / $::reach)}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
            if {![dict exists $bins $key]} continue
            foreach point [dict get $bins $key] {
                set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                }
            }
        }
    }
    if {$best > $::reach} {
        return -1
    }
    return $best
}

# Staggered grid, with rows anchored on the band. Every row reaches both core edges, where
# the port buffers stand, and a point with no logic within reach is dropped.
set pitch [expr {$spare_pitch_um * $dbu}]
set row_pitch [expr {double($band_top - $band_bottom) / $spare_band_rows}]
set edge [expr {$spare_edge_um * $dbu}]
set width [expr {[$core dx] - 2 * $edge}]
set columns [expr {max(1, round($width / $pitch))}]
set step [expr {$width / $columns}]
set first_row [expr {-int(ceil(($band_bottom - [$core yMin]) / $row_pitch))}]
set last_row [expr {int(ceil(([$core yMax] - $band_bottom) / $row_pitch))}]
set grid_points {}
for {set row $first_row} {$row <= $last_row} {incr row} {
    set y [expr {round($band_bottom + ($row + 0.5) * $row_pitch)}]
    if {$y <= [$core yMin] || $y >= [$core yMax]} continue
    set xs {}
    if {$row % 2 == 0} {
        for {set column 0} {$column <= $columns} {incr column} {
            lappend xs [expr {[$core xMin] + $edge + $column * $step}]
        }
    } else {
        lappend xs [expr {[$core xMin] + $edge}]
        for {set column 0} {$column < $columns} {incr column} {
            lappend xs [expr {[$core xMin] + $edge + ($column + 0.5) * $step}]
        }
        lappend xs [expr {[$core xMax] - $edge}]
    }
    foreach x $xs {
        set point [spare_snap [expr {round($x)}] $y]
        if {$point eq ""} continue
        if {[spare_nearest {*}$point $logic_bins] < 0} continue
        lappend grid_points $point
    }
}

# sites of the large clusters: the centre of their units' cells
set site_points {}
foreach {site patterns} $spare_sites {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no cell matches the $site site ($patterns)"
    }
    lappend site_points $site [spare_snap [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the clock of a spare flop: cell_clk inside the box of its registers, else core_clk
set cell_clock_net [[$block findBTerm cell_clk] getNet]
set core_clock_net [[$block findBTerm core_clk] getNet]
set cell_box {}
foreach iterm [$cell_clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    if {$cell_box eq ""} {
        set cell_box [list $x $y $x $y]
    } else {
        lassign $cell_box x0 y0 x1 y1
        set cell_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
}
if {$cell_box eq ""} {
    error "spares: no register on cell_clk"
}

# temporary tie cells, whose loads the shared ties regroup
set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_tie_low]
set tie_low_net [odb::dbNet_create $block spare_tie_low_net]
[$tie_low findITerm L_LO] connect $tie_low_net
set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_tie_high]
set tie_high_net [odb::dbNet_create $block spare_tie_high_net]
[$tie_high findITerm L_HI] connect $tie_high_net

# One cluster: its cells side by side in one row from the point, which detailed placement
# then legalizes.
set spare_cells {}
proc spare_cluster {name masters x y} {
    set row_height [[$::db findMaster sg13g2_inv_1] getHeight]
    lassign $::cell_box x0 y0 x1 y1
    set clock_net $::core_clock_net
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set clock_net $::cell_clock_net
    }
    set start_x $x
    set limit [expr {$x + round(40.0 * $::dbu)}]
    foreach master_name $masters {
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set kind [string map {sg13g2_ ""} $master_name]
        set index 0
        while {[$::block findInst spare_${name}_${kind}_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $::block $master spare_${name}_${kind}_$index]
        if {$x + [$master getWidth] > $limit} {
            set x $start_x
            set y [expr {$y + $row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "RESET_B"} {
                $iterm connect $::tie_high_net
            } else {
                $iterm connect $::tie_low_net
            }
        }
        lappend ::spare_cells $inst
    }
}

set index 0
foreach point $grid_points {
    set masters [concat $spare_light [lindex $spare_light_turns [expr {$index % 2}]]]
    if {$index % $spare_flop_every == 0} {
        lappend masters $spare_flop
    }
    spare_cluster [format "g%03d" $index] $masters {*}$point
    incr index
}
foreach {site point} $site_points {
    spare_cluster $site $spare_heavy {*}$point
}

# reach of the clusters over the logic
set cluster_bins {}
foreach cluster [concat $grid_points [dict values $site_points]] {
    lassign $cluster x y
    dict lappend cluster_bins "[expr {int($x / $reach)}],[expr {int($y / $reach)}]" $cluster
}
set worst 0
set unreached 0
foreach point $logic_points {
    set distance [spare_nearest {*}$point $cluster_bins]
    if {$distance < 0} {
        incr unreached
    } else {
        set worst [expr {max($worst, $distance)}]
    }
}
set spare_area 0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d cells in %d grid and %d site clusters, %.1f um2, farthest logic %.1f um from a cluster" \
    [llength $spare_cells] [llength $grid_points] [expr {[llength $site_points] / 2}] \
    [expr {$spare_area / double($dbu * $dbu)}] [expr {$worst / $dbu}]]
if {$unreached} {
    error "spares: $unreached logic cells stand over $spare_reach_um um from the nearest cluster"
}
