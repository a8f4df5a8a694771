# Scan chains stitched by location on a placed database
# Chain 0 holds every cell_clk flop and the other chains share the core_clk
# flops evenly. Each chain runs as a serpentine that starts and ends on the
# west side, where its scan ports are.

# scan flops reached from a clock port through buffers, inverters and clock gates
proc clock_flops {block port} {
  set flops {}
  set seen {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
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
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# What drives a net, looking through buffers: {port BTERM}, {cell ITERM} or {none}
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc input_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A flop that samples a port, a constant or the other clock domain directly
# is the first stage of a synchronizer, or may be, and never ends a chain.
proc first_stage {inst domain_of} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind ne "cell"} {
    return 1
  }
  set driver [$source getInst]
  if {[input_count $driver] == 0} {
    return 1
  }
  set name [$driver getName]
  return [expr {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
}

# Flops in lanes from south to north, east-bound and west-bound in turn. The
# lane height balances the vertical and horizontal steps between neighbours,
# and the lane count is even so that the chain ends in the west.
proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[$inst getLocation]]
  }
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set lane_height [expr {sqrt(3.0 * $width * $height / $count)}]
  set lanes [expr {2 * max(1, round($height / (2.0 * $lane_height)))}]

  set points [lsort -integer -index 2 $points]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set members [lsort -integer -index 1 [lrange $points $first $last]]
    if {$lane % 2 == 1} {
      set members [lreverse $members]
    }
    foreach point $members {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "scan_[$inst getId]"]
  }
  return [$q getNet]
}

# clock domains
set cell_flops [clock_flops $block cell_clk]
set core_flops [clock_flops $block core_clk]
set domain_of {}
foreach inst $cell_flops {
  dict set domain_of [$inst getName] cell_clk
}
foreach inst $core_flops {
  if {[dict exists $domain_of [$inst getName]]} {
    error "scan: [$inst getName] is on both clocks"
  }
  dict set domain_of [$inst getName] core_clk
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of [$inst getName]]} {
    error "scan: [$inst getName] is on no clock port"
  }
}

# chains
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set core_chains [expr {$chain_count - 1}]
set chains [list [serpentine $cell_flops]]
set by_height [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 1]}]]
set count [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lmap entry [lrange $by_height $first $last] {lindex $entry 0}]]
}

# A flop whose RESET_B comes from a tie cell has no reset.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  lassign [net_source [$reset getNet]] kind source
  return [expr {$kind eq "port" || ($kind eq "cell" && [input_count [$source getInst]] > 0)}]
}

# The last flop of a chain must not be a synchronizer's first stage, and it has a reset,
# so that scan_out is known once the block is reset in functional use.
set ordered {}
foreach order $chains {
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && ([first_stage [lindex $order $index] $domain_of] || ![has_reset [lindex $order $index]])} {
    incr index -1
  }
  if {$index < 0} {
    error "scan: a chain holds no flop with a reset that is not a synchronizer input"
  }
  set tail [lindex $order $index]
  lappend ordered [concat [lreplace $order $index $index] [list $tail]]
}
set chains $ordered

# stitching
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [q_net $block $inst]
  }

  # The RTL ties the scan outputs low until the chains exist.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  incr chain
}

# chain report
set handle [open $build_dir/reports/scan_chains.txt w]
puts $handle [format "%-5s %-8s %6s %10s  %-12s %-12s %s" chain clock flops length_um scan_in scan_out last_flop]
set chain 0
foreach order $chains {
  set length 0.0
  lassign [[lindex $order 0] getLocation] x y
  foreach inst [lrange $order 1 end] {
    lassign [$inst getLocation] next_x next_y
    set length [expr {$length + (abs($next_x - $x) + abs($next_y - $y)) / double($dbu)}]
    set x $next_x
    set y $next_y
  }
  puts $handle [format "%-5d %-8s %6d %10.0f  %-12s %-12s %s" $chain \
    [dict get $domain_of [[lindex $order 0] getName]] [llength $order] $length \
    "scan_in\[$chain\]" "scan_out\[$chain\]" [[lindex $order end] getName]]
  incr chain
}
set chain 0
foreach order $chains {
  puts $handle "\nchain $chain, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach inst $order {
    puts $handle "  [$inst getName]"
  }
  incr chain
}
close $handle
