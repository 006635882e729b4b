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

<img src="runs/final.png" width="280" alt="routed layout of crx_ingress">

The picture is the routed layout of run `signoff-1` (commit `5888bd1`):
the parser on the west, three queue-bank stacks in the middle, the payload
column and the egress strip on the east, and the two ring stations north
and south of the queue stacks.

## Status

The block is **not signed off**. The RTL is frozen and the whole flow runs
from a clean checkout to GDS. In the first whole sign-off run, 27 checks
passed, including timing at every corner in both modes, DRC, LVS,
equivalence, gate-level simulation and crossings. The static IR drop
failed there, and a denser grid has since brought it under 3% in a run of
the power and drop checks alone (run record `ir-1`), which a whole run has
not yet confirmed. The run record could not be compared because no run is
recorded yet, and the project's bus-plan check failed on the buses' layer
shares. These two items stand in `signoff/pending`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| core clock, setup at SS | 1.111 ns | +135.5 ps slack | signoff-1, 5888bd1 | met |
| hold at SS and FF | 8 ps uncertainty | +25.7 ps at SS, +8.2 ps at FF | signoff-1, 5888bd1 | met |
| fabric clock and shift mode | 2.0 ns, 10 ns | met at every corner | signoff-1, 5888bd1 | met |
| ingress to egress | at most 10 cycles | 5 cycles | signoff-1 bench, 5888bd1 | met |
| ring feedthrough | exactly 2 cycles | 2 cycles | signoff-1 bench, 5888bd1 | met |
| input rate | at least 0.99 beats a cycle | 1.000 | signoff-1 bench, 5888bd1 | met |
| header rate | at least 1.95 headers a cycle | 1.972 | signoff-1 bench, 5888bd1 | met |
| hazard check, release and allocation | one cycle | one cycle, 16-cycle round trip | signoff-1 bench, 5888bd1 | met |
| SLVT share | at most 25% of cells | 1.6% | signoff-1, 5888bd1 | met |
| starting utilization | 46% | 45.9% (51.5% as routed) | place-1, signoff-1 | met |
| cells as placed | about 50,000 | 56,121, of which 7,880 hold cells | signoff-1, 5888bd1 | 12% over the estimate |
| static IR drop | at most 3% per rail | 2.82% VDD, 2.01% VSS with the denser grid (9.81% and 8.79% in signoff-1) | ir-1, power and drop checks only | met in a partial run |
| bus plan as built | 90% on planned layers, stations within 10 um | 62%, 74%, 60%; stations within 1 um | signoff-1, 5888bd1 | open |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff-1, 5888bd1 | met |
| coverage | 90% of lines and branches | 100%, 100% | signoff-1, 5888bd1 | met |

The outline is frozen with the RTL: die 135.648 x 203.580 um, core
131.328 x 197.100 um, which gives 45.9% utilization at the first
placement. Power and drop figures rest on the register files' typical-only
views and the specification's macro powers, so they are estimates.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the generated test cases against the reference model, runs the
testbench, its coverage and its mutants under the sign-off command,
synthesizes, proves the netlist equal to the RTL, runs the flow through
global placement with its floorplan check, proves the placed netlist equal
to the RTL, and runs the early constraint check on the placed layout. It
takes about eleven minutes on 8 cores. `make signoff` rebuilds the layout
to GDS from a clean checkout (about five minutes), runs the whole sign-off
command and then the project's own checks (scan shift simulation, four-state
reset simulation, SLVT share, bench latencies, bus plan), in about 50
minutes. `make model` runs the protocol models outside CI.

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
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree, routing and GDS stages |
| `scripts/` | checks of the project's own |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, bus plan, protocol models |
| `runs/` | run table, run records and the layout picture |
| `tools/` | everything that names the in-house tools |
