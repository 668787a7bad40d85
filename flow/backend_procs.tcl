# libraries of the named corners, the slow one first so that pins and functions come from it
proc read_corner_libraries {names} {
  set read {}
  foreach corner $names {
    foreach lib $::corners($corner) {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
}

# one scene for each corner of a mode, named MODE_CORNER
proc define_mode_scenes {mode names} {
  foreach corner $names {
    define_scene ${mode}_$corner -mode $mode -liberty $::corners($corner)
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# every timing mode, each with a scene a corner; the scenes stand before each file is read, so that
# its port budgets find the tree's arrivals
proc read_modes {names} {
  foreach mode $::timing_modes {
    set_mode $mode
    define_mode_scenes $mode $names
    read_sdc -mode $mode constraints/$mode.sdc
  }
  set_mode func
}

# worst setup and hold at every scene, with a label
proc report_timing_summary {label} {
  foreach scene [get_scenes] {
    puts [format "%s: %s setup %.1f ps tns %.1f, hold %.1f ps tns %.1f" $label [get_name $scene] \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# gcell edges over their adjusted capacity, as the congestion report lists them; the router writes
# the report only when some are left
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Ports held by case analysis, the scan enable among them, keep their nets out of the repair of
# slew and load, though sign-off holds those nets to the limits too. The cases are lifted for the
# repair and set again after it.
proc repair_design_with_cases {} {
  set cases {}
  foreach mode $::timing_modes {
    set_mode $mode
    foreach port [all_inputs] {
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend cases [list $mode $port $value]
        unset_case_analysis $port
      }
    }
  }
  set_mode func
  repair_design
  foreach case $cases {
    lassign $case mode port value
    set_mode $mode
    set_case_analysis $value $port
  }
  set_mode func
}
