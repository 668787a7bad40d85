source flow/settings.tcl

read_lef $libs(tech_lef)
foreach lef $libs(lef) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# registers by unit, as highlight groups 0 green, 1 yellow, 2 cyan, 3 magenta and 8 orange
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_sc([01])\.u_(host|dimm)\.} $name -> sc]} {
    set group($inst) [expr {$sc ? 1 : 0}]
  } elseif {[regexp {^u_sc([01])\.} $name -> sc]} {
    set group($inst) [expr {$sc ? 8 : 2}]
  } elseif {[regexp {^u_} $name]} {
    set group($inst) 3
  }
}

# Synthesis keeps unit names on registers only, so each logic cell takes the unit of the nearest
# register that it feeds, searched backwards level by level.
set queue [array names group]
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL" || [info exists seen($net)]} continue
      set seen($net) 1
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ![info exists group($source)] && ![[$source getMaster] isBlock]} {
          set group($source) $group($inst)
          lappend next $source
        }
      }
    }
  }
  set queue $next
}

# view
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Shape Types/Pins" visible false
foreach inst [array names group] {
  gui::highlight_inst [$inst getName] $group($inst)
}

# macro labels from instance names
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^u_([a-z]+[0-9]*)\..*?(cell|slot|tag|bank)\D*(\d+)} [$inst getName] -> unit kind index
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  gui::add_label $x [expr {$y + 2.0}] $unit center white 20
  gui::add_label $x [expr {$y - 2.0}] "$kind $index" center white 20
}

# Room below the die holds the legend. The picture is drawn at twice its final scale and shrunk.
set area [list -8.0 -25.0 [expr {$die_width + 8.0}] [expr {$die_height + 8.0}]]
set resolution 0.17
set full [file rootname $::env(PICTURE)]_full.png
save_image -area $area -resolution $resolution $full

proc pixel {x y} {
  lassign $::area x0 y0 x1 y1
  return [format "%.1f,%.1f" [expr {($x - $x0) / $::resolution}] [expr {($y1 - $y) / $::resolution}]]
}

# pins by edge
set draw {"stroke-width 2"}
set edge_colours {north #ff70c0 east #40a0ff south #ffffff}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
      set tip [list $x [expr {$die_height + 3.0}]]
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set tip [list [expr {$die_width + 3.0}] $y]
    } else {
      set edge south
      set tip [list $x -3.0]
    }
    lappend draw "stroke '[dict get $edge_colours $edge]'" "line [pixel $x $y] [pixel {*}$tip]"
  }
}

# clock trunks and quadrant buffers
lappend draw "stroke '#ff3030'" "stroke-width 5" "stroke-linecap round"
set buffers {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {![regexp {^clk_(core|phy)(_root|_trunk|_north_|_south_|$)} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} continue
      set x0 [expr {[$shape xMin] / $dbu}]
      set y0 [expr {[$shape yMin] / $dbu}]
      set x1 [expr {[$shape xMax] / $dbu}]
      set y1 [expr {[$shape yMax] / $dbu}]
      if {$x1 - $x0 > $y1 - $y0} {
        set y0 [set y1 [expr {($y0 + $y1) / 2}]]
      } else {
        set x0 [set x1 [expr {($x0 + $x1) / 2}]]
      }
      lappend draw "line [pixel $x0 $y0] [pixel $x1 $y1]"
    }
  }
}
lappend draw "fill '#ff3030'" "stroke white" "stroke-width 2"
foreach inst $buffers {
  lassign [$inst getLocation] x y
  lassign [split [pixel [expr {$x / $dbu}] [expr {$y / $dbu}]] ,] px py
  lappend draw [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$px - 6}] [expr {$py - 6}] [expr {$px + 6}] [expr {$py + 6}]]
}

# legend
set legend {
  0 0 box #00e0e0 "sc0 logic"
  0 1 box #00e000 "sc0 port registers"
  0 2 box #ff9900 "sc1 logic"
  0 3 box #e8e800 "sc1 port registers"
  1 0 box #ff00ff "shared units: APB, bridge, timestamp, log, resets"
  1 1 box #a0a0a0 "other cells: clock tree, I/O buffers"
  1 2 line #ff3030 "clock trunks, quadrant buffers and nets"
  2 0 pin #ff70c0 "host pins, north"
  2 1 pin #40a0ff "DIMM pins, east"
  2 2 pin #ffffff "south pins: clocks, APB, timestamp"
}
lappend draw "font DejaVu-Sans" "font-size 22"
foreach {column row mark colour text} $legend {
  lassign [split [pixel [lindex {-4.0 42.0 146.0} $column] [expr {-9.0 - $row * 4.5}]] ,] x y
  switch $mark {
    box {lappend draw "stroke none" "fill '$colour'" [format "rectangle %.1f,%.1f %.1f,%.1f" $x [expr {$y - 7}] [expr {$x + 14}] [expr {$y + 7}]]}
    line {lappend draw "stroke '$colour'" "stroke-width 5" [format "line %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 14}] $y]}
    pin {lappend draw "stroke '$colour'" "stroke-width 2" [format "line %.1f,%.1f %.1f,%.1f" [expr {$x + 7}] [expr {$y - 8}] [expr {$x + 7}] [expr {$y + 8}]]}
  }
  lappend draw "stroke none" "fill white" [format "text %.1f,%.1f '%s'" [expr {$x + 22}] [expr {$y + 8}] $text]
}

# overlay and shrink
set overlay [file rootname $::env(PICTURE)].mvg
set file [open $overlay w]
lassign $area x0 y0 x1 y1
puts $file [format "viewbox 0 0 %d %d" [expr {round(($x1 - $x0) / $resolution)}] [expr {round(($y1 - $y0) / $resolution)}]]
puts $file [join $draw \n]
close $file
exec magick $full ( -background none mvg:$overlay ) -composite -resize 50% +dither -colors 64 $::env(PICTURE)
file delete $full $overlay
