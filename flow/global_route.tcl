# Global routing of dmap, repair against its parasitics, and antenna diodes
source [file join [file dirname [info script]] session.tcl]

load_design $build_dir/5_cts.odb
read_constraints 1

# A repair buffer of size 1 on a long net to an SRAM input left 1.1 ns of slew after
# extraction against its limit of 0.6 ns, so repair starts from size 2.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set reports $build_dir/reports

# The floorplan sets tracks 0.48 um apart in x and 0.42 um in y on Metal1 to Metal5,
# on the cells' grid. The platform's own tracks miss it and slow the router down.
set handle [open $reports/6_route_tracks.rpt w]
foreach grid [[ord::get_db_block] getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    set pitch_x [expr {[llength [$grid getGridX]] > 1 ? ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / 1000.0 : 0}]
    set pitch_y [expr {[llength [$grid getGridY]] > 1 ? ([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / 1000.0 : 0}]
    puts $handle [format "%-10s x pitch %.2f  y pitch %.2f" $layer $pitch_x $pitch_y]
}
close $handle

# The kit's SRAM abstracts state an antenna gate area for each input pin and a diffusion area
# for each output, so check_antennas, here and in sign-off, judges the nets across their edge,
# and the router's repair below adds diodes where it finds a net over the limit. The SRAM
# inputs that logic drives also get a diode each in front of their pin (flow/macro_diodes.tcl),
# for the tightened antenna deck.
source [file join [file dirname [info script]] macro_diodes.tcl]
set macro_diodes [place_macro_diodes [ord::get_db_block] sg13g2_antennanp $reports/6_groute_macro_diodes.rpt]
puts "macro diodes: $macro_diodes"
detailed_placement
check_placement -verbose
global_connect

# global route
# Metal2 is the cells' pin layer and crowds first. Reserving most of it, and half of Metal3,
# keeps the detailed router out of long searches there.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
if {[catch {
    global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $reports/6_groute_congestion.rpt
} message]} {
    write_db $build_dir/6_groute_failed.odb
    error "global route left overflow ($message); see $reports/6_groute_congestion.rpt"
}

set summary [open $reports/6_groute_slack.rpt w]
estimate_parasitics -global_routing
report_slack_summary $summary groute
flush $summary

# repair against global-route parasitics
global_route -start_incremental
# The SRAM data inputs allow 0.6 ns of slew, and their long nets extract slower than
# estimated, so repair keeps a fifth of every limit in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack_summary $summary repaired

# Diodes go in at global route, while the rows still have room for them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/6_groute_setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.rpt

# Detailed routing starts only from a global route that nearly meets setup, because
# repair after it costs another round of the router. A miss stops the flow here.
set groute_setup_limit -0.2
lassign [corner_slack slow max] worst total
puts $summary [format "setup at slow %.3f ns against a limit of %.3f ns" $worst $groute_setup_limit]
close $summary
write_db $build_dir/6_groute.odb
report_run "global route"
if {$worst < $groute_setup_limit} {
    error "setup at global route is [format %.3f $worst] ns; see $reports/6_groute_setup_slow.rpt"
}

