include = "signoff/crx_ingress_narrow.limits.toml"
design = "design_narrow.json"

# The narrow derivative lays out the 900 MHz block's RTL and constraints
# anew in an outline twice as tall as it is wide.
[files]
synth = "build/narrow/synth/crx_ingress.synth.v"
def = "build/narrow/flow/final.def"
gds = "build/narrow/flow/final.gds"

[frozen]
start = "build/release-1.2/build/eco/flow/final.def"
keep = ["ports", "pin_order"]
reason = "release 1.2's routed layout of the 900 MHz block: the derivative keeps every port, its direction and its edge, and the order of the pins along each edge, so that a chip's neighbours connect to it as to the 900 MHz block"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/crx_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_ingress.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hwdata", "ahb_htrans"]
reason = "bursts are served as single transfers, protection is ignored, no register uses write data bits 31:24, and only htrans bit 1 tells a transfer from IDLE or BUSY"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.reg_request", "u_reg_bridge.reg_ack", "u_reg_bridge.core_in_reset"]
reason = "four-phase request and acknowledge of the register crossing, and the core's reset state seen by the fabric side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.reg_address", "u_ahb_regs.reg_write", "u_ahb_regs.reg_write_data"]
reason = "held while the request is high and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.reg_read_data"]
reason = "held while the acknowledge is high and loaded on the synchronized acknowledge"

# the block's share of the specification's 3% drop, the rest being the chip grid's
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[extra_bench]]
top = "crx_test_clock_tb"
files = ["tb/crx_ingress_tb.sv", "verif/crx_test_clock_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=payload"]
