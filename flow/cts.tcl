source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/clock_tree.tcl

read_corner_libraries $corners(repair)
read_db $::env(INPUT_DB)
read_sdc -mode func constraints/func.sdc
define_mode_scenes func $corners(repair)
source $platform/setRC.tcl
source tools/estimates.tcl
set_dont_use [get_lib_cells $libs(dont_use)]
set_routing_layers -signal $route(signal_layers) -clock $cts(trunk_layers)

set db [ord::get_db]
set block [ord::get_db_block]

# The SRAM clock pins leave the tree before it is built, since the tree builder would give them a
# macro tree of their own. They are tapped from the register tree once it stands.
set srams {}
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend srams [$iterm getInst]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# clock gates in the tree's threshold
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$cts(gate_vt)]
    incr gates
  }
}
puts "clock gates made $cts(gate_vt): $gates"

# trunk from the pin to the core centre, then one buffer for each quadrant
# The centre keeps the farthest registers of the four quadrants at about the same reach. Where an
# SRAM covers it, the quadrant buffers take the nearest free sites.
set core [$block getCoreArea]
set centre [list [um [expr {([$core xMin] + [$core xMax]) / 2}]] [um [expr {([$core yMin] + [$core yMax]) / 2}]]]
set bend [south_west_corner]
puts "trunk bend at $bend, centre at $centre"
set quadrants {}
foreach clock $cts(clocks) {
  set centre_net [build_trunk $clock $bend $centre]
  dict set quadrants $clock [split_quadrants $clock $centre_net $centre]
}
detailed_placement
foreach inst [clock_network_insts] {
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Local trees first, in RVT, with the core clocks out of the way. The core clocks are then built
# from their quadrant buffers, each quadrant as a clock of its own, so that the trunk stays as
# drawn and every quadrant is balanced with its gated branches. The constraints are read again
# once the trees stand.
delete_clock [get_clocks $cts(clocks)]
clock_tree_synthesis -buf_list $cts(local_buffers) -max_skew $cts(max_skew) \
  -sink_clustering_size $cts(cluster_size)
delete_clock [get_clocks $cts(local_clocks)]
dict for {clock buffers} $quadrants {
  foreach buffer $buffers {
    set output [sta::db_to_sta_pin [[$block findInst $buffer] findITerm Y]]
    create_clock -name tree_$buffer -period 666.7 $output
  }
}
clock_tree_synthesis -buf_list $cts(buffers) -max_skew $cts(max_skew) \
  -sink_clustering_size $cts(cluster_size) -no_tree_balance
delete_clock [get_clocks tree_*]
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
estimate_parasitics -placement

# Quadrants balanced at SS, clk_core first, then clk_phy to its lead at the crossings. Where the
# slowest clk_phy quadrant leaves less lead than planned, the lead shrinks to the least allowed
# before clk_core is delayed, since every picosecond on clk_core adds to the insertion delay.
balance_quadrants clk_core [dict get $quadrants clk_core] 0.0
set phy_slowest [max_quadrant_latency clk_phy [dict get $quadrants clk_phy]]
set core_crossing [crossing_core_latency]
if {$phy_slowest > $core_crossing - $cts(min_phy_lead)} {
  delay_trunk clk_core [expr {$phy_slowest + $cts(min_phy_lead) - $core_crossing}]
  set core_crossing [crossing_core_latency]
}
set phy_target [expr {max($phy_slowest, $core_crossing - $cts(phy_lead))}]
balance_quadrants clk_phy [dict get $quadrants clk_phy] $phy_target

# The test clock drives all four trees in shift mode. Each local tree is delayed at its root to the
# mean latency of the clk_core registers of the units that it talks to, so that shift paths
# between the trees need few hold cells. Those registers stand in the south-west block, far from
# the core's mean.
set core_sinks [tree_sinks [$block findNet clk_core]]
foreach clock $cts(local_clocks) {
  set partners {}
  foreach iterm $core_sinks {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    foreach pattern [dict get $cts(local_partners) $clock] {
      if {[string match $pattern $name]} {
        lappend partners $iterm
        break
      }
    }
  }
  if {![llength $partners]} {
    error "no clk_core registers match the partners of $clock"
  }
  delay_root $clock [mean_latency $partners [rise_edge clk_core]]
}

foreach sram $srams {
  tap_sram $sram
}
detailed_placement
hold_tree [clock_network_insts]
estimate_parasitics -placement
report_clock_latency -digits 1

# timing repair behind the tree, every mode, setup at SS and hold at FF and SS
foreach mode [lrange $timing_modes 1 end] {
  set_mode $mode
  define_mode_scenes $mode $corners(repair)
  read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func
unset_dont_use [get_lib_cells $cts(hold_cells)]
# The setup repair of placement buffered the long paths against a placement that missed by up to
# 0.9 ns. Its buffers and inverter pairs come out here, and the repair behind the tree buffers those
# paths again.
set block [ord::get_db_block]
set rebuffers {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend rebuffers [$inst getName]
  }
}
puts "placement buffers taken out: [llength $rebuffers]"
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
}
# An inverter of the repair whose loads are all inverters of the repair heads a pair: the second
# inverters' loads go back onto the first one's input net.
proc repair_inverter {inst} {
  return [expr {[string match rebuffer* [$inst getName]] && [string match INV* [[$inst getMaster] getName]]}]
}
proc inverter_pins {inst} {
  set in NULL
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in $iterm }
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  return [list $in $out]
}
set pairs 0
foreach name [lmap inst [$block getInsts] { $inst getName }] {
  set first [$block findInst $name]
  if {$first eq "NULL" || ![repair_inverter $first]} continue
  lassign [inverter_pins $first] first_in first_out
  set source [$first_in getNet]
  set middle [$first_out getNet]
  if {$source eq "NULL" || $middle eq "NULL" || [llength [$middle getBTerms]]} continue
  set seconds {}
  foreach iterm [$middle getITerms] {
    if {$iterm eq $first_out} continue
    if {![repair_inverter [$iterm getInst]]} { set seconds {}; break }
    lappend seconds [$iterm getInst]
  }
  # loads on cells that must not be touched, such as the clock gates, keep their inverters
  foreach second $seconds {
    set far [[lindex [inverter_pins $second] 1] getNet]
    if {$far eq "NULL"} continue
    foreach iterm [$far getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} { set seconds {}; break }
    }
    if {![llength $seconds]} break
  }
  if {![llength $seconds]} continue
  foreach second $seconds {
    lassign [inverter_pins $second] second_in second_out
    set far [$second_out getNet]
    if {$far ne "NULL"} {
      foreach bterm [$far getBTerms] { $bterm connect $source }
      foreach iterm [$far getITerms] {
        if {$iterm eq $second_out} continue
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbInst_destroy $second
      odb::dbNet_destroy $far
    } else {
      odb::dbInst_destroy $second
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $middle
  incr pairs
}
puts "placement inverter pairs taken out: $pairs"
estimate_parasitics -placement
repair_design_with_cases
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement

# The repair sizes and moves registers, which loads the leaves. Late gated branches are fed from
# higher up and every SRAM is tapped anew, and the hold repair takes up what that changed.
pull_late_gates clk_core
foreach sram $srams {
  untap_sram $sram
  tap_sram $sram
}
detailed_placement
hold_tree [clock_network_insts]
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
foreach scene [get_scenes] {
  puts "[get_name $scene] setup [worst_slack -max -scene $scene] hold [worst_slack -min -scene $scene]"
}

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
