set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

# libraries
set libs(liberty) {}
foreach vt {RVT LVT SLVT} {
  lappend libs(liberty) $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs(liberty) $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs(liberty) $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs(liberty) $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs(liberty) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set libs(macros) {fakeram_256x64 fakeram7_256x34 fakeram_256x128}
foreach macro $libs(macros) {
  lappend libs(liberty) $platform/lib/NLDM/$macro.lib
}
set libs(tech_lef) $platform/lef/asap7_tech_1x_201209.lef
set libs(lef) {}
foreach vt {R L SL} {
  lappend libs(lef) $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $libs(macros) {
  lappend libs(lef) $platform/lef/$macro.lef
}
set libs(dont_use) {*/*DFFHQx4_* */*DFFLQx4_* */*x1p*_ASAP7* */*xp*_ASAP7*}
set libs(tap) TAPCELL_ASAP7_75t_R
set libs(site) asap7sc7p5t

# floorplan
# The core holds the placed design at 62%: 14,207 um2 of cells, 213 of taps and 15,545 of SRAMs
# at 27 range descriptors. A square keeps the PHY edges long and the clock's reach short.
set floorplan(core_width) 220.0
set floorplan(core_height) 220.0
set floorplan(margin_x) 0.864
set floorplan(margin_y) 2.16
set floorplan(channel) 10.0
set floorplan(macro_halo) 2.0
set floorplan(channel_density) 50
set floorplan(tap_distance) 25
set floorplan(phy_logic_x) 72.0
set floorplan(reset_box) 12.0
set floorplan(corner_gap) 1.5

# SRAMs by the unit that reads them, as {x y} of the lower left corner in the core
# The west columns hold the log banks and sc1's cell and slot ways, above the south-west block.
# sc1's tag ways stand at the corner of its L, and sc0's ways south-west of its logic.
set floorplan(west_columns) {0.0 47.0}
set floorplan(sc1_tags) {72.0 0.0}
set floorplan(sc0_row) {110.0 36.0}

# scan pins on the south edge, where release 1.1 put them
set floorplan(scan_pins_x) 193.058

# placement regions, as boxes {x0 y0 x1 y1} in the core
# Each subchannel runs from its half of the north edge to its half of the east edge, sc0 in the
# north-east corner, sc1 in an L around it. Port bands of 14 and 16 um carry each subchannel's
# pins across the other's side. The channels of the west columns are added from the macros.
set regions(shared) {{12 0 72 45} {0 12 12 45}}
set regions(sc1) {{72 0 220 34} {72 34 108 220} {108 206 151 220} {204 34 220 118}}
set regions(sc0) {{108 34 204 118} {108 118 220 206} {151 206 220 220}}
set regions(members) {sc0 {u_sc0.*} sc1 {u_sc1.*} shared {u_log.* u_apb.* u_bridge.* u_timestamp.*}}
set regions(largest_net) 40
set regions(rounds) 40

# power grid
set pdn(bump_pitch) 50.0
set pdn(bump_pad) 16.0
set pdn(rail_width) 0.018
set pdn(m5_width) 0.216
set pdn(m5_pitch) 2.7
set pdn(m6_width) 0.288
set pdn(m6_pitch) 2.7
set pdn(m7_width) 0.544
set pdn(mesh_width) 1.7
set pdn(mesh_pitch) [expr {$pdn(bump_pitch) / 9}]
set pdn(v6_pitch) 0.078
set pdn(v7_pitch) 0.078
set pdn(v8_pitch) 0.114
set pdn(sram_strap_width) 0.216
set pdn(sram_strap_pitch) 2.16
set pdn(sram_halo) 0.5

# scan
set scan(enable_port) scan_en

# spare cells
# One group of gates, a flop and a tie cell, about 1.33 um2, for metal-only changes. 56 groups take
# about 0.5% of the cell area: 20 in each subchannel, 6 along each port band, 4 in the south-west
# block. A flop takes the clock of the registers around it.
set spares(tie_cell) TIELOx1_ASAP7_75t_R
set spares(cells) [lmap cell {INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x2 DFFHQNx1} { string cat $cell _ASAP7_75t_R }]
set spares(regions) {north {u_sc0.u_host.* u_sc1.u_host.*} east {u_sc0.u_dimm.* u_sc1.u_dimm.*} sc0 u_sc0.* sc1 u_sc1.* south_west {u_log.* u_timestamp.* u_bridge.* u_apb.*}}
set spares(groups) {north 6 east 6 sc0 20 sc1 20 south_west 4}
set spares(clocks) {north clk_phy east clk_phy sc0 clk_core sc1 clk_core south_west clk_core}

# placement
# The regions are 52 to 62% full for the subchannels and 17% for the shared units, and a target
# of 0.60 spread each unit's cells out to it. At 0.72 the units stand closer and the router's wire
# fell by 5% (run r034); 0.75 and 0.80 drew routes round the densest spots.
set place(density) 0.72
set place(setup_margin) 0
set place(signal_layers) M2-M7

# reports
set report(failing_paths) 5000
set report(near_slack) 60
set report(slvt_limit) 28
