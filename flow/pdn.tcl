# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, supply pins on TopMetal1
source flow/session.tcl
set start [clock seconds]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set masters {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  if {[$master isBlock]} {
    lappend macro_masters [$master getName]
  }
}

# Supply pins by master kind, with the layer of their shapes. The cells' rail is the
# shape that spans the whole cell.
foreach kind {cells macros} {
  foreach type {POWER GROUND} {
    set supply_pins($kind,$type) {}
  }
  set pin_layers($kind) {}
}
set rail_widths {}
dict for {name master} $masters {
  set kind [expr {[$master isBlock] ? "macros" : "cells"}]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    lappend supply_pins($kind,$type) [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_layers($kind) [[$box getTechLayer] getName]
        if {$kind eq "cells" && [$box xMin] <= 0 && [$box xMax] >= [$master getWidth]} {
          lappend rail_widths [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        }
      }
    }
  }
}
foreach kind {cells macros} {
  set pin_layers($kind) [lsort -unique $pin_layers($kind)]
  if {[llength $pin_layers($kind)] != 1} {
    error "pdn: the supply pins of the $kind are on $pin_layers($kind), not on one layer"
  }
}
set rail_widths [lsort -unique -real $rail_widths]
if {[llength $rail_widths] != 1} {
  error "pdn: the cells' rails are $rail_widths um wide"
}
set rail_layer $pin_layers(cells)
set rail_width [lindex $rail_widths 0]
set macro_pin_layer $pin_layers(macros)
set macro_strap_layer [[$tech findRoutingLayer [expr {[[$tech findLayer $macro_pin_layer] getRoutingLevel] + 1}]] getName]
set strap_layer $kit(strap_layer)

# supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
foreach kind {cells macros} {
  foreach {type net flag} {POWER VDD -power GROUND VSS -ground} {
    foreach pin [lsort -unique $supply_pins($kind,$type)] {
      add_global_connection -net $net -inst_pattern {.*} -pin_pattern "^$pin\$" $flag
    }
  }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps carry the block's supply pins. TopMetal2 stays free for
# the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
# Straps at 75 um keep the rail drop between them small where the lanes sit
# close together. At 150 um the three-point feed plan read 2.4%.
add_pdn_stripe -grid core -layer $strap_layer -width 5.0 -pitch 75.0 -spacing 5.0 -offset 20.0

# The rail stacks keep to a few cut columns, so the Metal2 and Metal4 tracks
# under each TopMetal1 strap stay open for signals.
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer] -max_columns 4

# SRAM grid
# Metal5 straps cross each macro from edge to edge, so they meet the four
# central VDD! pins as well as every VDDARRAY! and VSS! pin on Metal4. They
# stay over the macros because pdngen stops with PDN-0179 when Metal1 rails
# and Metal5 straps, both horizontal, share the core grid.
define_pdn_grid -name sram -macro -cells [lsort -unique $macro_masters] -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width 2.2 -pitch 75.6 -spacing 35.6 -offset 18.9
add_pdn_connect -grid sram -layers [list $macro_pin_layer $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/3_pdn.odb
puts "pdn: [expr {[clock seconds] - $start}] s"
