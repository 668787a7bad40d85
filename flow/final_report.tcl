source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set final $flow_dir/final
set out $final/reports/${mode}_$corner
if {[info exists ::env(REPORT_DIR)]} {
  set out $::env(REPORT_DIR)
}
file mkdir $out

read_corner_libraries $corner
read_db $final/potto_mfi.odb
set ::clock_tree_built 1

# The hold-cell report tells a functional mode from shift, so the FF run of each speed grade reads
# every mode and reports its own scene.
set both_modes [expr {$mode in {func func_6400} && $corner eq "ff"}]
set scene {}
set scenes {}
if {$both_modes} {
  read_modes $corner
  set scene [list -scene ${mode}_$corner]
  set scenes [list -scenes ${mode}_$corner]
} else {
  read_sdc constraints/$mode.sdc
}
source $platform/setRC.tcl
read_spef $final/potto_mfi.spef

set summary [open $out/summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max {*}$scene]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max {*}$scene]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min {*}$scene]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min {*}$scene]]
close $summary
report_checks -path_delay max {*}$scene -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min {*}$scene -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/hold_paths.rpt
source scripts/failing_groups.tcl
set channel [open $out/setup_classes.rpt w]
report_failing_classes 100000 0.0 $channel
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators {*}$scenes > $out/electrical.rpt

# hold cells by cause and domain pair at each grade, whose proc fails over the budgets
if {$both_modes} {
  source scripts/hold_report.tcl
  if {[info exists ::env(HOLD_BUDGET)]} {
    source $::env(HOLD_BUDGET)
  }
  set channel [open $out/hold_cells.rpt w]
  set cells [open $out/hold_cells.tsv w]
  if {[catch {report_hold_budget $finish(hold_limit) $channel $cells $corner $mode} message]} {
    puts $channel "over: $message"
  }
  close $cells
  close $channel
}

# SLVT share and spare cells, once, since both grades share the layout
if {$both_modes && $mode eq "func"} {
  source scripts/slvt_share.tcl
  source scripts/spare_report.tcl
  foreach {name command} [list slvt.rpt [list report_slvt_share $finish(slvt_limit)] spares.rpt report_spares] {
    set channel [open $out/$name w]
    if {[catch {{*}$command $channel} message]} {
      puts $channel "over: $message"
    }
    close $channel
  }
}
