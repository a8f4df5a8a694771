# Floorplan and scan targets on the floorplanned and placed databases
# openroad -exit -no_init scripts/check_floorplan.tcl
# FLOORPLAN_ODB and PLACE_ODB name other databases; the exit status is 1 on any miss.

set build_dir build/dmap_100mhz
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set floorplan_odb $build_dir/2_floorplan.odb
set place_odb $build_dir/4_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}
if {[info exists ::env(PLACE_ODB)]} {
  set place_odb $::env(PLACE_ODB)
}

# targets
# The outline is frozen at RTL freeze (doc/plan.rst, Floorplan), so utilization is reported and not held.
set frozen_core {3507.36 2181.06}
set frozen_die {3527.52 2203.74}
set placed_ceiling 58.0
set aspect 1.6
set aspect_tolerance 0.01
set macro_spacing 20.0
set keep_out 10.0
set chain_count 8
set routing_layers {Metal2 Metal3 Metal4 Metal5}
set edge_ports {
  west {cell_* core_clk cell_clk core_rst_n cell_rst_n test_mode scan_en scan_in* scan_out*}
  north {cdec_*}
  east {edec_*}
}

set failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc area_percent {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

foreach path [list $floorplan_odb $place_odb] {
  if {![file exists $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# utilization of the frozen core at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set start [area_percent [[$floorplan_db getChip] getBlock]]

read_db $place_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# frozen outline on the manufacturing grid
if {![$tech hasManufacturingGrid] || [$tech getManufacturingGrid] <= 0} {
  puts "FAIL outline_grid: the technology has no manufacturing grid"
  exit 1
}
set grid [$tech getManufacturingGrid]
foreach {name box frozen} [list die $die $frozen_die core $core $frozen_core] {
  lassign $frozen width height
  set ok [expr {[$box dx] == round($width * $dbu) && [$box dy] == round($height * $dbu)}]
  verdict $ok outline_$name [format "%s %.3f x %.3f um at (%.3f, %.3f), frozen %.2f x %.2f um" \
    $name [um [$box dx]] [um [$box dy]] [um [$box xMin]] [um [$box yMin]] $width $height]
}
set corners [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set off_grid 0
foreach corner $corners {
  if {$corner % $grid != 0} {
    incr off_grid
  }
}
verdict [expr {$off_grid == 0}] outline_grid \
  [format "%d of 8 die and core coordinates off the %.3f um grid" $off_grid [um $grid]]
set inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
verdict $inside outline_core_inside "core within the die"

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio / $aspect - 1.0) <= $aspect_tolerance}] aspect \
  [format "die %.4f:1, target %.1f:1 within %.0f%%" $ratio $aspect [expr {100 * $aspect_tolerance}]]

set placed [area_percent $block]
puts [format "utilization: %.2f%% of the core at the floorplan, %.2f%% placed" $start $placed]
verdict [expr {$placed <= $placed_ceiling}] utilization_placed \
  [format "%.2f%% of the core, at most %.1f%%" $placed $placed_ceiling]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 7}] macro_count "[llength $macros] macros"

set north_bottom [$core yMax]
set south_top [$core yMin]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict $inside macro_inside "$name within the core"
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  verdict $on_grid macro_grid "$name at [um [$box xMin]] [um [$box yMin]]"

  # row and the edge that carries its signal pins
  if {[$box yMax] == [$core yMax]} {
    set row north
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } elseif {[$box yMin] == [$core yMin]} {
    set row south
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set row none
  }
  verdict [expr {$row ne "none"}] macro_row "$name against the $row core edge"
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} {
      lappend edges bottom
    } elseif {[$pin yMax] == [$box yMax]} {
      lappend edges top
    } else {
      lappend edges side
    }
  }
  set edges [lsort -unique $edges]
  set facing [expr {$row eq "north" ? "bottom" : "top"}]
  verdict [expr {$edges eq $facing}] macro_orientation "$name [$inst getOrient], pins on $edges, band side $facing"
  dict set macro_edge $name [list $row $box]
}

foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [um [expr {max($dx, $dy)}]]
    verdict [expr {$gap >= $macro_spacing}] macro_spacing \
      [format "%s to %s %.2f um" [$first getName] [$second getName] $gap]
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match *prior_enh* $name]} {
    verdict [expr {[$box xMax] == [$core xMax]}] macro_east "$name flush with the east core edge"
  }
}

