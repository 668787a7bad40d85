# times in ps, loads in fF

# core and phy clocks
# clk_phy is clk_core a quarter period later, from the same PLL
set phy_rise [expr {$core_period / 4.0}]
set phy_fall [expr {$phy_rise + $core_period / 2.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_phy -period $core_period -waveform [list $phy_rise $phy_fall] [get_ports clk_phy]

# asynchronous clocks
create_clock -name pclk -period 10000.0 [get_ports pclk]
create_clock -name clk_ts -period 6400.0 [get_ports clk_ts]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in this mode, so the clock gates and scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take a wider derate at every corner
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# host side phy, north edge
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set phy_clock [at_mean_arrival clk_phy]
set_input_delay {*}$phy_clock -max 300.0 $host_inputs
set_input_delay {*}$phy_clock -min 0.0 $host_inputs
set_output_delay {*}$phy_clock -max 300.0 $host_outputs
set_output_delay {*}$phy_clock -min 0.0 $host_outputs

# dimm side phy, east edge
set dimm_inputs [get_ports -filter "direction == input" dimm_*]
set dimm_outputs [get_ports -filter "direction == output" dimm_*]
set_input_delay {*}$phy_clock -max 270.0 $dimm_inputs
set_input_delay {*}$phy_clock -min 0.0 $dimm_inputs
set_output_delay {*}$phy_clock -max 270.0 $dimm_outputs
set_output_delay {*}$phy_clock -min 0.0 $dimm_outputs

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 5000.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# timestamp
set ts_clock [at_mean_arrival clk_ts]
set_input_delay {*}$ts_clock -max 3200.0 [get_ports ts_sync]
set_input_delay {*}$ts_clock -min 0.0 [get_ports ts_sync]

# core to port registers
# Core-to-port words pass a latch that is open while clk_core is low. The latch launches at the
# falling edge, the next clk_phy edge 0.75T later captures, 1.25T after the flop's launch, and the
# clk_phy edge at T/4 sees the closed latch. Launch trailing capture needs no multicycle path (the
# reference on multicycle paths between phase-shifted clocks), and one here would move the hold
# check onto the capturing edge.

# apb crossings
# The request, address and data cross in a four-phase handshake through two-flop synchronizers.
# Each crossing is bounded by one period of its destination clock, so that the held words settle
# before the synchronized strobe is seen. Hold is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 10000.0 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# The acknowledge, the core-alive flag and the core reset notice reach their pclk synchronizers in
# half a core period, as the Gray bits do. An answer is registered at least a core cycle before the
# notice of a reset that follows it, so the slave sees the answer first, and the notice arrives
# within the pclk edges that the interface gives.
set_max_delay -ignore_clock_latency [expr {$core_period / 2.0}] -from [get_clocks clk_core] \
  -to [get_cells {u_apb.u_sync_ack.stage1* u_apb.u_sync_alive.stage1* u_apb.u_sync_epoch.stage1*}]

# timestamp crossing
# Every Gray bit and the running flag have their own synchronizer. Half a core period keeps the
# bits' arrivals within one core cycle even after tree skew, so two agreeing samples hold one value.
set_max_delay -ignore_clock_latency [expr {$core_period / 2.0}] -from [get_clocks clk_ts] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]

# scan hop between the local trees
# Chain 0 passes from pclk flops to clk_ts flops through a lockup latch. Those SI pins take
# nothing while the scan enable is low, and the two clocks share no functional path, so the hop is
# bounded by the destination period like every other crossing with these clocks.
set_max_delay -ignore_clock_latency 6400.0 -from [get_clocks pclk] -to [get_clocks clk_ts]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_ts]

# reset inputs
# Each reset asserts asynchronously into its domain's reset synchronizers, whose release is
# synchronous. The bound of one destination period keeps the assertion within a cycle.
set_input_delay 0.0 [get_ports {rst_core_n rst_apb_n rst_ts_n}]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]
set_max_delay -ignore_clock_latency 6400.0 -from [get_ports rst_ts_n]
set_false_path -hold -from [get_ports rst_ts_n]

# scan ports
# The scan inputs reach only SI pins, whose data the flops ignore while the enable is low, and
# the scan outputs carry a register's value that nothing samples in this mode. Both stay timed,
# with 100 ps outside the block in each direction, so that a stitched chain end never leaves a
# port unconstrained. The last chain holds the clk_phy port registers and is timed against
# clk_phy; the others are timed against clk_core. Every chain ends on a register of the clock
# that its ports are timed against.
set core_clock [at_mean_arrival clk_core]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 100.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 100.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$phy_clock -max 100.0 [get_ports {scan_in[15]}]
set_input_delay {*}$phy_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$phy_clock -max 100.0 [get_ports {scan_out[15]}]
set_output_delay {*}$phy_clock -min 0.0 [get_ports {scan_out[15]}]
