source flow/settings.tcl

read_db $flow_dir/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set trees {clk_core clk_phy pclk clk_ts}

# the instance that drives a net, or NULL
proc net_driver {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# clock tree of a register, traced back through clock gates and buffers to its port
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port behind [$inst getName]"
}

# Hilbert order over a 1024 x 1024 grid of the core, so that cuts of the order are compact regions
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set grid 1024
proc hilbert_index {inst} {
  lassign [$inst getLocation] x y
  set x [expr {min($::grid - 1, int(double($x - [$::core xMin]) / $::span * $::grid))}]
  set y [expr {min($::grid - 1, int(double($y - [$::core yMin]) / $::span * $::grid))}]
  set index 0
  for {set s [expr {$::grid / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$::grid - 1 - $x}]
        set y [expr {$::grid - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flops by tree
# A synchronizer's two stages travel as one unit, first stage ahead, so that the first stage feeds
# its second stage alone and never ends a chain. Reset synchronizers keep their clear and the port
# latches are no flops, so neither is on a chain.
set units {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set name [$inst getName]
  if {[regexp {^(.*u_sync[^.]*\.)stage2(.*)$} $name -> prefix suffix]
      && [$block findInst ${prefix}stage1$suffix] ne "NULL"} {
    continue
  }
  set members [list $inst]
  if {[regexp {^(.*u_sync[^.]*\.)stage1(.*)$} $name -> prefix suffix]} {
    set second [$block findInst ${prefix}stage2$suffix]
    if {$second eq "NULL"} {
      error "synchronizer $name has no second stage"
    }
    lappend members $second
  }
  set tree [clock_tree $inst]
  if {$tree ni $trees} {
    error "$name is clocked from $tree"
  }
  foreach member $members {
    if {[clock_tree $member] ne $tree} {
      error "synchronizer stages of $name are on two trees"
    }
  }
  lappend units [list [hilbert_index $inst] $tree $members]
}
set units [lsort -integer -index 0 $units]
puts "scan flops: $flop_count"

# The port registers of clk_phy form one chain along the north and east bands. The other chains
# cut the rest in equal parts along the Hilbert order. pclk and clk_ts have fewer flops than a
# chain, so each joins whole the chain that a plain cut gives most of it, and costs one lockup.
set core_chains [expr {$chain_count - 1}]
set phy_units {}
set rest_units {}
set rest_flops 0
foreach unit $units {
  if {[lindex $unit 1] eq "clk_phy"} {
    lappend phy_units $unit
  } else {
    lappend rest_units $unit
    incr rest_flops [llength [lindex $unit 2]]
  }
}
set share {}
set taken 0
foreach unit $rest_units {
  lassign $unit index tree members
  set chain [expr {min($core_chains - 1, $taken * $core_chains / $rest_flops)}]
  incr taken [llength $members]
  if {$tree ne "clk_core"} {
    dict incr share "$tree $chain" [llength $members]
  }
}
set home {}
set most {}
dict for {key count} $share {
  lassign $key tree chain
  if {![dict exists $most $tree] || $count > [dict get $most $tree]} {
    dict set most $tree $count
    dict set home $tree $chain
  }
}
set small_flops [lrepeat $core_chains 0]
foreach unit $rest_units {
  lassign $unit index tree members
  if {$tree ne "clk_core"} {
    set chain [dict get $home $tree]
    lset small_flops $chain [expr {[lindex $small_flops $chain] + [llength $members]}]
  }
}
set parts [lrepeat $core_chains {}]
set chain 0
set taken 0
set bound [expr {$rest_flops / double($core_chains) - [lindex $small_flops 0]}]
foreach unit $rest_units {
  lassign $unit index tree members
  if {$tree ne "clk_core"} {
    set target [dict get $home $tree]
    lset parts $target end+1 $unit
    continue
  }
  if {$taken >= $bound && $chain < $core_chains - 1} {
    incr chain
    set bound [expr {$bound + $rest_flops / double($core_chains) - [lindex $small_flops $chain]}]
  }
  lset parts $chain end+1 $unit
  incr taken [llength $members]
}
set chains [concat $parts [list $phy_units]]

# clock gate that a register hangs from, or its quadrant of the core where none gates it
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lassign [$inst getLocation] x y
  return "quadrant [expr {$x >= $::centre_x}] [expr {$y >= $::centre_y}]"
}

# Within a chain each tree is one run, and the runs follow the place of their first flop, so the
# chain changes tree as seldom as its flops allow. The run of the tree that the chain's ports are
# timed against comes last, so that no other domain reaches scan_out. Within a run the flops of
# one clock gate, or of one quadrant where none gates them, follow each other in Hilbert order,
# because a hop between two gates' branches has their skew to cover and takes hold cells.
proc order_by_tree {part port_tree} {
  set starts {}
  set groups {}
  foreach unit $part {
    lassign $unit index tree members
    if {[lsearch -exact -index 1 $starts $tree] < 0} {
      lappend starts [list $index $tree]
    }
    dict lappend groups [list $tree [clock_branch [lindex $members 0]]] {*}$members
  }
  set starts [lsort -integer -index 0 $starts]
  set last [lsearch -exact -index 1 $starts $port_tree]
  if {$last < 0} {
    error "a chain has no flop of $port_tree"
  }
  set starts [concat [lreplace $starts $last $last] [list [lindex $starts $last]]]
  set ordered {}
  foreach start $starts {
    set tree [lindex $start 1]
    dict for {key flops} $groups {
      if {[lindex $key 0] eq $tree} {
        foreach flop $flops {
          lappend ordered [list $flop $tree]
        }
      }
    }
  }
  return $ordered
}

# tie cells and buffers that hold a scan output low
proc tie_cone {net} {
  set cone {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" && ![llength $cone]} {
      return {}
    }
    if {$driver eq "NULL"} {
      error "scan output net [$net getName] is driven by no tie cell"
    }
    set master [[$driver getMaster] getName]
    lappend cone $driver
    if {[string match TIE* $master]} {
      return $cone
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "scan output net [$net getName] is driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc remove_unloaded {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
}

proc port_location {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin]]
}

# stitch
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# chain N: scan_in scan_out flops lockups inverted"
puts $chain_file "# then one line a chain element: chain position kind instance tree x_um y_um"
set lockups_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [order_by_tree [lindex $chains $chain] [expr {$chain == $chain_count - 1 ? "clk_phy" : "clk_core"}]]
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set net [$block findNet $scan_in]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    error "no port $scan_in"
  }
  set lines {}
  set previous_tree ""
  set previous_flop NULL
  set position 0
  set lockups 0
  foreach element $elements {
    lassign $element flop tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      # lockup latch on the launching tree, open while its clock is low
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      lassign [$latch getLocation] x y
      lappend lines [format "%d %d lockup %s %s %.3f %.3f" $chain $position [$latch getName] $previous_tree \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr position
      incr lockups
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName].scan_out"]
      [$flop findITerm QN] connect $net
    }
    lassign [$flop getLocation] x y
    lappend lines [format "%d %d flop %s %s %.3f %.3f" $chain $position [$flop getName] $tree \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
    set previous_tree $tree
    set previous_flop $flop
  }

  # the tie cells that held the output low give way to the chain's end
  set out_net [$block findNet $scan_out]
  if {$out_net eq "NULL" || ![llength [$out_net getBTerms]]} {
    error "no port $scan_out"
  }
  set cone [tie_cone $out_net]
  set inverted 0
  if {[llength $cone] == 1} {
    [[lindex $cone 0] findITerm [expr {[string match TIEHI* [[[lindex $cone 0] getMaster] getName]] ? "H" : "L"}]] disconnect
    remove_unloaded $cone
    set cone {}
  }
  if {[llength $cone]} {
    set port_driver [lindex $cone 0]
    set inverted [string match INV* [[$port_driver getMaster] getName]]
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $net
    remove_unloaded [lrange $cone 1 end]
  } else {
    set port_driver [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$port_driver findITerm A] connect $net
    [$port_driver findITerm Y] connect $out_net
    $port_driver setLocation {*}[port_location $scan_out]
    $port_driver setPlacementStatus PLACED
  }
  set flops [expr {[llength $elements]}]
  set inverted [expr {($flops + $inverted) % 2}]
  puts $chain_file [format "chain %d: %s %s %d %d %d" $chain $scan_in $scan_out $flops $lockups $inverted]
  foreach line $lines {
    puts $chain_file $line
  }
  puts [format "chain %2d: %5d flops, %d lockup latches, %s" $chain $flops $lockups \
    [expr {$inverted ? "inverting" : "true"}]]
  incr lockups_total $lockups
}
close $chain_file
puts "lockup latches: $lockups_total"

# scan enable tree from placement
set enable_loads [llength [[$block findNet $scan(enable_port)] getITerms]]
if {$enable_loads > 64} {
  error "$scan(enable_port) drives $enable_loads pins without a buffer tree"
}

global_connect
detailed_placement
check_placement

write_db $flow_dir/stitch.odb
write_def $flow_dir/stitch.def
write_verilog -remove_cells $libs(tap) $flow_dir/stitch.v
