source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source scripts/clock_report.tcl
if {[info exists ::env(CLOCK_LIMITS)]} {
  source $::env(CLOCK_LIMITS)
}

set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# extracted wires where the layout has them, else the estimate that the tree was built with
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source tools/estimates.tcl
  set_routing_layers -signal $route(signal_layers) -clock $cts(trunk_layers)
  estimate_parasitics -placement
}

set channel [open $::env(CLOCK_REPORT) w]
puts $channel "corner $corner"
set failed [catch {report_clock_tree [array get clock_limits] $channel} message]
close $channel
if {$failed} {
  error $message
}
