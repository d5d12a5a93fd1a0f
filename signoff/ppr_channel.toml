include = "signoff/ppr_channel.limits.toml"
design = "designs/ppr_channel.json"

# clk_core_test is the top's gated clk_core, and in shift mode both scan clocks are the top's scan_clk.
related_clocks = [["clk_core", "clk_core_test"], ["scan_clk", "scan_clk_ch"]]

[files]
synth = "build/ppr_channel/synth.v"
odb = "build/ppr_channel/final.odb"
gds = "build/ppr_channel/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppr_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppr_channel.shift.sdc"]

# The channel port's copy of scan_clk in shift mode, with its own source latency
[[timing.clock]]
name = "scan_clk_ch"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# PORT BUDGETS
[timing]
max_delay_ns = 0.943
max_slew_ns = 0.16
max_fanout = 32

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = "fence_ready"
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name = "test_clock_request"
modes = ["func"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "channel_clock_request"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "analysis_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "dfi_*"
modes = ["func"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["armed_reg", "busy_reg", "channel_clock_request_reg", "u_channel_tap.unexpected_toggle_reg",
        "u_read_address_fifo.pop_gray[*]_reg", "u_read_address_fifo.u_write_sync.data_in[*]_reg",
        "u_record_fifo.u_write_sync.data_in[*]_reg", "u_read_address_fifo.core_reset_status_reg",
        "u_record_fifo.ch_reset_status_reg", "u_record_fifo.core_reset_status_reg"]
reason = "status levels, the clk_ch enable request, a toggle, FIFO reset status and Gray-coded FIFO pointers between clk_core and clk_ch, each into two flops"

[[crossing]]
scheme = "reset"
from = ["ch_reset_level_reg", "core_reset_level_reg", "u_read_address_fifo.ch_reset_status_reg"]
reason = "a reset of one side carried into the other side's clock through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ch_n"]
reason = "the partition's reset pins assert asynchronously and release through a synchronizer per clock"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_core_n", "rst_ch_n"]
reason = "in shift mode the same reset synchronizers run on scan_clk"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from clk_core to clk_core_test, inserted by the stitch stage"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
