# Final database, DEF, netlist and constraints of dmap
source [file join [file dirname [info script]] session.tcl]

read_db $build_dir/6_fanout.odb
set block [ord::get_db_block]

# Supply pins of dont_touch cells
# global_connect leaves dont_touch cells out, so the spares' supply pins are joined here,
# with the flag lifted for the call. Their rails abut the grid's Metal1 rails already.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "final: $open_supplies supply pins on no net"
}
puts "final: supply pins of [llength $held] dont_touch cells joined"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build_dir/6_final.v
file copy -force $sdc_file $build_dir/6_final.sdc

# hand-off views that no corner changes
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/dmap.lef
file copy -force $build_dir/6_final.v $build_dir/views/dmap.v
file copy -force $sdc_file $build_dir/views/dmap.sdc
report_run "final"
