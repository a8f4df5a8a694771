# Final database, DEF, netlist and constraints of dmap
source [file join [file dirname [info script]] session.tcl]

read_db $build_dir/6_fanout.odb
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
