include = "signoff/dampier_ppr.limits.toml"
design = "design.json"
# The top holds four routed partitions in its stream, so its decks run long.
patience = 3

[files]
synth = "build/dampier_ppr/synth.v"
odb = "build/dampier_ppr/final.odb"
gds = "build/dampier_ppr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dampier_ppr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dampier_ppr.shift.sdc"]

# MACROS
[[macro]]
name = "ppr_channel"
lef = "build/ppr_channel/views/ppr_channel.lef"
gds = "build/ppr_channel/final.gds"
lib = { slow = "build/ppr_channel/views/ppr_channel_ss.lib", typical = "build/ppr_channel/views/ppr_channel_tt.lib", fast = "build/ppr_channel/views/ppr_channel_ff.lib" }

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
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ch*_n"]
to = ["u_channel*.rst_core_n", "u_channel*.rst_ch_n"]
reason = "the partitions' reset pins: each partition releases its resets through a synchronizer per clock, which its own sign-off checks (ppr_channel, reset entries)"

[[crossing]]
scheme = "synchroniser"
from = ["apb_request_reg", "core_ack_reg"]
reason = "the APB bridge's request and acknowledge levels, each into two flops"

[[crossing]]
scheme = "qualified"
from = ["apb_address[*]_reg", "apb_write_reg", "apb_write_data[*]_reg", "core_read_data[*]_reg", "core_error_reg"]
reason = "the bridge holds address, data and answer stable while its synchronized request or acknowledge is high"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_apb_n"]
reason = "the top's reset pins assert asynchronously and release through a synchronizer per clock"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_core_n", "rst_apb_n"]
reason = "in shift mode the same reset synchronizers run on scan_clk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte-address bits: the registers are word-addressed, so the interface ignores address bits 1 and 0"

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
