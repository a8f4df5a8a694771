# Failing setup endpoints of one mode at the slow corner, sorted by cause
source flow/session.tcl

# Classes in order of precedence. A path takes the first class whose pattern matches one of
# its keys: a port at either end (port), the master of the start instance (start_master),
# the endpoint as master/pin (end_pin), or the start or end instance (start, end).
set classes {}
# enhanced decoder link, east edge
lappend classes "east link" port {^edec_}
# core decoder link, north edge
lappend classes "core link" port {^cdec_}
# SRAM read data
lappend classes "macro reads" start_master {^RM_IHPSG13_1P_}
# clock-gate enables
lappend classes "clock-gate enables" end_pin {^sg13g2_s?lgcp_\d+/GATE$}
# Per-group distribution flops, loaded in cycle 2. The reliability copy (product_rel) is
# loaded in cycle 4 and feeds the product, so it is left to that class.
lappend classes "distribution fan-out" start {^u_demap/distribution\.group\[\d+\]\.(held_|dimension|group_step)}
# lane square, cycle 4
lappend classes "square" end {^u_demap/lane\[\d+\]\.metric_lane/square\[\d+\]}
# lane metric, cycle 5
lappend classes "reliability product" end {^u_demap/lane\[\d+\]\.metric_lane/metric\[\d+\]}
# reduction and running maxima, cycles 6 to 11
lappend classes "reducer merge" end {^u_demap/reducer/}

# inputs
foreach name {ODB CLOCKS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_classes: $name is not set"
    }
}
set odb $::env(ODB)
if {![file isfile $odb]} {
    error "timing_classes: no database $odb"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
    error "timing_classes: no SPEF $spef"
}
set clocks $::env(CLOCKS)
if {$clocks ni {propagated ideal}} {
    error "timing_classes: CLOCKS is $clocks, not propagated or ideal"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# MARGIN (ns) also counts the endpoints that pass by less, as those that a shorter period
# or a worse layout would fail first.
set margin [expr {[info exists ::env(MARGIN)] ? double($::env(MARGIN)) : 0.0}]
if {$margin < 0} {
    error "timing_classes: MARGIN is $margin, below 0"
}
set out $::env(OUT)
file delete -force $out
file mkdir [file dirname $out]

load_design $odb {slow}

# Extracted parasitics go in before the constraints, so that the port budgets count from the
# extracted clock arrival, as sign-off reads them.
if {$spef ne ""} {
    read_corner_spefs [dict create slow $spef]

    # every routed net annotated
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
        error "timing_classes: cannot read report_parasitic_annotation"
    }

    # Drivers without loads, such as spare cells and clock loads, are listed too and need no
    # parasitics, so only the nets with a wire and two pins or more are judged.
    set unannotated {}
    foreach line [split $annotation \n] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name ne "" && ![string match "Found *" $name]} {
            dict set unannotated $name 1
        }
    }
    set routed 0
    set missing {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        set pins [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]
        if {[llength $pins] < 2} continue
        incr routed
        foreach pin $pins {
            if {[dict exists $unannotated [string map {\\ {}} $pin]]} {
                lappend missing [$net getName]
                break
            }
        }
    }
    if {$routed == 0} {
        error "timing_classes: $odb has no routed net, so $spef has nothing to annotate"
    }
    if {[llength $missing] || $partial_count} {
        error "timing_classes: $spef leaves [llength $missing] of $routed routed nets unannotated\
            and $partial_count drivers partly annotated, first [lrange $missing 0 4]"
    }
    set parasitics "$spef, $routed of $routed routed nets annotated\
        ($unannotated_count drivers without a routed load and without parasitics)"
    read_constraints [expr {$clocks eq "propagated"}] $mode
} else {
    # The clock nets are known only once the clocks are defined, and a built tree's port
    # budgets count from its estimated arrival, so a propagated reading takes the
    # constraints again after the estimate, as the clock-tree stage does.
    read_constraints 0 $mode
    estimate_parasitics -placement
    if {$clocks eq "propagated"} {
        read_constraints 1 $mode
    }
    set parasitics "estimated from placement"
}

