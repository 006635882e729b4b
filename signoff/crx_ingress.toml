include = "signoff/crx_ingress.limits.toml"
design = "design.json"

# The 900 MHz block is release 1.2, rebuilt from its own commit in the
# worktree build/release-1.2: an ECO on the routed layout of release 1.1,
# with the netlist of the patched RTL as the reference.
[files]
synth = "build/release-1.2/build/eco/synth/crx_ingress.synth.v"
def = "build/release-1.2/build/eco/flow/final.def"
gds = "build/release-1.2/build/eco/flow/final.gds"

[frozen]
start = "build/release-1.2/build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# the 33 registers that the ECO adds (TLP_POISONED and its event flop) are
# new sinks of core_clk's tree, on its existing leaf buffers
except = [
  "u_counters.counter_values[288]$_DFFE_PP_",
  "u_counters.counter_values[289]$_DFFE_PP_",
  "u_counters.counter_values[290]$_DFFE_PP_",
  "u_counters.counter_values[291]$_DFFE_PP_",
  "u_counters.counter_values[292]$_DFFE_PP_",
  "u_counters.counter_values[293]$_DFFE_PP_",
  "u_counters.counter_values[294]$_DFFE_PP_",
  "u_counters.counter_values[295]$_DFFE_PP_",
  "u_counters.counter_values[296]$_DFFE_PP_",
  "u_counters.counter_values[297]$_DFFE_PP_",
  "u_counters.counter_values[298]$_DFFE_PP_",
  "u_counters.counter_values[299]$_DFFE_PP_",
  "u_counters.counter_values[300]$_DFFE_PP_",
  "u_counters.counter_values[301]$_DFFE_PP_",
  "u_counters.counter_values[302]$_DFFE_PP_",
  "u_counters.counter_values[303]$_DFFE_PP_",
  "u_counters.counter_values[304]$_DFFE_PP_",
  "u_counters.counter_values[305]$_DFFE_PP_",
  "u_counters.counter_values[306]$_DFFE_PP_",
  "u_counters.counter_values[307]$_DFFE_PP_",
  "u_counters.counter_values[308]$_DFFE_PP_",
  "u_counters.counter_values[309]$_DFFE_PP_",
  "u_counters.counter_values[310]$_DFFE_PP_",
  "u_counters.counter_values[311]$_DFFE_PP_",
  "u_counters.counter_values[312]$_DFFE_PP_",
  "u_counters.counter_values[313]$_DFFE_PP_",
  "u_counters.counter_values[314]$_DFFE_PP_",
  "u_counters.counter_values[315]$_DFFE_PP_",
  "u_counters.counter_values[316]$_DFFE_PP_",
  "u_counters.counter_values[317]$_DFFE_PP_",
  "u_counters.counter_values[318]$_DFFE_PP_",
  "u_counters.counter_values[319]$_DFFE_PP_",
  "u_tlp_rx.ev_tlp_poisoned$_DFF_P_",
]
reason = "release 1.1's routed layout, which the ECO of release 1.2 changes only by adding cells and rerouting the nets whose connections change; the new registers TLP_POISONED and its event are sinks that the clock tree gains"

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
