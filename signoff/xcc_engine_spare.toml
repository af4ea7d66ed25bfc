include = "signoff/xcc_engine_spare.limits.toml"
design = "flow/1250/design.json"
patience = 4

[files]
synth = "build/1250/flow/results/asap7/xcc_engine/base/1_2_yosys.v"
odb = "build/1250/flow/results/asap7/xcc_engine/spare/6_final.odb"
gds = "build/1250/flow/results/asap7/xcc_engine/spare/6_final.gds"

# SPARE CELLS ON RELEASE 1.2
[frozen]
start = "build/1250/flow/results/asap7/xcc_engine/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_c*_flop"]
reason = "Release 1.3 adds tied spare cells and their tie cells in free sites of release 1.2, so the netlist and the base layers change by design, and the router moves some wires beside them. Ports, pins, outline, every placed cell of release 1.2 and the clock tree stay. The spare flops are the only cells with a clock pin that it adds, and their clock pins are tied low, off the tree."

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1250/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asynchronous pins, each taken into every clock it resets through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "APB request level, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "APB acknowledge level, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
reason = "interrupt level, registered in clk before the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "access fields held from the raised request until the acknowledge, taken in clk at the first cycle that the synchronized request is seen high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "read data and error held while the acknowledge is high, taken in pclk when the synchronized acknowledge is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched on the placed database, so scan_out is rewired there"

[[allow]]
what = "latch"
names = ["scan_lockup_clk", "scan_lockup_pclk"]
reason = "lockup latches on the chain's steps from the clk flops into the pclk flops and back, placed by the scan stitch after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word-aligned, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "an access starts on psel alone and completes on pready, so the access phase strobe carries nothing new"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]"]
reason = "a pixel holds a 12-bit count and a bad-pixel flag in bit 15, and bits 14:12 are reserved"

# COMMITTED VIEWS
# Release 1.3's LEF abstract and Liberty views at SS, TT and FF.
[[rebuilt]]
committed = "views/spare/xcc_engine.lef"
built = "build/handoff/spare/xcc_engine.lef"

[[rebuilt]]
committed = "views/spare/xcc_engine_slow.lib"
built = "build/handoff/spare/xcc_engine_slow.lib"

[[rebuilt]]
committed = "views/spare/xcc_engine_typ.lib"
built = "build/handoff/spare/xcc_engine_typ.lib"

[[rebuilt]]
committed = "views/spare/xcc_engine_fast.lib"
built = "build/handoff/spare/xcc_engine_fast.lib"
