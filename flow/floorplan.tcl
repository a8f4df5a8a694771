# Floorplan: outline, rows, tracks, macros, keep-outs and pins
source flow/session.tcl
set start [clock seconds]

# views and netlist
set netlist $build_dir/1_synth.v
set macro_masters [lsort [macros_named_in $netlist]]

read_lef [platform_setting TECH_LEF]
read_lef [platform_setting SC_LEF]
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
set cell_liberty [platform_liberty slow]
read_liberty $cell_liberty
foreach master $macro_masters {
  read_liberty [macro_liberty $master $cell_liberty]
}
read_verilog $netlist
link_design dmap

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {double([$tech getManufacturingGrid]) / $dbu}]

# scan flops
# The swap runs before the grid exists, because scan_replace crashes on IHP
# once the grid is built. Chains are stitched after global placement.
scan_replace

# A flop is a cell with a register clock pin, and its scan enable is the pin that the
# Liberty's test cell marks as such. Flops without a test cell have no scan twin.
set scan_enable_pins {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    continue
  }
  set cell [lindex [get_lib_cells */$master] 0]
  set clocked 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  dict set scan_enable_pins $master ""
  set test_cell [$cell test_cell]
  if {$test_cell eq "NULL"} {
    continue
  }
  set ports [$test_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port scan_signal_type] eq "enable"} {
      dict set scan_enable_pins $master [$port name]
    }
  }
  $ports finish
}

set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_enable_pins $master]} {
    continue
  }
  set pin [dict get $scan_enable_pins $master]
  if {$pin eq ""} {
    lappend plain_flops [$inst getName]
  } elseif {[[$inst findITerm $pin] getNet] eq "NULL"} {
    [$inst findITerm $pin] connect $scan_enable
  }
}
if {[llength $plain_flops] > 0} {
  error "floorplan: [llength $plain_flops] flops have no scan twin, e.g. [lindex $plain_flops 0]"
}

# outline
# The outline is fixed from RTL freeze: a 1.6:1 die whose core held the cells and macros of
# the frozen netlist at 52% (doc/plan.rst, "Outline", keeps the derivation). Core margins are
# whole sites and whole rows.
set core_width 3507.36
set core_height 2181.06
set site_name [platform_setting PLACE_SITE]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# cell and macro area of the netlist; tie loads share tie cells after placement
# (flow/tie_share.tcl), at most tie_max_loads loads a cell
set tie_cells {}
foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lappend tie_cells [lindex [platform_setting $setting] 0]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] in $tie_cells} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set cells [expr {($loads + $tie_max_loads - 1) / $tie_max_loads}]
        set cell_area [expr {$cell_area + ($cells - 1) * $area}]
      }
    }
  }
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
# The platform's tracks miss the cells' pin grid. Every layer up to the top signal
# layer gets the LEF pitch and offset of the vertical layers in x and of the
# horizontal layers in y (0.48 um and 0.42 um on IHP), and the layers above keep
# their own.
set signal_layers [platform_setting MIN_ROUTING_LAYER]-[platform_setting MAX_ROUTING_LAYER]
set top_signal_level [[$tech findLayer [platform_setting MAX_ROUTING_LAYER]] getRoutingLevel]
set track_grid {}
for {set level 1} {$level <= $top_signal_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set axis [expr {[$layer getDirection] eq "VERTICAL" ? "x" : "y"}]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set offset [expr {double([$layer getOffset]) / $dbu}]
  if {[dict exists $track_grid $axis] && [dict get $track_grid $axis] ne [list $pitch $offset]} {
    error "floorplan: [$layer getName] has pitch $pitch and offset $offset, unlike the other layers in $axis"
  }
  dict set track_grid $axis [list $pitch $offset]
}
lassign [dict get $track_grid x] x_pitch x_offset
lassign [dict get $track_grid y] y_pitch y_offset
if {$x_pitch != $site_width} {
  error "floorplan: the vertical tracks ($x_pitch um) are not the site width ($site_width um)"
}
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
  set layer [[$tech findRoutingLayer $level] getName]
  if {$level <= $top_signal_level} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  } else {
    make_tracks $layer
  }
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# macro rows
# North row west to east: window 0 (low, high), the core link gap, enhanced
# priors low flush east. South row: window 1 (low, high), then core priors
# beside enhanced priors high, which is flush east.
set macro_spacing 30.0
set keep_out 10.0
set north_roles {*window_0_low* *window_0_high* *prior_enh_low*}
set south_roles {*window_1_low* *window_1_high* *prior_core* *prior_enh_high*}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros $inst
  }
}

