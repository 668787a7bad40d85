# Clock tree figures of a session with one corner loaded: insertion, skew within each clock, the
# clk_core to clk_phy offset at every crossing pair, and the SRAM clock lead. Latencies are read
# at register clock pins, early and late, with the constraints' derates. Insertion is the latest
# late latency, skew and offsets go by the midpoint of early and late, as the port budgets do.

proc clock_edge {name} {
  return [sta::time_sta_ui [lindex [[lindex [get_clocks $name] 0] waveform] 0]]
}

# {pin {early late}} of every rising-edge register and latch of the clock, SRAMs apart
proc register_latencies {name} {
  set edge [clock_edge $name]
  set found {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[is_macro [get_property $pin instance]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "[get_full_name $pin] has no arrival of $name"
    }
    dict set found [get_full_name $pin] [list [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  if {![dict size $found]} {
    error "$name reaches no register"
  }
  return $found
}

# Midpoint latency of the edge that launches the core side of a crossing: the rising edge for a
# flop, the falling edge for a latch open while the clock is low, which passes its word when it
# opens. The falling edge's latency counts from its place in the waveform.
proc launch_latency {name} {
  set pin [get_pins $name]
  set cell [get_property [get_property $pin instance] ref_name]
  if {![regexp {^DLL} $cell]} {
    return [midpoint [dict get $::clock_latencies clk_core $name]]
  }
  set falling [sta::time_sta_ui [lindex [[lindex [get_clocks clk_core] 0] waveform] 1]]
  set early [get_property $pin arrival_min_fall]
  set late [get_property $pin arrival_max_fall]
  if {$early eq "" || $late eq ""} {
    error "$name has no falling arrival of clk_core"
  }
  return [expr {($early + $late) / 2.0 - $falling}]
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

proc midpoint {pair} {
  return [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  error "[get_full_name $inst] has no clock pin"
}

# {core_pin phy_pin} of every register pair that a path joins, either way
proc crossing_pairs {} {
  set pairs {}
  foreach {from to} {clk_core clk_phy clk_phy clk_core} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]} continue
      set start [get_full_name [clock_pin_of [get_property [get_property $end startpoint] instance]]]
      set stop [get_full_name [clock_pin_of [get_property [get_property $end endpoint] instance]]]
      lappend pairs [expr {$from eq "clk_core" ? [list $start $stop] : [list $stop $start]}]
    }
  }
  return $pairs
}

# Quadrant of a clock net: the quadrant buffer found first going up the tree from it, or an empty
# name above the quadrants. Results are kept in quadrant_nets, since leaves share their branches.
proc net_quadrant {net} {
  if {[dict exists $::quadrant_nets $net]} {
    return [dict get $::quadrant_nets $net]
  }
  set quadrant ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^clk_(core|phy)_((north|south)_(east|west))[0-9]*$} [$inst getName] -> clock quadrant]} break
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set above [$inst findITerm $input]
    if {$above ne "NULL" && [$above getNet] ne "NULL"} {
      set quadrant [net_quadrant [$above getNet]]
    }
    break
  }
  dict set ::quadrant_nets $net $quadrant
  return $quadrant
}

