source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl

set out $flow_dir/final
file mkdir $out $flow_dir/route

read_corner_libraries $corners(repair)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes $corners(repair)
source $platform/setRC.tcl
set_routing_layers -signal $route(signal_layers) -clock $cts(trunk_layers)

set block [ord::get_db_block]
extract_parasitics -ext_model_file $finish(rules) -for_timing
report_timing_summary "release 1.0"

proc register_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the start database"
  }
  return [[$inst findITerm QN] getNet]
}

proc data_input {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the start database"
  }
  return [$inst findITerm D]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_location [$iterm getInst]]
    }
  }
  error "net [$net getName] has no driver"
}

# The reset reaches the core through a tree of buffers and inverters; a net of the root's polarity
# near the new flops keeps the new load off the root and the wire short.
proc nearest_copy {root point} {
  set best $root
  set best_distance [distance [driver_location $root] $point]
  set nets [list $root 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        set copy_inverted [expr {!$inverted}]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        set copy_inverted $inverted
      } else {
        continue
      }
      set copy [[$inst findITerm Y] getNet]
      lappend nets $copy $copy_inverted
      set copy_distance [distance [inst_location $inst] $point]
      if {!$copy_inverted && $copy_distance < $best_distance} {
        set best $copy
        set best_distance $copy_distance
      }
    }
  }
  return $best
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# spare cells by master, each taken once, the nearest to the point first
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_[0-9]+$} [$inst getName]]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}

proc take_spare {master point} {
  set name ${master}_ASAP7_75t_R
  if {![dict exists $::free_spares $name] || [llength [dict get $::free_spares $name]] == 0} {
    error "no spare $name left"
  }
  set best {}
  set best_distance 1e9
  foreach inst [dict get $::free_spares $name] {
    set inst_distance [distance [inst_location $inst] $point]
    if {$inst_distance < $best_distance} {
      set best $inst
      set best_distance $inst_distance
    }
  }
  dict set ::free_spares $name [lsearch -all -inline -not -exact [dict get $::free_spares $name] $best]
  return $best
}

# named signals of the patch: register outputs and the data inputs that it takes over
set signal [dict create]
for {set bit 2} {$bit <= 15} {incr bit} {
  dict set signal address_n$bit [register_output "u_bridge.reg_addr\[$bit\]\$_DFFE_PP_"]
}
dict set signal acknowledge_n [register_output "u_bridge.local_ack\$_DFF_P_"]
dict set signal write_n [register_output "u_bridge.reg_write\$_DFFE_PP_"]
dict set signal data_n0 [register_output "u_bridge.reg_wdata\[0\]\$_DFFE_PP_"]
dict set signal data_n1 [register_output "u_bridge.reg_wdata\[1\]\$_DFFE_PP_"]

dict set signal reset [nearest_copy [register_output "u_rst_core.stage2\$_DFF_PN0_"] [driver_location [dict get $signal acknowledge_n]]]

set takeover [dict create \
  read_data0 [data_input "u_bridge.ack_rdata\[0\]\$_DFFE_PP_"] \
  read_data1 [data_input "u_bridge.ack_rdata\[1\]\$_DFFE_PP_"] \
  refuse [data_input "u_bridge.ack_err\$_DFFE_PP_"] \
  lookup0 [data_input "u_sc0.u_tracker.cmd_lookup\$_DFF_P_"] \
  lookup1 [data_input "u_sc1.u_tracker.cmd_lookup\$_DFF_P_"]]
dict for {name iterm} $takeover {
  dict set signal ${name}_old [$iterm getNet]
}

