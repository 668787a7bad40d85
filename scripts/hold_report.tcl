# hold-cell budget by row, in um2, as the specification draws it
set hold_budget(core_to_port) 100.0
set hold_budget(sram) 50.0
set hold_budget(shift) 350.0
set hold_budget(phy_input) 150.0
set hold_budget(others) 100.0
set hold_budget(total) 750.0

# budget rows, each with the causes that it holds
set hold_groups {
  core_to_port {core_to_port}
  sram {sram}
  shift {scan_hop shift_other}
  phy_input {phy_input}
  others {other}
}
array set hold_label {
  core_to_port {clk_core to clk_phy, core to port}
  sram {clk_core to SRAM inputs}
  shift {test clock in shift}
  scan_hop {SI pins and scan ports}
  shift_other {other pins in shift}
  phy_input {PHY inputs to clk_phy}
  others {all others}
  other {other func paths}
}

# delay cells, and the buffers that hold repair names hold*
proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || [string match hold* [$inst getName]]}]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_full_name $clock]
}

# worst early path through a pin in one scene, as a dict, or an empty one
proc worst_hold_path {pin scene} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -through $pin -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[dict size $worst] && $slack >= [dict get $worst slack]} {
      continue
    }
    set worst [dict create slack $slack \
      startpoint [get_property $path_end startpoint] endpoint [get_property $path_end endpoint] \
      launch [clock_name [get_property $path_end startpoint_clock]] \
      capture [clock_name [get_property $path_end endpoint_clock]]]
  }
  return $worst
}

proc is_scan_endpoint {path} {
  if {![dict size $path]} {
    return 0
  }
  set pin [dict get $path endpoint]
  if {[get_property $pin is_port]} {
    return [string match scan_out* [get_full_name $pin]]
  }
  return [expr {[get_property $pin lib_pin_name] eq "SI"}]
}

# Lockup latches sit on the chains, so only latches in the port words count as port latches.
proc endpoint_kind {path} {
  if {[is_scan_endpoint $path]} {
    return si
  }
  set endpoint [dict get $path endpoint]
  set startpoint [dict get $path startpoint]
  if {![get_property $endpoint is_port]} {
    set inst [[sta::sta_to_db_pin $endpoint] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return sram
    }
    if {[regexp {^DLL|^DHL} [$master getName]] && [regexp {_latch\.} [$inst getName]]} {
      return core_to_port
    }
  }
  if {[dict get $path launch] eq "clk_core" && [dict get $path capture] eq "clk_phy"} {
    return core_to_port
  }
  if {[get_property $startpoint is_port] && [regexp {^(host|dimm)_} [get_full_name $startpoint]]} {
    return phy_input
  }
  return other
}

# SI pins are timed in the functional modes and D pins in shift as well, because case analysis on
# the scan enable leaves both checks in place. Where the two modes give the same slack through a
# cell, a scan endpoint is charged to shift and any other endpoint to the functional mode.
proc hold_cause {func shift} {
  if {![dict size $func] && ![dict size $shift]} {
    return {none untimed}
  }
  if {![dict size $shift]} {
    set mode func
  } elseif {![dict size $func]} {
    set mode shift
  } elseif {abs([dict get $func slack] - [dict get $shift slack]) <= 0.5} {
    set mode [expr {[is_scan_endpoint $func] || [is_scan_endpoint $shift] ? "shift" : "func"}]
  } else {
    set mode [expr {[dict get $func slack] < [dict get $shift slack] ? "func" : "shift"}]
  }
  return [list $mode [endpoint_kind [set $mode]]]
}

# Scan data counts to shift in either mode, since only shift captures it.
proc budget_row {mode kind} {
  if {$kind eq "si"} {
    return scan_hop
  }
  if {$mode eq "shift"} {
    return shift_other
  }
  if {$kind in {core_to_port sram phy_input}} {
    return $kind
  }
  return other
}

proc add_area {var key area} {
  upvar $var table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0}
  }
  lassign [dict get $table $key] cells sum
  dict set table $key [list [incr cells] [expr {$sum + $area}]]
}

proc slack_text {path} {
  if {![dict size $path]} {
    return ""
  }
  return [format %.1f [dict get $path slack]]
}

proc path_text {path key} {
  if {![dict size $path]} {
    return ""
  }
  return [get_full_name [dict get $path $key]]
}