# keep-out along each pin edge: no cell inside it
set depth [expr {round($keep_out * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  lassign [dict get $macro_edge [$inst getName]] row box
  if {$row eq "north"} {
    set low [expr {[$box yMin] - $depth}]
    set high [$box yMin]
  } else {
    set low [$box yMax]
    set high [expr {[$box yMax] + $depth}]
  }
  set intruders {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] && [$cell_box xMin] < [$box xMax] && [$cell_box yMax] > $low && [$cell_box yMin] < $high} {
      lappend intruders [$cell getName]
    }
  }
  verdict [expr {[llength $intruders] == 0}] keep_out \
    "[$inst getName]: [llength $intruders] cells within $keep_out um of the pin edge [lrange $intruders 0 2]"
}

# ports by edge, the west and east ones within the band, the north ones in the gap
set north_boxes {}
foreach inst $macros {
  lassign [dict get $macro_edge [$inst getName]] row box
  if {$row eq "north"} {
    lappend north_boxes [list [$box xMin] [$box xMax]]
  }
}
set north_boxes [lsort -integer -index 0 $north_boxes]
set gap_left [$core xMin]
set gap_right [$core xMin]
set previous [$core xMin]
foreach span $north_boxes {
  if {[lindex $span 0] - $previous > $gap_right - $gap_left} {
    set gap_left $previous
    set gap_right [lindex $span 0]
  }
  set previous [lindex $span 1]
}

set sides {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {edge patterns} $edge_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set box [$bterm getBBox]
  set pins [$bterm getBPins]
  set layer ""
  if {[llength $pins] > 0} {
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  }
  set edge none
  if {[llength $pins] == 0} {
    set edge unplaced
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  }
  set ok [expr {$expected ne "" && $edge eq $expected && $layer in $routing_layers}]
  if {$edge in {west east}} {
    set ok [expr {$ok && [$box yMin] >= $south_top && [$box yMax] <= $north_bottom}]
  } elseif {$edge eq "north"} {
    set ok [expr {$ok && [$box xMin] >= $gap_left && [$box xMax] <= $gap_right}]
  }
  if {!$ok} {
    verdict 0 port_side "$name on $edge $layer, expected $expected"
    incr misplaced
  }
  dict incr sides $edge
}
verdict [expr {$misplaced == 0}] port_sides "ports per edge: $sides"

# routing layers and the grid
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$min_layer eq [lindex $routing_layers 0] && $max_layer eq [lindex $routing_layers end]}] routing_layers \
  "signal routing $min_layer to $max_layer"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
verdict [expr {$top_shapes == 0}] top_metal2 "$top_shapes supply shapes on TopMetal2"

# scan chains
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# scan data inputs and scan output ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc clock_domain_map {block} {
  set domain {}
  foreach port {core_clk cell_clk} {
    set seen {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm SCD] ne "NULL"} {
          dict lappend domain [$inst getName] $port
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $domain
}

# first stage of a synchronizer: samples a port, a constant or the other domain
proc first_stage {inst domain} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    if {![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set inputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs == 0} {
    return 1
  }
  set name [$driver getName]
  return [expr {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$inst getName]]}]
}

set domain [clock_domain_map $block]
# Spare flops are scan flops that stay off the chains until a fix uses them
# (doc/plan.rst, Spare cells).
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    lappend scan_flops [$inst getName]
  }
}
set in_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 chain "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $in_chain [$target getName]]} {
      set end "[$target getName] twice"
      break
    }
    dict set in_chain [$target getName] $chain
    lappend clocks {*}[dict get $domain [$target getName]]
    incr length
    set last $target
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      set end "open Q on [$target getName]"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == 0 ? "cell_clk" : "core_clk"}]
  verdict [expr {$end eq "scan_out\[$chain\]" && $clocks eq $expected}] chain \
    "chain $chain: $length flops on $clocks, ends at $end"
  if {$last ne ""} {
    verdict [expr {![first_stage $last $domain]}] chain_end "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
}
set chained_spares [llength [lmap name $spare_flops { if {[dict exists $in_chain $name]} { set name } else { continue } }]]
set missing [expr {[llength $scan_flops] + $chained_spares - [dict size $in_chain]}]
verdict [expr {$missing == 0}] chain_cover "[dict size $in_chain] of [llength $scan_flops] scan flops in a chain"
verdict [expr {$chained_spares == 0}] spare_flops "$chained_spares of [llength $spare_flops] spare flops in a chain"
set core_lengths [lrange $lengths 1 end]
if {[llength $core_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  verdict [expr {$spread <= 1}] chain_balance "core_clk chains $core_lengths"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set reached {}
set pending [list $scan_enable]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      dict set reached [$inst getName] 1
    } elseif {[is_buffer $inst]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
set unenabled 0
foreach name $scan_flops {
  if {![dict exists $reached $name]} {
    incr unenabled
  }
}
verdict [expr {$unenabled == 0}] scan_enable "$unenabled scan flops without scan_en"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
