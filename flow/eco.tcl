source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/clock_tree.tcl

set out $flow_dir/eco
file delete -force $out
file mkdir $out

read_corner_libraries $corners(repair)
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_modes $corners(repair)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $libs(dont_use)]
unset_dont_use [get_lib_cells $cts(hold_cells)]
set_routing_layers -signal $route(signal_layers) -clock $cts(trunk_layers)

# Scan ports in the functional modes. Their pins stand together by the south-east corner and the
# chains end all over the core, so each scan port's path crosses much of the die. The port budgets
# follow a reference register at the clock's mean arrival, and with several scenes this session
# takes another one than a session of one scene does: on r044's database the same scan output
# read +2.1 ps here and -14.5 ps in the final report, whose reference shares less of the tree with
# the chain's end. The ECO therefore repairs these ports against eco(scan_port_margin) more
# external delay.
foreach mode {func func_6400} {
  set_mode $mode
  set core_clock [at_mean_arrival clk_core]
  set phy_clock [at_mean_arrival clk_phy]
  set scan_delay [expr {100.0 + $eco(scan_port_margin)}]
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? $core_clock : $phy_clock}]
    set_input_delay {*}$clock -max $scan_delay [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $scan_delay [get_ports "scan_out\[$chain\]"]
  }
}
set_mode func

set block [ord::get_db_block]
extract_parasitics -ext_model_file $finish(rules) -for_timing
report_timing_summary "routed"

# Clock leaves. The tree is built and balanced in SLVT. Its last level, the buffers that drive
# only register, latch and SRAM clock pins, goes to eco(leaf_vt), whose cells are drawn the same,
# so placement and wires stand: each leaf is a few picoseconds slower, all of them alike, and the
# leaves, which switch on every edge, take less power. The repair rounds below mend any setup or
# hold that this moves.
set db [ord::get_db]
set leaves 0
foreach inst [clock_network_insts] {
  if {![regexp {^(BUF.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set sinks_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set sinks_only 0
      break
    }
  }
  if {!$sinks_only} continue
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$eco(leaf_vt)]
  $inst setDoNotTouch $fixed
  incr leaves
}
puts "clock leaves made $eco(leaf_vt): $leaves"
report_timing_summary "clock leaves"

proc misses {} {
  foreach scene [get_scenes] {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
      return 1
    }
  }
  return 0
}

# each net's pins, and each cell's place and master, to find what the repair touched
proc layout_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state inst [$inst getName] [list [$inst getMaster] {*}[$inst getOrigin]]
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $state
}

# Every input port keeps a buffer of its own, which the sign-off's electrical check asks. Setup
# repair in placement removed the ones that the flow put on the reset inputs, whose only loads are
# the reset synchronizers (run r032), so each port whose net reaches anything but one buffer or
# inverter gets a buffer again in the first round.
proc unbuffered_inputs {} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set loads [[$bterm getNet] getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend nets [$bterm getNet]
  }
  return $nets
}
set port_nets [unbuffered_inputs]
set port_buffer BUFx2_ASAP7_75t_R

for {set round 1} {$round <= $eco(rounds) && ([misses] || ($round == 1 && [llength $port_nets]))} {incr round} {
  set before [layout_state]
  global_route -start_incremental
  foreach net $port_nets {
    set name [$net getName]
    # a bus bit's brackets would stand unescaped in the new names
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -net [get_nets $name] -buffer_cell $port_buffer -buffer_name ${base}_port -net_name ${base}_buffered
    puts "port $name buffered"
  }
  set port_nets {}
  if {[misses]} {
    repair_timing -setup -setup_margin $eco(setup_margin)
    repair_timing -hold -hold_margin $eco(hold_margin)
  }

  # Cells that the repair left as they were are locked while the new and resized ones are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst $name] && \
        [lindex [dict get $before inst $name] 0] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or whose cells moved are taken up
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before inst $name] || [dict get $before inst $name] ne [list [$inst getMaster] {*}[$inst getOrigin]]} {
      lappend moved $inst
    }
  }
  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "round $round: [llength $moved] cells new, moved or resized, [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt
  detailed_route -output_drc $out/drc_$round.rpt -droute_end_iter $route(end_iteration)
  extract_parasitics -ext_model_file $finish(rules) -for_timing
  report_timing_summary "round $round"
}

if {[llength [unbuffered_inputs]]} {
  error "input ports without a buffer: [lmap net [unbuffered_inputs] { $net getName }]"
}

# Power recovery. Placement repaired timing against a placement that missed by up to 0.9 ns and
# took LVT and SLVT cells for paths that have room to spare once routed. Such a cell goes back to
# RVT, which is drawn the same, so placement and wires stand. Cells are taken in bands of falling
# setup slack; after each band, the band's cells that left a path under eco(vt_slack) return to
# their own threshold. Clock cells, spare cells and cells that must not be touched keep theirs.
set clock_cells {}
foreach inst [clock_network_insts] {
  dict set clock_cells [$inst getName] 1
}
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {(![$iterm isInputSignal] && ![$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc late_cells {insts} {
  set late {}
  foreach inst $insts {
    if {$inst ne "NULL" && [cell_slack $inst] < $::eco(vt_slack)} {
      lappend late $inst
    }
  }
  return $late
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} continue
  if {[$inst isDoNotTouch] || [dict exists $clock_cells [$inst getName]] || [string match spare* [$inst getName]]} continue
  set regular [$db findMaster ${base}_ASAP7_75t_R]
  if {$regular eq "NULL"} continue
  set slack [cell_slack $inst]
  if {$slack >= [lindex $eco(vt_bands) end]} {
    lappend candidates [list $inst $slack [$inst getMaster] $regular]
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set swapped {}
set tried {}
foreach low $eco(vt_bands) {
  set band {}
  foreach candidate $candidates {
    lassign $candidate inst slack own regular
    if {$slack < $low} break
    if {[dict exists $tried $inst] || [cell_slack $inst] < $low} continue
    $inst swapMaster $regular
    dict set tried $inst 1
    dict set swapped $inst $own
    lappend band $inst
  }
  set back 0
  while 1 {
    set late [late_cells [lmap inst $band { expr {[dict exists $swapped $inst] ? $inst : "NULL"} }]]
    if {![llength $late]} {
      set late [late_cells [dict keys $swapped]]
    }
    if {![llength $late]} break
    foreach inst $late {
      $inst swapMaster [dict get $swapped $inst]
      dict unset swapped $inst
    }
    incr back [llength $late]
  }
  puts [format "threshold recovery from %.0f ps: %d cells to RVT, %d back, %d in all" $low [llength $band] $back [dict size $swapped]]
}
report_timing_summary "threshold recovery"

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
