# Release 3.0, the compact derivative: the RTL, pins, register map and bench of release 2.0 with
# clk at 0.941 ns, in a square outline at 70% starting utilization, with spare cells.
include = "signoff/coastline_npu_compact.limits.toml"
design = "design.json"

[files]
synth = "build/synth/coastline_npu.v"
def = "build/final/coastline_npu.def"
gds = "build/final/coastline_npu.gds"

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

# RELEASE 3.0 GOALS
# Standard-cell energy of the full-load window. Release 1.3 used 159,130 pJ (18.30 mW over
# 8,696.6 ns in run 22), and the shorter wires of the compact outline should lower it.
[[goal]]
figure = "standard_cell_energy_pj"
value = "(power_mw - macro_power_mw) * (bench_full_load_end_ns - bench_full_load_start_ns)"
max = 160000

# The full-load window at 941 ps, 8,696.6 ns in release 1.3.
[[goal]]
figure = "full_load_window_ns"
value = "bench_full_load_end_ns - bench_full_load_start_ns"
max = 8700
