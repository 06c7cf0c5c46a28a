# The standard grade, clk at 0.941 ns. Its layout is release 1.3's, built at commit 63dbee0, so
# at this commit the configuration is run with --only design,bench,coverage.
include = "signoff/coastline_npu.limits.toml"
design = "design.json"

[files]
synth = "build/grade_941/synth/coastline_npu.v"
def = "build/grade_941/final/coastline_npu.def"
gds = "build/grade_941/final/coastline_npu.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch after the cfg_clk flops at the head of one scan chain"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the map has a bit above 26, so the top five write data bits are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken only by the reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers stay out of the chains and keep their asynchronous assertion"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.req_level*"]
reason = "the register request level crosses from cfg_clk to clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.ack_level*", "u_register_file.irq_level*"]
reason = "the acknowledge level and the registered interrupt level cross from clk to cfg_clk through two-flop synchronizers; the interrupt level comes straight from its flop, with no gate before the first stage"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.req_write*", "u_register_port.req_addr*", "u_register_port.req_wdata*"]
reason = "held stable in cfg_clk flops from before the request level rises until the acknowledge level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.ack_rdata*"]
reason = "held stable in clk flops from before the acknowledge level rises until the request level falls"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# RELEASE 1.2 GOALS
# Standard-cell power at full load by sign-off, 10% below release 1.0's 20.78 mW (run 14).
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.70

# The full-load window may not grow, so that a frame's energy falls with its power: release
# 1.1's window was 8,696.6 ns.
[[goal]]
figure = "full_load_window_ns"
value = "bench_full_load_end_ns - bench_full_load_start_ns"
max = 8696.6
