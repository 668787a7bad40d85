# corners, each with the slow libraries' names mapped to its own; the SRAMs have one typical view
set corners(names) {ss tt ff}
foreach corner $corners(names) {
  set corners($corner) [string map [list _SS_ _[string toupper $corner]_] $libs(liberty)]
}
set corners(repair) {ss ff}

# timing modes: both speed grades' functional constraints and scan shift
# Setup binds at 1.6 GHz (func_6400). Each grade is repaired and timed in its own mode all the
# same, so that the one database meets both grades' constraints as they are signed off.
set timing_modes {func func_6400 shift}

# clock tree
# The trunk is repeated about every 75 um of M5 to M7, where an SLVT BUFx16f drives its segment in
# about 30 ps at SS.
set cts(clocks) {clk_core clk_phy}
set cts(local_clocks) {pclk clk_ts}
set cts(local_partners) {pclk {u_bridge.*} clk_ts {u_timestamp.*}}
set cts(trunk_cell) BUFx16f_ASAP7_75t_SL
set cts(quadrant_cell) BUFx16f_ASAP7_75t_SL
set cts(quadrant_offset) 3.0
set cts(bin_size) 5.0
set cts(bin_room) 4
set cts(trunk_segment) 80.0
set cts(trunk_layers) M5-M7
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# The local trees and their root delays are SLVT like the core trees, so that they track them from
# SS to FF. An RVT root delay matched at SS arrived 70 ps before the core tree at FF, and the Gray
# bits' shift-mode hold cells then used up their 333 ps bound (run r029).
set cts(local_buffers) {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts(gate_vt) SL
set cts(max_skew) 30
set cts(cluster_size) 20
set cts(delay_cell) BUFx2_ASAP7_75t_SL
set cts(quadrant_sizes) {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set cts(delay_sizes) {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts(balance_tolerance) 6.0
set cts(gate_pull) 20.0
set cts(max_delay_cells) 12
set cts(root_delay_cell) BUFx2_ASAP7_75t_SL
set cts(max_root_cells) 24
set cts(phy_lead) 20.0
set cts(min_phy_lead) 12.0
set cts(sram_lead) 30.0
set cts(sram_tap_cells) {BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts(sram_tap_reach) 60.0
set cts(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cts(setup_margin) 10.0
set cts(hold_margin) 5.0

# clock tree limits, from the specification's targets
set clock_limits(insertion) 380.0
set clock_limits(skew) 60.0
set clock_limits(offset) 166.675
set clock_limits(offset_window) 60.0

# routing
set route(signal_layers) M2-M7
# The first route with 0.5 on M2, 0.3 on M3 and M4 and 0.2 above overflowed 46 gcell edges at the
# top of the south SRAM row and in front of the W3 column's pins, with every layer under 41% used.
# Lighter shares moved the last overflowing edges between M2, M3, M4 and M6 in those two places,
# and even 0.1 on M2 alone left one at the mouth of the log banks' channel. Every track is needed
# there, and 24% use elsewhere leaves detailed routing room enough, so no layer keeps a reserve.
set route(congestion_iterations) 100
set route(layer_adjustment) {}
set route(antenna_margin) 10
set route(setup_margin) 5.0
set route(hold_margin) 3.0
set route(start_setup_slack) -15.0
set route(start_hold_slack) -3.0
set route(start_far_ends) 5
set route(end_iteration) 64

# finishing
set finish(fill_cells) [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set finish(rules) $platform/rcx_patterns.rules
set finish(gds) [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_ ${vt} _220121a.gds }]
set finish(black_box) {^fakeram}

# the specification's shares of hold cells in the cell area and of SLVT cells, in percent
set finish(hold_limit) 7
set finish(slvt_limit) 28

# last-violation repair on the routed database
set eco(rounds) 2
set eco(setup_margin) 0.0
set eco(hold_margin) 2.0
# extra external delay on the scan ports in the functional modes, in ps, while the ECO repairs
set eco(scan_port_margin) 30.0
# LVT and SLVT cells go back to RVT in these bands of setup slack at SS and 1.6 GHz, in ps, as
# long as their paths keep eco(vt_slack)
set eco(vt_bands) {300 200 150 120 100 85 70 60 50 40 30 20 15}
set eco(vt_slack) 15.0
# threshold of the clock tree's last level
set eco(leaf_vt) L
