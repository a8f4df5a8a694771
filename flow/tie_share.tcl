# Shared tie cells
# The floorplan gives each tie load a tie cell of its own (repair_tie_fanout), which is about
# 5,000 cells for the flops without a reset alone. Once global placement has put the loads
# in place, the loads of each tie kind are grouped by location and each group gets one tie
# cell at its centre: at most max_loads loads, all inside one square tile of tile_um.
# A tie net never switches and its cell has no timing arc, so no slew limit applies to it;
# the bounds come from the library's fanout limit of 8 and from keeping each net short
# (doc/plan.rst, "Tie cells", gives the numbers).
# Nets that reach a port keep their own tie cell. No logic changes: every load stays on the
# same constant.
proc share_ties {block max_loads tile_um} {
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {round($tile_um * $dbu)}]
    set db [$block getDataBase]
    set before 0
    set after 0
    foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "share_ties: no master $master_name"
        }
        set loads {}
        set old_insts {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} {
                continue
            }
            incr before
            set net [[$inst findITerm $port] getNet]
            if {$net eq "NULL"} {
                error "share_ties: [$inst getName] drives no net"
            }
            if {[llength [$net getBTerms]] > 0} {
                incr after
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list [expr {$x / $tile}] [expr {$y / $tile}] $x $y $iterm]
            }
            lappend old_insts $inst $net
        }
        foreach {inst net} $old_insts {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }

        # group by tile, then by row and column inside the tile
        set loads [lsort -integer -index 2 $loads]
        set loads [lsort -integer -index 3 $loads]
        set loads [lsort -integer -index 0 $loads]
        set loads [lsort -integer -index 1 $loads]
        set groups {}
        set group {}
        set key {}
        foreach load $loads {
            set load_key [lrange $load 0 1]
            if {$load_key ne $key || [llength $group] == $max_loads} {
                if {[llength $group] > 0} {
                    lappend groups $group
                }
                set group {}
                set key $load_key
            }
            lappend group $load
        }
        if {[llength $group] > 0} {
            lappend groups $group
        }

        set index 0
        set width [$master getWidth]
        set height [$master getHeight]
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 2]
                incr sum_y [lindex $load 3]
            }
            set name ${master_name}_shared_$index
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $inst setLocation [expr {$sum_x / [llength $group] - $width / 2}] \
                [expr {$sum_y / [llength $group] - $height / 2}]
            $inst setPlacementStatus PLACED
            [$inst findITerm $port] connect $net
            foreach load $group {
                [lindex $load 4] connect $net
            }
            incr index
            incr after
        }
        puts [format "share_ties: %s, %d loads on %d cells" $master_name [llength $loads] $index]
    }
    puts "share_ties: $before tie cells before, $after after"
    return [list $before $after]
}
