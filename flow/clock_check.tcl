source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source scripts/clock_report.tcl

# crossing window centre of each speed grade
# The centres are a quarter period each, typed here rather than read from the constraints, so that
# a grade whose clk_phy edge is not a quarter period late fails.
set offset_centre(func) $clock_limits(offset)
set offset_centre(func_6400) 156.25
if {[info exists ::env(CLOCK_LIMITS)]} {
  source $::env(CLOCK_LIMITS)
}

set corner $::env(CORNER)
set grade $::env(GRADE)
if {![info exists offset_centre($grade)]} {
  error "no crossing window for $grade"
}
read_corner_libraries $corner
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/$grade.sdc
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
puts $channel "grade $grade"
set limits [array get clock_limits]
dict set limits offset $offset_centre($grade)
set failed [catch {report_clock_tree $limits $channel} message]
close $channel
if {$failed} {
  error $message
}
