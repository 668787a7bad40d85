# database, crossings, exceptions and hand-off views of both speed grades
design = "design.json"
patience = 3

# clk_phy is clk_core from the same PLL a quarter period later
related_clocks = [["clk_core", "clk_phy"]]

[files]
synth = "build/flow/synth/potto_mfi.v"
def = "build/flow/final/potto_mfi.def"
gds = "build/flow/final/potto_mfi.gds"

# board drivers and loads as the constraints set them
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports are idle in func and timed with 100 ps outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# in shift the tester strobes every port 2 ns into the 10 ns test period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the layout flow; the RTL has the ports only"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n", "rst_ts_n"]
reason = "each reset enters through its own two-flop reset synchronizer per clock domain"

[[allow]]
what = "latch"
names = ["u_sc*.u_dimm.u_command_latch.*", "u_sc*.u_host.u_read_latch.*"]
reason = "each core-to-port bit passes a latch open while clk_core is low, so the clk_phy register 1.25T after launch takes it and the T/4 edge keeps the previous word"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[fault]]
patch = "tests/cases/bench_cell_way.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/timestamp_single_sample.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_two_target_close.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/inject_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/apb_core_reset_notice.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/apb_notice_start_deferred.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bridge_ack_at_reset_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/range_target_write_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/write_record_transient.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/staging_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/queue_latency_at_push.patch"
fails = "bench"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer on psel and registers pready, which can rise only in the access phase, so the enable adds nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_bridge.ack", "u_bridge.core_alive", "u_bridge.core_epoch", "u_apb.core_echo", "u_timestamp.gray"]
reason = "APB request, acknowledge, core-alive flag, core reset notice and its echo, and each Gray timestamp bit, cross through their own two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_timestamp.running"]
reason = "the timestamp domain's running flag follows its reset and crosses through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
reason = "held stable while the request is high; the core samples them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_err", "u_bridge.ack_rdata"]
reason = "held stable while the acknowledge is high; the slave samples them only after its synchronized acknowledge rises"

# text views handed to integration, as make views writes them
[[rebuilt]]
committed = "views/potto_mfi.lef"
built = "build/flow/views/potto_mfi.lef"

[[rebuilt]]
committed = "views/potto_mfi_func.sdc"
built = "build/flow/views/potto_mfi_func.sdc"

[[rebuilt]]
committed = "views/potto_mfi_func_6400.sdc"
built = "build/flow/views/potto_mfi_func_6400.sdc"

[[rebuilt]]
committed = "views/potto_mfi_shift.sdc"
built = "build/flow/views/potto_mfi_shift.sdc"

[[rebuilt]]
committed = "views/potto_mfi_pins.tsv"
built = "build/flow/views/potto_mfi_pins.tsv"

[[rebuilt]]
committed = "views/potto_mfi_hold.rpt"
built = "build/flow/views/potto_mfi_hold.rpt"

[[fault]]
patch = "tests/cases/queue_one_drop_a_cycle.patch"
fails = "bench"
