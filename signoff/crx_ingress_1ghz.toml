include = "signoff/crx_ingress_1ghz.limits.toml"
design = "design_1ghz_eco.json"

# Release 1.4 of the grade is a metal-only ECO on release 1.3's routed
# layout, which this checkout's flow rebuilds: the netlist of the patched
# RTL is the reference, and the layout is the ECO's, on spare cells.
[files]
synth = "build/eco/synth/crx_ingress.synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "release 1.3's routed layout of the grade: the ECO joins spare cells already placed, adds, removes, moves and resizes no cell, fill included, and routes its nets on M1 to M7, so the supply layers M8 and M9 and their vias stay as they are"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/crx_ingress_1ghz_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_ingress_1ghz_eco.shift.sdc"]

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

[[extra_bench]]
top = "crx_test_clock_tb"
files = ["build/eco/tb/crx_ingress_tb.sv", "verif/crx_test_clock_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=payload"]

# faults planted in the logic that release 1.4 adds, each caught by the bench
[[fault]]
patch = "tests/faults/drop_td_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drop_td_ep_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drop_td_wrong_counter.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drop_td_pin_td.patch"
fails = "bench"