# patterns against the design's names
set block [ord::get_db_block]
set instance_names {}
set master_names {}
set master_pins {}
foreach inst [$block getInsts] {
    lappend instance_names [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {![dict exists $master_names [$master getName]]} {
        dict set master_names [$master getName] 1
        foreach mterm [$master getMTerms] {
            lappend master_pins [$master getName]/[$mterm getName]
        }
    }
}
set port_names [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
set known [dict create \
    port [join $port_names \n] \
    start_master [join [dict keys $master_names] \n] \
    end_pin [join $master_pins \n] \
    start [join $instance_names \n] \
    end [join $instance_names \n]]
foreach {label key pattern} $classes {
    if {![regexp -line -- $pattern [dict get $known $key]]} {
        error "timing_classes: the pattern of $label, $pattern, matches no $key name in $odb"
    }
}

# design WNS and TNS
lassign [corner_slack slow max] worst_slack total_slack
if {abs($worst_slack) > 1e6} {
    error "timing_classes: no constrained setup endpoint in mode $mode"
}
set failing [sta::endpoint_violation_count max]

# worst path of every failing endpoint
# report_checks frees the paths that find_timing_paths returned, so every figure is read
# from them first. An endpoint can be in more than one path group, and its worst path counts.
set endpoints {}
set near 0
if {$failing > 0 || $margin > 0} {
    set path_count [expr {$margin > 0 ? [sta::endpoint_count] : $failing}]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $path_end slack]
        if {$slack >= $margin} continue
        set start [get_property $path_end startpoint]
        set end [$path_end pin]
        set end_name [get_full_name $end]
        if {[dict exists $endpoints $end_name] && [dict get $endpoints $end_name slack] <= $slack} continue

        set keys [dict create port {} start_master {} end_pin {} start {} end {}]
        foreach pin [list $start $end] {
            if {[$pin is_top_level_port]} {
                dict lappend keys port [get_full_name $pin]
            }
        }
        if {![$start is_top_level_port]} {
            dict set keys start [list [get_full_name [$start instance]]]
            dict set keys start_master [list [[[$start instance] cell] name]]
        }
        if {![$end is_top_level_port]} {
            dict set keys end [list [get_full_name [$end instance]]]
            dict set keys end_pin [list [[[$end instance] cell] name]/[get_property $end lib_pin_name]]
        }
        set class other
        foreach {label key pattern} $classes {
            if {[lsearch -regexp [dict get $keys $key] $pattern] >= 0} {
                set class $label
                break
            }
        }
        dict set endpoints $end_name [dict create slack $slack class $class role [$path_end check_role] \
            start_name [get_full_name $start] start $start end $end]
    }
}
set found_failing 0
dict for {name figures} $endpoints {
    if {[dict get $figures slack] < 0} {
        incr found_failing
    }
}
if {$found_failing != $failing} {
    error "timing_classes: $failing endpoints fail, but find_timing_paths gave $found_failing"
}

# class figures, worst first
set ranked [lsort -real -index 1 [lmap {name figures} $endpoints { list $name [dict get $figures slack] }]]
set labels [concat [lmap {label key pattern} $classes { set label }] other]
foreach label $labels {
    dict set count $label 0
    dict set near_count $label 0
    dict set class_total $label 0.0
}
set near_worst {}
set sum 0.0
foreach item $ranked {
    lassign $item name slack
    set label [dict get $endpoints $name class]
    if {$slack >= 0} {
        if {![dict exists $near_worst $label]} {
            dict set near_worst $label $name
        }
        dict incr near_count $label
        continue
    }
    if {[dict get $count $label] == 0} {
        dict set class_worst $label $name
    }
    dict incr count $label
    dict set class_total $label [expr {[dict get $class_total $label] + $slack}]
    set sum [expr {$sum + $slack}]
}
if {$failing > 0 && abs([lindex $ranked 0 1] - $worst_slack) > 0.0005} {
    error "timing_classes: the worst failing endpoint has [lindex $ranked 0 1] ns, the design's WNS is $worst_slack ns"
}
if {abs($sum - min($total_slack, 0.0)) > 0.001 * max(1, $failing)} {
    error "timing_classes: the failing endpoints add up to $sum ns, the design's TNS is $total_slack ns"
}