# The patch: name, master, output pin, then input pins and the signals on them. Spares are taken
# in this order, so the answer path, which has the least slack, comes first.
set patch {
  inject_select_n DFFHQNx1 QN {D select}
  inject_write_n DFFHQNx1 QN {D write_next}
  inject_n0 DFFHQNx1 QN {D inject_next0}
  inject_n1 DFFHQNx1 QN {D inject_next1}
  access NOR2x1 Y {A acknowledge_n B inject_select_n}
  read_n NAND2x1 Y {A access B write_n}
  refuse NOR2x1 Y {A refuse_n B access}
  refuse_n INVx2 Y {A refuse_old}
  read_data0 OAI22x1 Y {A1 read_data_n0 B1 read_n B2 inject_n0}
  read_data1 OAI22x1 Y {A1 read_data_n1 B1 read_n B2 inject_n1}
  read_data_n0 INVx2 Y {A read_data0_old}
  read_data_n1 INVx2 Y {A read_data1_old}
  lookup0 NOR2x1 Y {A lookup_n0 B inject_mid_n0}
  lookup1 NOR2x1 Y {A lookup_n1 B inject_mid_n1}
  lookup_n0 INVx2 Y {A lookup0_old}
  lookup_n1 INVx2 Y {A lookup1_old}
  inject_far_n0 BUFx2 Y {A inject_n0}
  inject_far_n1 BUFx2 Y {A inject_n1}
  inject_mid_n0 BUFx2 Y {A inject_far_n0}
  inject_mid_n1 BUFx2 Y {A inject_far_n1}
  access_n INVx2 Y {A access}
  write_next NOR2x1 Y {A access_n B write_n}
  write_enable INVx2 Y {A inject_write_n}
  write_hold_n BUFx2 Y {A inject_write_n}
  hold0 AOI22x1 Y {A1 write_enable A2 data_n0 B1 write_hold_n B2 inject_n0}
  hold1 AOI22x1 Y {A1 write_enable A2 data_n1 B1 write_hold_n B2 inject_n1}
  reset_n0 NOR2x1 Y {A hold0 B reset}
  reset_n1 NOR2x1 Y {A hold1 B reset}
  inject_next0 INVx2 Y {A reset_n0}
  inject_next1 INVx2 Y {A reset_n1}
  high_pair0 NAND2x1 Y {A address_n15 B address_n14}
  high_pair1 NAND2x1 Y {A address_n13 B address_n12}
  high_pair2 NAND2x1 Y {A address_n11 B address_n10}
  high_pair3 NAND2x1 Y {A address_n9 B address_n8}
  high_pair4 NAND2x1 Y {A address_n7 B address_n6}
  high_pair5 NAND2x1 Y {A address_n5 B address_n4}
  address3 INVx2 Y {A address_n3}
  low_pair NAND2x1 Y {A address_n2 B address3}
  high_quad0 NOR2x1 Y {A high_pair0 B high_pair1}
  high_quad1 NOR2x1 Y {A high_pair2 B high_pair3}
  high_quad2 NOR2x1 Y {A high_pair4 B high_pair5}
  low_true INVx2 Y {A low_pair}
  select_half0 NAND2x1 Y {A high_quad0 B high_quad1}
  select_half1 NAND2x1 Y {A high_quad2 B low_true}
  select NOR2x1 Y {A select_half0 B select_half1}
}

# A gate on a data input that it takes over stands beside that register, with the inverter of the
# old input beside the gate, so that the old path only gains their delay; the flops stand beside
# the bridge's acknowledge.
set beside [dict create]
dict for {gate iterm} $takeover {
  dict set beside $gate [inst_location [$iterm getInst]]
}
set acknowledge [driver_location [dict get $signal acknowledge_n]]
foreach flop {inject_select_n inject_write_n inject_n0 inject_n1} {
  dict set beside $flop $acknowledge
}

# Each register's own select and reset stand beside the register, away from the pull of far
# inputs. A flop's x1 output broke the slew limit over 80 um, so buffers beside the flops drive
# the long wires, and a second one halfway carries each bit to its subchannel.
set follows [dict create refuse_n refuse read_data_n0 read_data0 read_data_n1 read_data1 \
  lookup_n0 lookup0 lookup_n1 lookup1 write_enable inject_write_n write_hold_n inject_write_n]
foreach bit {0 1} {
  foreach gate [list hold$bit reset_n$bit inject_next$bit inject_far_n$bit] {
    dict set follows $gate inject_n$bit
  }
  dict set follows inject_mid_n$bit [list inject_far_n$bit lookup$bit]
}

