# Placement: global placement, scan chains, port buffers, repair and legalization
source flow/session.tcl
set start [clock seconds]
set step_start $start
proc step_time {name} {
  set now [clock seconds]
  puts "place: $name [expr {$now - $::step_start}] s"
  set ::step_start $now
}

load_design $build_dir/3_pdn.odb
read_constraints 0 flow
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# global placement
# The cells fill about a sixth of the free core, so a target density of one
# half keeps each unit together instead of spreading it over the band.
# Timing-driven mode takes about five minutes instead of one or two, and
# leaves the slow corner over a nanosecond better after repair.
# Its timing-driven passes keep the resizer's buffering, which strings the scan enable's
# loads on one long chain of buffers, so that net is left alone until its own tree below.
set_dont_touch [get_nets scan_en]
global_placement -density $placement_density -timing_driven -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]
step_time "global placement"

# scan chains by location
source flow/scan_chains.tcl
step_time "scan stitching"

# scan enable tree
source flow/fanout_tree.tcl
fanout_tree $block scan_en sg13g2_buf_8 8 scan_en_tree
step_time "scan enable tree"

# spare cells, inputs on temporary tie cells until the ties are shared
source flow/spares.tcl
step_time "spare cells"

# shared tie cells, now that their loads are placed
source flow/tie_share.tcl
share_ties $block $tie_max_loads $tie_tile_um
step_time "shared tie cells"

# Spare gates are kept from repair from here on. Spare flops stay free until the clock
# tree is built, because the tree builder can't connect a dont_touch sink.
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# port buffers and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
step_time "repair_design"

# setup repair against the placement's wire estimate
# Its unbuffering leaves some write-data nets, which reach four SRAMs in both
# rows, over the SRAM pins' slew limit, so electrical repair runs once more.
repair_timing -setup -repair_tns 100
repair_design -slew_margin 10 -cap_margin 10
step_time "repair_timing"

# SRAM inputs
# A few address gates, already at their largest size, miss the SRAM pins'
# slew limit of 0.595 ns alone, and repair_design leaves them. Each gets a
# buffer in front of the pin once its slew passes 90% of the limit.
estimate_parasitics -placement
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
set buffered 0
foreach pin $sram_inputs {
  if {[get_property $pin is_clock] || [get_property $pin slew_max] <= 0.54} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
    -buffer_name sram_input_buffer_$buffered -net_name sram_input_$buffered
  incr buffered
}
puts "place: $buffered SRAM inputs buffered"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares stay where they are now: later legalization moves no locked cell.
foreach inst $spare_cells {
  $inst setPlacementStatus LOCKED
}
step_time "detailed placement"

# reports at the slow corner
estimate_parasitics -placement
set handle [open $build_dir/reports/4_place_timing.txt w]
report_slack_summary $handle place
close $handle
tee -file $build_dir/reports/4_place_area.txt -quiet {report_design_area}
tee -file $build_dir/reports/4_place_area.txt -append -quiet {report_cell_usage}
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $build_dir/reports/4_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $build_dir/reports/4_place_timing.txt

# static IR drop
# The chip is expected to feed each TopMetal1 strap where its own straps cross
# it. We plan three such feed points a strap, at a sixth, a half and five
# sixths of the core height, so each rail is checked without the help of a
# feed along the whole strap.
set core [$block getCoreArea]
file delete $build_dir/reports/4_place_ir.txt
foreach {net volts} {VDD 1.08 VSS 0.0} {
  set sources $build_dir/reports/4_place_[string tolower $net]_sources.loc
  set handle [open $sources w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      foreach share {0.1667 0.5 0.8333} {
        set y [expr {([$core yMin] + $share * [$core dy]) / $dbu}]
        puts $handle [format "%.3f, %.3f, 10.0, %.2f" $x $y $volts]
      }
    }
  }
  close $handle
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[catch {
    tee -file $build_dir/reports/4_place_ir.txt -append -quiet \
      [list analyze_power_grid -net $net -corner slow -vsrc $sources]
  } message]} {
    puts $::errorInfo
    error "place: IR analysis of $net failed: $message"
  }
}
step_time "IR drop"

write_db $build_dir/4_place.odb
puts "place: total [expr {[clock seconds] - $start}] s"

# layout picture
# save_image crashes without a display, so KLayout draws the DEF instead.
write_def $build_dir/4_place.def
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  lappend lefs $platform/lef/$master.lef
}
exec -ignorestderr klayout -zz -r flow/layout_image.py -rd def_file=$build_dir/4_place.def \
  -rd png_file=$build_dir/reports/place.png -rd lefs=[join $lefs] -rd platform=$platform