# Needs the scenes of the functional mode (either speed grade) and of shift at the corner. Each
# hold cell goes to the tsv channel with its cause, and the summary by domain pair and by budget
# row goes to the summary channel. Fails over any row's budget, the total or the limit in percent
# of the standard-cell area.
proc report_hold_budget {limit summary tsv corner functional} {
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  foreach mode [list $functional shift] {
    if {"${mode}_$corner" ni $scenes} {
      error "no scene ${mode}_$corner, so the shift and $functional causes cannot be told apart"
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set by_pair {}
  set by_row {}
  set by_pair_row {}
  puts $tsv [join {instance master area_um2 func_pair mode endpoint_kind row func_slack_ps shift_slack_ps startpoint endpoint} "\t"]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![is_hold_cell $inst]} {
      continue
    }
    set func {}
    set shift {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::db_to_sta_pin $iterm]
        set func [worst_hold_path $pin ${functional}_$corner]
        set shift [worst_hold_path $pin shift_$corner]
        break
      }
    }
    set pair none
    if {[dict size $func]} {
      set pair "[dict get $func launch] -> [dict get $func capture]"
    }
    lassign [hold_cause $func $shift] mode kind
    set row [budget_row $mode $kind]
    set cause [expr {$mode eq "none" ? {} : [set $mode]}]
    puts $tsv [join [list [$inst getName] [$master getName] [format %.4f $area] $pair \
      [expr {$mode eq "func" ? $functional : $mode}] $kind $row \
      [slack_text $func] [slack_text $shift] [path_text $cause startpoint] [path_text $cause endpoint]] "\t"]
    add_area by_pair $pair $area
    add_area by_row $row $area
    add_area by_pair_row [list $pair $row] $area
  }

  set total_cells 0
  set total_area 0.0
  puts $summary "hold cells of $functional against shift at $corner"
  puts $summary ""
  puts $summary "hold cells by functional domain pair"
  puts $summary [format "%-28s %6s %10s" "launch -> capture" cells area_um2]
  foreach pair [concat [lsort [lsearch -all -inline -not [dict keys $by_pair] none]] \
      [lsearch -all -inline [dict keys $by_pair] none]] {
    lassign [dict get $by_pair $pair] cells area
    puts $summary [format "%-28s %6d %10.2f" $pair $cells $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
  }
  puts $summary [format "%-28s %6d %10.2f" total $total_cells $total_area]

  puts $summary ""
  puts $summary "hold cells by budget row"
  puts $summary [format "%-36s %6s %10s %10s" row cells area_um2 budget_um2]
  set over {}
  foreach {group rows} $::hold_groups {
    set group_cells 0
    set group_area 0.0
    set lines {}
    foreach row $rows {
      lassign {0 0.0} cells area
      if {[dict exists $by_row $row]} {
        lassign [dict get $by_row $row] cells area
      }
      incr group_cells $cells
      set group_area [expr {$group_area + $area}]
      lappend lines [format "  %-34s %6d %10.2f" $::hold_label($row) $cells $area]
    }
    puts $summary [format "%-36s %6d %10.2f %10.2f" $::hold_label($group) $group_cells $group_area $::hold_budget($group)]
    if {[llength $rows] > 1} {
      puts $summary [join $lines "\n"]
    }
    if {$group_area > $::hold_budget($group)} {
      lappend over [format "%s %.2f um2 over %.2f" $::hold_label($group) $group_area $::hold_budget($group)]
    }
  }
  puts $summary [format "%-36s %6d %10.2f %10.2f" total $total_cells $total_area $::hold_budget(total)]
  if {$total_area > $::hold_budget(total)} {
    lappend over [format "total %.2f um2 over %.2f" $total_area $::hold_budget(total)]
  }

  puts $summary ""
  puts $summary "hold cells by domain pair and cause"
  puts $summary [format "%-28s %-36s %6s %10s" "launch -> capture" cause cells area_um2]
  foreach key [lsort -index 0 [lsort -index 1 [dict keys $by_pair_row]]] {
    lassign $key pair row
    lassign [dict get $by_pair_row $key] cells area
    puts $summary [format "%-28s %-36s %6d %10.2f" $pair $::hold_label($row) $cells $area]
  }

  set share [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 0.0}]
  puts $summary ""
  puts $summary [format "hold_area_um2 %.2f" $total_area]
  puts $summary [format "cell_area_um2 %.2f" $cell_area]
  puts $summary [format "hold_area_pct %.2f" $share]
  puts $summary [format "hold_limit_pct %.2f" $limit]
  if {$share > $limit} {
    lappend over [format "hold cells take %.2f%% of the cell area, over %s%%" $share $limit]
  }
  if {[llength $over]} {
    error [join $over "; "]
  }
}
