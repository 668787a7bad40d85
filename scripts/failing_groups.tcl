proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set parts [split [get_full_name [get_property $pin instance]] .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min([llength $parts], 3) - 2}]] .]
}

# logic levels: cells whose output the path leaves by, less the launching register
proc logic_depth {path_end} {
  set depth 0
  set points [get_property $path_end points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

proc report_failing_groups {count slack_max {channel stdout}} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max] {
    set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
    set slack [get_property $path_end slack]
    set depth [logic_depth $path_end]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack $depth $depth [get_full_name [get_property $path_end endpoint]]]
    }
    lassign [dict get $groups $key] ends worst deepest depth_at_worst example
    incr ends
    if {$slack < $worst} {
      set worst $slack
      set depth_at_worst $depth
      set example [get_full_name [get_property $path_end endpoint]]
    }
    dict set groups $key [list $ends $worst [expr {max($deepest, $depth)}] $depth_at_worst $example]
  }
  puts $channel [format "%-48s %6s %9s %6s %6s  %s" "start unit -> end unit" ends worst depth levels "worst endpoint"]
  foreach key [lsort -command {apply {{a b} {upvar groups groups; expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}}}} [dict keys $groups]] {
    lassign [dict get $groups $key] ends worst deepest depth_at_worst example
    puts $channel [format "%-48s %6d %9.1f %6d %6d  %s" $key $ends $worst $depth_at_worst $deepest $example]
  }
}

# the class of a failing endpoint, by the unit and pin that the path ends on
proc path_class {start end} {
  if {[string match */ENA $end]} { return "clock-gate enables" }
  if {[string match *.u_ram/* $end]} { return "SRAM inputs" }
  if {[string match *.u_ram/* $start]} { return "SRAM outputs" }
  if {[regexp {^(host|dimm)_} $end] || [regexp {^(host|dimm)_} $start] || [regexp {\.u_(host|dimm)\.} $end] || [string match *_latch* $start]} {
    return "port registers and core-to-port latch"
  }
  if {[string match *reg_rdata* $end] || [regexp {^u_(bridge|apb|log)\.} $end] || [regexp {^u_(bridge|apb)\.} $start]} {
    return "APB and log"
  }
  foreach {pattern class} {*.u_range.* "range match" *.u_cell.* "cell-table hash" *.u_overlay.* overlay
      *.u_rewrite.* "rewrite and fault queue" *.u_queue.* "rewrite and fault queue"
      *.u_tracker.* "command tracker" *.u_pipe.* "command pipe" scan_out* "scan outputs"} {
    if {[string match $pattern $end]} { return $class }
  }
  return "other core registers"
}

proc report_failing_classes {count slack_max {channel stdout}} {
  set classes {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max] {
    set end [get_full_name [get_property $path_end endpoint]]
    set class [path_class [get_full_name [get_property $path_end startpoint]] $end]
    set slack [get_property $path_end slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack $end]
    }
    lassign [dict get $classes $class] ends worst example
    incr ends
    if {$slack < $worst} {
      set worst $slack
      set example $end
    }
    dict set classes $class [list $ends $worst $example]
  }
  puts $channel [format "%-40s %6s %9s  %s" class ends worst "worst endpoint"]
  set total 0
  foreach class [lsort -command {apply {{a b} {upvar classes classes; expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}}}} [dict keys $classes]] {
    lassign [dict get $classes $class] ends worst example
    puts $channel [format "%-40s %6d %9.1f  %s" $class $ends $worst $example]
    incr total $ends
  }
  puts $channel "failing_endpoints $total"
}
