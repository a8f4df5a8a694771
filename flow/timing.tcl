# Routed timing of dmap in one mode, at the slow and fast corners
source [file join [file dirname [info script]] session.tcl]
set mode $::env(MODE)
set reports $build_dir/reports

# Sign-off reads the parasitics before the constraints, so the port budgets count from the
# extracted clock arrival.
load_design $build_dir/6_final.odb
set spefs [extract_corners $build_dir/timing_$mode]
read_corner_spefs $spefs
dict for {corner file} $spefs {
    file delete $file
}
read_constraints 1 $mode

set summary [open $reports/7_timing_$mode.rpt w]
report_slack_summary $summary $mode
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/7_timing_${mode}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/7_timing_${mode}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_timing_${mode}_electrical.rpt
report_clocks $reports/7_timing_${mode}_clocks.rpt
report_run "timing $mode"
