source flow/settings.tcl

read_db $flow_dir/stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]

# Hilbert order over a 256 x 256 grid of the core
proc hilbert_index {x y} {
  set grid 256
  set x [expr {min($grid - 1, int(double($x - [$::core xMin]) / $::span * $grid))}]
  set y [expr {min($grid - 1, int(double($y - [$::core yMin]) / $::span * $grid))}]
  set index 0
  for {set s [expr {$grid / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$grid - 1 - $x}]
        set y [expr {$grid - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# registers of each region, found by name
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set region ""
  foreach {candidate patterns} $spares(regions) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set region $candidate
        break
      }
    }
    if {$region ne ""} {
      break
    }
  }
  if {$region ne ""} {
    lassign [$inst getLocation] x y
    dict lappend members $region [list [hilbert_index $x $y] $x $y]
  }
}

# One group at the middle of each equal share of a region's registers in Hilbert order, so that
# groups lie where the region's logic is, and as far apart as its shape allows. Every input of a
# group is tied low by the group's own tie cell, and every output stays open.
set tie_master [$db findMaster $spares(tie_cell)]
set placed 0
set area 0.0
foreach {region patterns} $spares(regions) {
  if {![dict exists $members $region]} {
    error "no registers match the spare region $region"
  }
  set registers [lsort -integer -index 0 [dict get $members $region]]
  set groups [dict get $spares(groups) $region]
  set clock_net [$block findNet [dict get $spares(clocks) $region]]
  for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $registers [expr {int(($group + 0.5) * [llength $registers] / $groups)}]] index x y
    set prefix spare_${region}_$group
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    set number 0
    foreach master_name $spares(cells) {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$number]
      incr number
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      incr placed
      # the tree builder stops on a flop that it may not touch, so the flops stay free
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
  }
  puts [format "spare region %s: %d groups over %d registers" $region $groups [llength $registers]]
}
puts [format "spare cells: %d, %.2f um2" $placed $area]

global_connect
detailed_placement
check_placement

write_db $flow_dir/spares.odb
write_def $flow_dir/spares.def