proc find_macro {macros role} {
  set found {}
  foreach inst $macros {
    if {[string match $role [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $role"
  }
  return [lindex $found 0]
}

# the edge that carries every signal pin of a master
proc pin_edge {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      lappend edges bottom
    } elseif {[$box yMax] == [$master getHeight]} {
      lappend edges top
    } else {
      lappend edges other
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1 || $edges eq "other"} {
    error "floorplan: [$master getName] has signal pins on $edges"
  }
  return $edges
}

# orientation that turns the pin edge towards the central band
proc band_orientation {master row} {
  set edge [pin_edge $master]
  if {($row eq "north") == ($edge eq "bottom")} {
    return R0
  }
  return MX
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

set placed {}
foreach row {north south} {
  set roles [set ${row}_roles]
  set names {}
  foreach role $roles {
    lappend names [find_macro $macros $role]
  }

  # two window memories from the west edge, the rest packed from the east edge
  set slots {}
  set x $core_left
  foreach inst [lrange $names 0 1] {
    lappend slots $inst $x
    set x [expr {$x + [lindex [macro_size $inst] 0] + $macro_spacing}]
  }
  set x $core_right
  foreach inst [lreverse [lrange $names 2 end]] {
    set x [expr {$x - [lindex [macro_size $inst] 0]}]
    lappend slots $inst $x
    set x [expr {$x - $macro_spacing}]
  }

  set west_end [expr {[lindex $slots 3] + [lindex [macro_size [lindex $slots 2]] 0] + $macro_spacing}]
  if {[lindex $slots end] < $west_end} {
    error "floorplan: the $row row does not fit in a core $core_width um wide"
  }
  foreach {inst x} $slots {
    lassign [macro_size $inst] width height
    set x [expr {round($x / $grid) * $grid}]
    if {$row eq "north"} {
      set y [expr {$core_top - $height}]
    } else {
      set y $core_bottom
    }
    set orientation [band_orientation [$inst getMaster] $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    lappend placed [list $row $inst $x $y $width $height]
  }
}

# keep-out along each pin edge and over the narrow channels between macros
foreach entry $placed {
  lassign $entry row inst x y width height
  if {$row eq "north"} {
    set edge_bottom [expr {$y - $keep_out}]
    set edge_top $y
  } else {
    set edge_bottom [expr {$y + $height}]
    set edge_top [expr {$y + $height + $keep_out}]
  }
  odb::dbBlockage_create $block \
    [expr {round($x * $dbu)}] [expr {round($edge_bottom * $dbu)}] \
    [expr {round(($x + $width) * $dbu)}] [expr {round($edge_top * $dbu)}]
}

set channel_limit [expr {2 * $macro_spacing}]
foreach row {north south} {
  set row_macros {}
  foreach entry $placed {
    if {[lindex $entry 0] eq $row} {
      lappend row_macros $entry
    }
  }
  set row_macros [lsort -real -index 2 $row_macros]
  for {set i 1} {$i < [llength $row_macros]} {incr i} {
    lassign [lindex $row_macros [expr {$i - 1}]] - - west_x west_y west_width west_height
    lassign [lindex $row_macros $i] - - east_x east_y east_width east_height
    set gap_left [expr {$west_x + $west_width}]
    if {$east_x - $gap_left > $channel_limit} {
      continue
    }
    set top [expr {min($west_y + $west_height, $east_y + $east_height)}]
    set bottom [expr {max($west_y, $east_y)}]
    odb::dbBlockage_create $block \
      [expr {round($gap_left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($east_x * $dbu)}] [expr {round($top * $dbu)}]
  }
}

# Rows under the macros and their keep-out go, and the short pieces left in
# the channels with them.
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out -row_min_width $macro_spacing

# The cells must fit the rows that are left at the global placement's target density.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set row_density [expr {$cell_area / $row_area}]
puts [format "floorplan: cells %.0f um2 in rows of %.0f um2, density %.3f against the placement's %.2f" \
  $cell_area $row_area $row_density $placement_density]
if {$row_density > $placement_density} {
  error [format "floorplan: the cells no longer fit the frozen outline at the placement density (%.3f > %.2f)" \
    $row_density $placement_density]
}

# central band between the macro rows
set band_bottom $core_bottom
set band_top $core_top
set gap_left $core_left
set gap_right $core_right
foreach entry $placed {
  lassign $entry row inst x y width height
  if {$row eq "south"} {
    set band_bottom [expr {max($band_bottom, $y + $height + $keep_out)}]
  } else {
    set band_top [expr {min($band_top, $y - $keep_out)}]
  }
}
set window_0_high [find_macro $macros [lindex $north_roles 1]]
set prior_enh_low [find_macro $macros [lindex $north_roles 2]]
foreach entry $placed {
  lassign $entry row inst x y width height
  if {$inst eq $window_0_high} {
    set gap_left [expr {$x + $width}]
  }
  if {$inst eq $prior_enh_low} {
    set gap_right $x
  }
}

# pins
# Each interface sits on its own edge, centred on the band (west, east) or on
# the north gap, in sorted order at eight tracks apart.
proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_edge_pins {block names edge layer_name center} {
  set tech [[$block getDataBase] getTech]
  set layer [$tech findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {double([$tech getManufacturingGrid]) / $dbu}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {ceil([$layer getArea] / $width / $grid) * $grid}]
  set die [$block getDieArea]
  set pitch [expr {8 * (double([$layer getPitch]) / $dbu)}]
  if {$edge in {west east}} {
    set size [list $length $width]
  } else {
    set size [list $width $length]
  }
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set first [expr {round($first / ($pitch / 8)) * ($pitch / 8)}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west {set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]}
      north {set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

set west_pins [ports_matching $block {cell_* core_clk cell_clk core_rst_n cell_rst_n test_mode scan_en scan_in* scan_out*}]
set north_pins [ports_matching $block {cdec_*}]
set east_pins [ports_matching $block {edec_*}]
set band_center [expr {($band_bottom + $band_top) / 2.0}]
place_edge_pins $block $west_pins west $kit(pin_layer,horizontal) $band_center
place_edge_pins $block $north_pins north $kit(pin_layer,vertical) [expr {($gap_left + $gap_right) / 2.0}]
place_edge_pins $block $east_pins east $kit(pin_layer,horizontal) $band_center

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without an edge: $unplaced"
}

# tie cells beside their loads
foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign [platform_setting $setting] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# enhanced link pin order, south to north
set handle [open $build_dir/reports/edec_pin_order.txt w]
puts $handle [format "%-5s %-20s %-9s %-9s %10s %10s" index port direction layer x_um y_um]
set index 0
foreach name $east_pins {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  puts $handle [format "%-5d %-20s %-9s %-9s %10.3f %10.3f" $index $name \
    [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr index
}
close $handle

write_db $build_dir/2_floorplan.odb
puts "floorplan: [expr {[clock seconds] - $start}] s"