# header
set lines {}
lappend lines "Failing setup endpoints by cause"
lappend lines ""
lappend lines "database     $odb"
lappend lines "parasitics   $parasitics"
lappend lines "clocks       $clocks"
lappend lines "mode         $mode"
lappend lines "corner       slow ([file tail [platform_liberty slow]])"
set periods [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }]
lappend lines "constraints  $sdc_file ([join $periods {, }])"
lappend lines ""
lappend lines [format "WNS %.3f ns, TNS %.3f ns, %d of %d endpoints failing" \
    $worst_slack $total_slack $failing [sta::endpoint_count]]
lappend lines ""

# class table
set near_heading [format "passing by < %.3f ns, worst" $margin]
lappend lines [format "%-22s %7s %17s %26s   %s" class failing "worst slack (ns)" "total negative slack (ns)" $near_heading]
foreach label $labels {
    set near_text [dict get $near_count $label]
    if {[dict exists $near_worst $label]} {
        append near_text [format ", %+.3f" [dict get $endpoints [dict get $near_worst $label] slack]]
    }
    if {[dict get $count $label] == 0} {
        lappend lines [format "%-22s %7d %17s %26s   %s" $label 0 - - $near_text]
    } else {
        set worst [dict get $endpoints [dict get $class_worst $label] slack]
        lappend lines [format "%-22s %7d %17.3f %26.3f   %s" $label [dict get $count $label] $worst \
            [dict get $class_total $label] $near_text]
    }
}
set near_total [tcl::mathop::+ {*}[dict values $near_count]]
lappend lines [format "%-22s %7d %17s %26.3f   %d" all $failing \
    [expr {$failing ? [format %.3f $worst_slack] : "-"}] $sum $near_total]
lappend lines ""
set summary [lrange $lines 0 end-1]

# worst endpoints that no class takes
if {[dict get $count other] || [dict get $near_count other]} {
    lappend lines "Worst endpoints of class other"
    set shown 0
    foreach item $ranked {
        lassign $item name slack
        if {[dict get $endpoints $name class] ne "other"} continue
        lappend lines [format "  %8.3f  %-8s %s  from %s" $slack [dict get $endpoints $name role] $name \
            [dict get $endpoints $name start_name]]
        if {[incr shown] == 5} break
    }
    lappend lines ""
}

# worst path of each class
# Warnings that the timer repeats while it reports a path go to the log, not into the path.
foreach label $labels {
    if {[dict get $count $label]} {
        set figures [dict get $endpoints [dict get $class_worst $label]]
        lappend lines "==== $label: worst of [dict get $count $label] failing endpoints"
    } elseif {[dict get $near_count $label]} {
        set figures [dict get $endpoints [dict get $near_worst $label]]
        lappend lines "==== $label: none failing, worst of [dict get $near_count $label] passing by less than $margin ns"
    } else {
        continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -from [dict get $figures start] -to [dict get $figures end] \
        -format full -fields {input_pins slew cap} -digits 3
    foreach line [split [string trim [sta::redirect_string_end] \n] \n] {
        if {[string match {\[WARNING *} $line]} {
            puts $line
        } else {
            lappend lines $line
        }
    }
    lappend lines ""
}

set handle [open $out w]
puts $handle [join $lines \n]
close $handle
puts [join $summary \n]
puts "timing_classes: wrote $out"
