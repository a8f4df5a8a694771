# Enhanced link pin order and hand-off netlists, from the final database
source [file join [file dirname [info script]] session.tcl]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

load_design $build_dir/6_final.odb slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# enhanced link pins on the final database, south to north
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {![string match edec_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMax] != [$die xMax]} {
        error "handoff: [$bterm getName] is not on the east edge"
    }
    lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName]]
}
set pins [lsort -real -index 2 $pins]

# The table is derived from the final database, and the floorplan stage wrote the same
# order, which the integration notes print. A pin that moved since means one of them is stale.
set handle [open $build_dir/reports/edec_pin_order.txt]
set planned {}
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign $line index name direction layer x y
    lappend planned [list $name $direction [format %.3f $y] $layer]
}
close $handle
set final [lmap pin $pins {lreplace $pin 2 2 [format %.3f [lindex $pin 2]]}]
if {$final ne $planned} {
    error "handoff: the east pins of the final database differ from $build_dir/reports/edec_pin_order.txt"
}

set handle [open $handoff_dir/dmap_edec_pins.txt w]
puts $handle [format "%-5s %-20s %-9s %-5s %10s %s" index pin direction edge y_um layer]
set index 0
foreach pin $pins {
    lassign $pin name direction y layer
    puts $handle [format "%-5d %-20s %-9s %-5s %10.3f %s" $index $name $direction east $y $layer]
    incr index
}
close $handle

# netlists
# Fill cells hold no devices, so both netlists leave them out, as 6_final.v does.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
write_verilog -remove_cells $fill_cells $handoff_dir/dmap.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/dmap_pg.v
