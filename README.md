# QUAMASH-CRX

QUAMASH-CRX is the CCIX receive ingress of one x16 PCIe link. It takes
vendor-defined message TLPs of 512-bit beats from the transaction layer on
its west edge, unpacks up to four coherence messages a cycle, queues them by
class (request, snoop, response) in SRAM banks, holds back every message
whose line address is already in flight, and hands normalized 64-bit headers
and 64-byte payloads to the coherence engine on its east edge. It also
carries the memory ring's 272-bit bus from north to south in exactly two
cycles. The block is one flat level, `crx_ingress`, in ASAP7 at 900 MHz,
with 20 SRAM macros and a 32-entry hazard table.

<img src="runs/placed.png" width="280" alt="placed layout of crx_ingress">

The picture is the placed layout of run `place-1` (commit `d5a4193`): the
parser on the west, three queue-bank stacks in the middle, the payload
column and the egress strip on the east, and the two ring stations north
and south of the queue stacks.

## Status

The block is **not signed off**. The RTL, the testbench and the flow through
global placement are in at full size. Clock tree, routing, GDS and the whole
sign-off run have not been done yet, so every layout, timing-after-routing,
power and IR item is open. Open items are listed in `signoff/pending`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| core clock at SS, setup | 1.111 ns | WNS +123.5 ps after placement, ideal clocks | place-1, d5a4193 | open until routed |
| fabric clock at SS, setup | 2.0 ns | WNS +788 ps after placement | place-1, d5a4193 | open until routed |
| hold at SS and FF | 8 ps uncertainty | not run | | open |
| ingress to egress | at most 10 cycles | 5 cycles | bench `workload`, d5a4193 | met in RTL simulation |
| ring feedthrough | exactly 2 cycles | 2 cycles | bench `workload`, d5a4193 | met in RTL simulation |
| input rate | at least 0.99 beats a cycle | 1.000 | bench `workload`, d5a4193 | met in RTL simulation |
| header rate | at least 1.95 headers a cycle | 1.978 | bench `workload`, d5a4193 | met in RTL simulation |
| hazard check, release and allocation | one cycle | one cycle, 16-cycle round trip | bench `workload`, d5a4193 | met in RTL simulation |
| SLVT share | at most 25% of cells | 0.6% after placement | place-1, d5a4193 | open until routed |
| starting utilization | 46% | 45.9% | place-1, d5a4193 | met |
| cells as placed | about 50,000 | 46,471 before clock tree and hold repair | place-1, d5a4193 | open until routed |
| static IR drop | at most 3% per rail | not run | | open |
| bus plan as built | 90% on planned layers, stations within 10 um | not run | | open |
| mutants caught | 26 of 30, 14 of 20 in control | 22 of 30, 18 of 20 | CI, d5a4193 | open |

The outline (core 131.328 x 197.100 um, die 135.648 x 203.580 um) comes
from the first synthesis and is not frozen yet.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the generated test cases against the reference model, runs the
testbench and its mutants under the sign-off command, synthesizes, proves
the netlist equal to the RTL, runs the flow through global placement with
its floorplan check, proves the placed netlist equal to the RTL, and runs
the early constraint check on the placed layout. It takes about ten minutes
on 8 cores. `make model` runs the protocol models outside CI.

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, Verilator, Python 3, and the `signoff` command,
which is the project's sign-off. The in-house tools for synthesis, layout,
simulation and equivalence, with their versions and the step each one runs,
are described in [tools/README.rst](tools/README.rst). `build/` holds every
result and can be removed at any time: `make` rebuilds it from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the macro models |
| `model/` | reference model, which also generates `tests/cases/` |
| `formal/` | protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pins, scan and placement stages |
| `scripts/` | checks of the project's own |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, bus plan |
| `runs/` | run table, run records and the layout picture |
| `tools/` | everything that names the in-house tools |
