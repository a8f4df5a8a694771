# Buffer tree for a high-fanout control net, built by location
#
# repair_design meets the kit's fanout limit of 8 on such a net by a string of buffers,
# each driving seven loads and the next buffer: on scan_en (about 5,400 loads) that was
# over a hundred stages and 40 ns at the slow corner, against the 24 ns that the shift
# mode gives it. This tree splits the loads by recursive bisection of their locations
# into groups of at most `fanout`, puts a buffer at the centre of each group, and repeats
# on the buffers until the driver has at most `fanout` loads. Electrical repair then
# works on short, balanced nets.

proc fanout_tree_groups {points fanout} {
    set count [llength $points]
    if {$count <= $fanout} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    # The first part takes whole groups, so that only the last group of a level is short.
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set split [expr {(($groups + 1) / 2) * $fanout}]
    return [concat [fanout_tree_groups [lrange $points 0 [expr {$split - 1}]] $fanout] \
        [fanout_tree_groups [lrange $points $split end] $fanout]]
}

# Returns the number of buffers that it added.
proc fanout_tree {block net_name master_name fanout prefix} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "fanout_tree: no net $net_name"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "fanout_tree: no cell $master_name"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set added 0
    set level 0
    while {[llength $loads] > $fanout} {
        set next {}
        foreach group [fanout_tree_groups $loads $fanout] {
            set x 0
            set y 0
            foreach point $group {
                incr x [lindex $point 1]
                incr y [lindex $point 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set name "${prefix}_${level}_$added"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $branch
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            lappend next [list [$buffer findITerm A] $x $y]
            incr added
        }
        set loads $next
        incr level
    }
    puts "fanout_tree: $net_name gets $added buffers in $level levels"
    return $added
}
