# spare cells by region, each placed, with its inputs tied low, its outputs open and off the chains
proc report_spares {channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group_size [expr {[llength $::spares(cells)] + 1}]
  set planned 0
  set found 0
  set total_area 0.0
  set cell_area 0.0
  set problems {}

  # spares that an ECO has put to use, from its table of cells, are counted and not checked
  set in_use {}
  if {[info exists ::env(SPARES_IN_USE)]} {
    set table [open $::env(SPARES_IN_USE)]
    foreach line [lrange [split [string trim [read $table]] "\n"] 1 end] {
      lappend in_use [lindex [split $line "\t"] 1]
    }
    close $table
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  dict for {region groups} $::spares(groups) {
    set count 0
    set area 0.0
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![string match spare_${region}_* [$inst getName]]} {
        continue
      }
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {![$inst isPlaced]} {
        lappend problems "[$inst getName] not placed"
      }
      lassign [$inst getLocation] x y
      lappend xs [expr {double($x) / $dbu}]
      lappend ys [expr {double($y) / $dbu}]
      if {[$inst getName] in $in_use} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          if {$net eq "NULL"} {
            lappend problems "[$inst getName] has no clock"
          }
        } elseif {[$iterm isInputSignal]} {
          if {$net eq "NULL" || ![string match *_low [$net getName]]} {
            lappend problems "[$inst getName]/$pin is not tied low"
          }
        } elseif {[string match TIE* [$master getName]]} {
          foreach load [$net getITerms] {
            if {![string match spare_* [[$load getInst] getName]]} {
              lappend problems "tie [$inst getName] drives [[$load getInst] getName]"
            }
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend problems "[$inst getName]/$pin drives a load"
        }
      }
    }
    incr planned [expr {$groups * $group_size}]
    incr found $count
    set total_area [expr {$total_area + $area}]
    if {$count} {
      puts $channel [format "spare_region %s groups %d cells %d area_um2 %.2f x_um %.1f-%.1f y_um %.1f-%.1f" $region \
        [expr {$count / $group_size}] $count $area [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    } else {
      puts $channel [format "spare_region %s groups 0 cells 0" $region]
    }
  }
  puts $channel [format "spare_cells %d planned %d" $found $planned]
  if {[llength $in_use]} {
    puts $channel [format "spare_in_use %d" [llength $in_use]]
  }
  puts $channel [format "spare_area_um2 %.2f" $total_area]
  puts $channel [format "spare_area_pct %.2f" [expr {100.0 * $total_area / $cell_area}]]
  if {[llength $problems] > 8} {
    set problems [concat [lrange $problems 0 7] [list "[expr {[llength $problems] - 8}] more"]]
  }
  foreach problem $problems {
    puts $channel "spare_problem $problem"
  }
  if {$found != $planned || [llength $problems]} {
    error "spare cells: $found of $planned, [llength $problems] problems"
  }
}
