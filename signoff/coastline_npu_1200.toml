# The 1.2 GHz speed grade: the same RTL, bench, pins and outline as signoff/coastline_npu.toml,
# with clk at 0.833 ns (design_1200.json, written from design.json by scripts/design_variant.py).
# Its layout is not built yet: this configuration is run with --only design,bench,coverage.
include = "signoff/coastline_npu_1200.limits.toml"
design = "design_1200.json"


# The grade's own layout goes under build/grade_1200 once it is built.
[files]
synth = "build/grade_1200/synth/coastline_npu.v"
def = "build/grade_1200/final/coastline_npu.def"
gds = "build/grade_1200/final/coastline_npu.gds"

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
