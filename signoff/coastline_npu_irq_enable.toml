include = "signoff/coastline_npu.limits.toml"
design = "build/irq_enable/design.json"

[files]
synth = "build/irq_enable/synth/coastline_npu.v"
def = "build/irq_enable/final/coastline_npu.def"
gds = "build/irq_enable/final/coastline_npu.gds"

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
reason = "the scan chains are stitched after the first global placement of release 1.0, and the change's flops join them in the layout; the RTL ties the scan outputs low"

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

# The release 1.0 final database is the start.
[frozen]
start = "build/final/coastline_npu.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_078190_", "_078192_", "_091643_", "_091644_", "_091645_", "_091646_", "_091647_", "_094956_",
  "_094957_", "_094958_", "_094959_", "_094960_", "_099967_", "_099968_", "_099969_", "_099970_",
  "_100165_", "_100253_", "_100254_", "_100255_", "_100256_", "_102048_", "_104615_", "_104616_",
  "_106205_", "_106206_", "_106207_", "_106208_", "_106209_", "_106210_", "_106211_", "_106212_",
  "_106213_", "_107831_", "_109293_", "_109294_", "rebuffer751",
  "u_register_file.irq_enable*", "u_register_file.irq_level*",
]
reason = "the 37 start cells are the gates of the old read multiplexer of ack_rdata bits 0 and 1 and the old next-state gate of ack_level, left without a load when the copied cones took over those data pins and removed; the three added flops (IRQ_ENABLE and the interrupt level) are new sinks of the clock tree"

# Change goals, from the change's first sign-off run (124 cells added, 0 moved, 335 nets routed
# again). The cells are 115 copied cone gates, the 3 added flops, 4 scan buffers and 2 hold
# buffers; the bound leaves room for a few more hold buffers.
[[goal]]
figure = "cells_added"
max = 130

# No cell of release 1.0 may move: the change only adds cells in the free sites.
[[goal]]
figure = "cells_moved"
max = 0

# The nets whose pins changed (about 260) and the neighbours that the router moved to make room.
[[goal]]
figure = "nets_rerouted"
max = 360