# the spare that each gate takes, nearest to its place: beside a register as above, or else at
# the centre of the cells that drive it, once those have a place
set spot [dict create]
foreach {name master output inputs} $patch {
  dict set spot $name {}
}
set taken [dict create]
set pending $patch
while {[llength $pending]} {
  set left {}
  foreach {name master output inputs} $pending {
    set points {}
    set ready 1
    if {[dict exists $beside $name]} {
      lappend points [dict get $beside $name]
    } elseif {[dict exists $follows $name]} {
      foreach leader [dict get $follows $name] {
        if {[dict get $spot $leader] eq {}} {
          set ready 0
        } else {
          lappend points [dict get $spot $leader]
        }
      }
    } else {
      foreach {pin source} $inputs {
        if {[dict exists $spot $source]} {
          if {[dict get $spot $source] eq {}} {
            set ready 0
          } else {
            lappend points [dict get $spot $source]
          }
        } else {
          lappend points [driver_location [dict get $signal $source]]
        }
      }
    }
    if {!$ready} {
      lappend left $name $master $output $inputs
      continue
    }
    set inst [take_spare $master [centre $points]]
    dict set taken $name $inst
    dict set spot $name [inst_location $inst]
  }
  if {[llength $left] == [llength $pending]} {
    error "the patch has a loop without a flop"
  }
  set pending $left
}

# A spare flop behind a clock gate would miss its reset value, so each flop in use must reach the
# clock pin through buffers and inverters alone.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return "no driver on [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return "$master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach {name master output inputs} $patch {
  if {$master eq "DFFHQNx1"} {
    set inst [dict get $taken $name]
    if {[set source [clock_source $inst]] ne "clk_core"} {
      error "spare flop [$inst getName] for $name is clocked through $source"
    }
  }
}

# every net whose pins change is rerouted whole
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# Timing repair may not touch the spare gates, and nor could odb; the gates in use are freed.
foreach {name master output inputs} $patch {
  set inst [dict get $taken $name]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block eco1_$name]
  [$inst findITerm $output] connect $net
  dict set signal $name $net
  touch $net
}
foreach {name master output inputs} $patch {
  set inst [dict get $taken $name]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signal $source]
    touch [dict get $signal $source]
  }
}
dict for {name iterm} $takeover {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $signal $name]
}
set channel [open $flow_dir/route/eco_cells.tsv w]
puts $channel "gate\tspare\tmaster\tx_um\ty_um"
foreach {name master output inputs} $patch {
  set inst [dict get $taken $name]
  puts $channel [join [list $name [$inst getName] $master {*}[inst_location $inst]] "\t"]
}
close $channel

# The spare flops keep their names in the layout; the equivalence job gives each the name of the
# register that it holds, so that the checker can pair them.
set channel [open $flow_dir/route/register_names.tsv w]
foreach {gate register} {
  inject_n0 {u_bridge.inject[0]$_DFFE_PP_} inject_n1 {u_bridge.inject[1]$_DFFE_PP_}
  inject_select_n {u_bridge.inject_select$_DFF_P_} inject_write_n {u_bridge.inject_write$_DFF_P_}
} {
  puts $channel "[[dict get $taken $gate] getName]\t$register"
}
close $channel

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $flow_dir/route/rerouted_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "eco: [expr {[llength $patch] / 4}] spare cells rewired, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $flow_dir/route/congestion.rpt
if {[set overflow [overflow_edges $flow_dir/route/congestion.rpt]]} {
  error "eco global route: $overflow gcell edges overflow, see $flow_dir/route/congestion.rpt"
}
set antennas [check_antennas -report_file $flow_dir/route/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin $route(antenna_margin) -jumper_only
}
detailed_route -output_drc $flow_dir/route/drc.rpt -droute_end_iter $route(end_iteration)
check_antennas -report_file $flow_dir/route/antenna.rpt
extract_parasitics -ext_model_file $finish(rules) -for_timing
report_timing_summary "eco"

write_db $out/potto_mfi.odb
write_def $out/potto_mfi.def
write_verilog -remove_cells [concat $finish(fill_cells) $libs(tap)] $out/potto_mfi.v

extract_parasitics -ext_model_file $finish(rules)
write_spef $out/potto_mfi.spef
