# Spare cells of the final database against the placed one
# usage: PLACE_ODB=... FINAL_ODB=... REPORT_DIR=... openroad -exit -no_init scripts/check_spares.tcl
# Writes spares.txt (every spare) and spares_table.txt (count by type and region) to
# REPORT_DIR. Fails when a spare is missing or resized, has moved since placement, drives a
# load, or has an input that is not on a shared tie cell of the right level within the
# fanout bound (a flop's clock pin on a clock tree net instead).

set failures {}
proc failure {message} {
    lappend ::failures $message
    puts "spares: $message"
}
foreach name {PLACE_ODB FINAL_ODB REPORT_DIR} {
    if {![info exists ::env($name)]} {
        puts "spares: FAIL ($name is not set)"
        exit 1
    }
}
foreach file [list $::env(PLACE_ODB) $::env(FINAL_ODB)] {
    if {![file isfile $file]} {
        puts "spares: FAIL (missing $file)"
        exit 1
    }
}
set tie_max_loads 8

# spares as placement left them
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(PLACE_ODB)
set placed {}
foreach inst [[[$placed_db getChip] getBlock] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
odb::dbDatabase_destroy $placed_db
if {[dict size $placed] == 0} {
    puts "spares: FAIL (no spare cell in $::env(PLACE_ODB))"
    exit 1
}

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# regions: the band between the macro rows and the core above and below it, in thirds
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
    if {[$box yMax] == [$core yMax]} {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
proc region {x y} {
    set third [expr {min(2, int(3.0 * ($x - [$::core xMin]) / [$::core dx]))}]
    set side [lindex {west centre east} $third]
    if {$y >= $::band_top} {
        return "north $side"
    } elseif {$y < $::band_bottom} {
        return "south $side"
    }
    return "band $side"
}

# the level a tie net holds, from its driver
proc tie_level {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        switch [[[$iterm getInst] getMaster] getName] {
            sg13g2_tiehi { return 1 }
            sg13g2_tielo { return 0 }
        }
    }
    return ""
}

set list_handle [open $::env(REPORT_DIR)/spares.txt w]
puts $list_handle [format "%-28s %-18s %10s %10s %-4s %-14s %s" name type x_um y_um orient region clock]
set counts {}
set types {}
set regions {}
set area 0
foreach name [lsort [dict keys $placed]] {
    lassign [dict get $placed $name] master_name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        failure "$name is missing"
        continue
    }
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
        failure "$name is now [$master getName], placed as $master_name"
    }
    lassign [$inst getLocation] final_x final_y
    if {$final_x != $x || $final_y != $y || [$inst getOrient] ne $orient} {
        failure [format "%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
            [expr {double($final_x) / $dbu}] [expr {double($final_y) / $dbu}] [$inst getOrient]]
    }
    set clock -
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                failure "$name/$pin drives net [$net getName]"
            }
            continue
        }
        if {![$iterm isInputSignal]} continue
        if {$net eq "NULL"} {
            failure "$name/$pin is unconnected"
            continue
        }
        if {$pin eq "CLK"} {
            if {[$net getSigType] ne "CLOCK"} {
                failure "$name/$pin is on [$net getName], which is not a clock net"
            }
            set clock [$net getName]
            continue
        }
        set wanted [expr {$pin eq "RESET_B" ? 1 : 0}]
        set level [tie_level $net]
        if {$level eq ""} {
            failure "$name/$pin is on [$net getName], which no tie cell drives"
        } elseif {$level != $wanted} {
            failure "$name/$pin is tied to $level, not $wanted"
        } elseif {[llength [$net getITerms]] - 1 > $tie_max_loads} {
            failure "$name/$pin shares a tie cell with [expr {[llength [$net getITerms]] - 1}] loads"
        }
    }
    set type [string map {sg13g2_ ""} [$master getName]]
    set where [region $final_x $final_y]
    dict incr counts "$where,$type"
    if {$type ni $types} { lappend types $type }
    if {$where ni $regions} { lappend regions $where }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    puts $list_handle [format "%-28s %-18s %10.3f %10.3f %-4s %-14s %s" $name $type \
        [expr {double($final_x) / $dbu}] [expr {double($final_y) / $dbu}] [$inst getOrient] $where $clock]
}
close $list_handle

# spares that placement did not make
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $placed [$inst getName]]} {
        failure "[$inst getName] was not placed by the placement stage"
    }
}

# count by type and region
set types [lsort $types]
set table [open $::env(REPORT_DIR)/spares_table.txt w]
set line [format "%-14s" region]
foreach type $types { append line [format " %9s" $type] }
puts $table "$line [format %9s all]"
set totals {}
foreach where [lsort $regions] {
    set line [format "%-14s" $where]
    set sum 0
    foreach type $types {
        set count [expr {[dict exists $counts "$where,$type"] ? [dict get $counts "$where,$type"] : 0}]
        append line [format " %9d" $count]
        dict incr totals $type $count
        incr sum $count
    }
    puts $table "$line [format %9d $sum]"
}
set line [format "%-14s" all]
foreach type $types { append line [format " %9d" [dict get $totals $type]] }
puts $table "$line [format %9d [dict size $placed]]"
puts $table [format "area %.1f um2" $area]
close $table
puts [exec cat $::env(REPORT_DIR)/spares_table.txt]

if {[llength $failures]} {
    puts "spares: FAIL ([llength $failures] problems)"
    exit 1
}
puts "spares: PASS ([dict size $placed] spares as placed, outputs open, inputs tied)"