proc report_quadrants {name pins channel} {
  set groups {}
  set outside 0
  dict for {pin pair} $pins {
    set quadrant [net_quadrant [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
    if {$quadrant eq ""} {
      incr outside
    } else {
      dict lappend groups $quadrant $pair
    }
  }
  puts $channel [format "%s outside_quadrants %d" $name $outside]
  if {[dict size $groups] != 4} {
    error "$name has registers in [dict size $groups] quadrants, not 4"
  }
  foreach quadrant [lsort [dict keys $groups]] {
    set pairs [dict get $groups $quadrant]
    set mids [lsort -real [lmap pair $pairs { midpoint $pair }]]
    puts $channel [format "%s %s registers %d insertion_ps %.1f mean_latency_ps %.1f skew_ps %.1f" $name $quadrant \
      [llength $mids] [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]] \
      [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] [expr {[lindex $mids end] - [lindex $mids 0]}]]
  }
}

proc report_clock_tree {limits {channel stdout}} {
  set ::quadrant_nets {}
  set failures {}
  set ::clock_latencies {}
  set latencies {}
  foreach name {clk_core clk_phy} {
    set pins [register_latencies $name]
    dict set latencies $name $pins
    dict set ::clock_latencies $name $pins
    set lates [lmap pair [dict values $pins] { lindex $pair 1 }]
    set mids [lsort -real [lmap pair [dict values $pins] { midpoint $pair }]]
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {[lindex $mids end] - [lindex $mids 0]}]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    puts $channel [format "%s registers %d" $name [llength $mids]]
    puts $channel [format "%s insertion_ps %.1f" $name $insertion]
    puts $channel [format "%s mean_latency_ps %.1f" $name $mean]
    puts $channel [format "%s skew_ps %.1f" $name $skew]
    report_quadrants $name $pins $channel
    if {$insertion > [dict get $limits insertion]} {
      lappend failures [format "%s insertion %.1f ps, over %.1f" $name $insertion [dict get $limits insertion]]
    }
    if {$skew > [dict get $limits skew]} {
      lappend failures [format "%s skew %.1f ps, over %.1f" $name $skew [dict get $limits skew]]
    }
  }

  # offsets at the crossing pairs
  set period [get_property [get_clocks clk_core] period]
  set phase [expr {[clock_edge clk_phy] - [clock_edge clk_core]}]
  set centre [dict get $limits offset]
  set window [dict get $limits offset_window]
  puts $channel [format "clk_core period_ps %.2f" $period]
  puts $channel [format "clk_phy phase_ps %.3f" $phase]
  if {abs($phase - $centre) > 0.01} {
    lappend failures [format "clk_phy edge %.3f ps after clk_core, not at the window centre %.3f" $phase $centre]
  }
  set offsets {}
  foreach pair [crossing_pairs] {
    lassign $pair core phy
    if {![dict exists $latencies clk_core $core] || ![dict exists $latencies clk_phy $phy]} {
      error "crossing pair $core $phy has a register without a latency"
    }
    lappend offsets [expr {$phase + [midpoint [dict get $latencies clk_phy $phy]] - [launch_latency $core]}]
  }
  if {![llength $offsets]} {
    error "no path joins clk_core and clk_phy"
  }
  set offsets [lsort -real $offsets]
  set low [lindex $offsets 0]
  set high [lindex $offsets end]
  set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  puts $channel [format "crossing pairs %d" [llength $offsets]]
  puts $channel [format "crossing offset_min_ps %.1f" $low]
  puts $channel [format "crossing offset_mean_ps %.1f" $mean]
  puts $channel [format "crossing offset_max_ps %.1f" $high]
  puts $channel [format "crossing phy_lead_ps %.1f" [expr {$phase - $mean}]]
  puts $channel [format "crossing window_ps %.3f to %.3f" [expr {$centre - $window}] [expr {$centre + $window}]]
  if {$low < $centre - $window || $high > $centre + $window} {
    lappend failures [format "crossing offsets %.1f to %.1f ps, outside %.3f to %.3f" $low $high [expr {$centre - $window}] [expr {$centre + $window}]]
  }

  # SRAM clocks against their wrapper registers
  foreach sram [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [sta::db_to_sta_inst $inst] : [continue]} }] {
    set name [get_full_name $sram]
    set pin [clock_pin_of $sram]
    set sram_mid [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 - [clock_edge clk_core]}]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set sum 0.0
    set count 0
    dict for {register pair} [dict get $latencies clk_core] {
      if {[string first $wrapper. $register] == 0} {
        set sum [expr {$sum + [midpoint $pair]}]
        incr count
      }
    }
    if {!$count} {
      error "$name has no wrapper registers"
    }
    puts $channel [format "sram %s lead_ps %.1f" $name [expr {$sum / $count - $sram_mid}]]
  }

  foreach failure $failures {
    puts $channel "over: $failure"
  }
  if {[llength $failures]} {
    error [join $failures "; "]
  }
}
