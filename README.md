# QUAMASH-CRX

QUAMASH-CRX is the CCIX receive ingress of one x16 PCIe link. It takes
vendor-defined message TLPs of 512-bit beats from the transaction layer on
its west edge, unpacks up to four coherence messages a cycle, queues them by
class (request, snoop, response) in SRAM banks, holds back every message
whose line address is already in flight, and hands normalized 64-bit headers
and 64-byte payloads to the coherence engine on its east edge. It also
carries the memory ring's 272-bit bus from north to south in exactly two
cycles. The block is one flat level in ASAP7 with 20 SRAM macros and a
32-entry hazard table, in two speed grades built from one RTL:
`crx_ingress` at 900 MHz and `crx_ingress_1ghz` at 1.0 GHz, with the same
outline, pins and function.

<img src="runs/final-1ghz.png" width="280" alt="routed layout of crx_ingress_1ghz">

The picture is the routed layout of the 1.0 GHz grade in run `signoff-7`
(commit `773c960`): the parser on the west, three queue-bank stacks in the
middle, the payload column and the egress strip on the east, and the two
ring stations north and south of the queue stacks. The 900 MHz block's
layout is release 1.2's
([runs/final.png](runs/final.png), run `signoff-6`).

## Status

The 900 MHz block, `crx_ingress`, is **signed off**: run `signoff-7`
gave SIGNOFF PASS with every check of the sign-off command passed, all
of the project's own checks passed, and `make release` of release 1.3
(commit `e6301fb`) gave SIGNOFF PASS with `--release`. Its layout is release 1.2's (commit
`5f14b4d`), rebuilt from that commit, with the same routed DEF.

The 1.0 GHz grade, `crx_ingress_1ghz`, is **not signed off**. It meets
every target that can be measured at its period, but the release
sign-off of release 1.3 (`runs/release-1.3.rst`) ended SIGNOFF FAIL on
four checks that stand in `signoff/pending`, all for one cause in the
locked testbench, not in the design: its `payload` run waits for a phase
between the two clocks that never occurs when the core period is exactly
1.000 ns and the fabric period 2.000 ns, so the run stops at its watchdog
on the RTL and both netlists (`bench`, `gatesim`), and `coverage`,
`mutants` and the latency own check, which need every run to pass, cannot
complete at that period. The same RTL passes all of them at 900 MHz in the
same runs. Run `signoff-7` also found 7 port registers 52.3 ps from their
mean clock arrival against 50 ps; the flow's clock ECO stage on the routed
database (commit `7011877`) sizes up their leaf buffers, and the release
run's clock check passed at 46.1 ps. The grade's spare cells (456 in 38
clusters, `doc/integration.rst`) are counted apart.

| Target | Limit | `crx_ingress`, 900 MHz | `crx_ingress_1ghz`, 1.0 GHz | State |
|---|---|---|---|---|
| core clock, setup at SS | 1.111 ns and 1.000 ns, 25 ps uncertainty | +114.7 ps (TT +243.5, FF +305.7) | +21.3 ps (TT +139.8, FF +201.1); +21.6 ps in release-1.3 with the clock ECO | met |
| hold at SS and FF, `func` and `shift` | 8 ps uncertainty, slack at least 0 | +20.0 ps SS, +6.4 ps FF | +24.5 ps SS (+23.3 in `shift`), +9.1 ps FF | met |
| fabric clock and shift mode | 2.0 ns, 10 ns | met, shift setup +4,775.7 ps | met, shift setup +4,765.0 ps | met |
| port budgets | west 390, east 555, ring 610, AHB 900 ps | met | met | met |
| port-register skew | 5% of the period | 22.7 ps `func`, 40.3 ps `shift` | 46.1 ps `func` in release-1.3 with the clock ECO (52.3 ps in signoff-7 before it), 52.5 ps `shift` (limit 500) | met |
| ingress to egress | at most 10 cycles | 5 cycles | 5 cycles | met |
| ring feedthrough | exactly 2 cycles | 2 cycles | 2 cycles | met |
| input rate, beat bandwidth | at least 0.99 beats a cycle; 63.0 GB/s for the grade | 1.000, 57.6 GB/s | 1.000, 64.0 GB/s | met |
| header rate | at least 1.95 headers a cycle | 1.972 | 1.972 | met |
| hazard check, release and allocation | one cycle | one cycle, 16-cycle round trip | one cycle, 16-cycle round trip | met |
| SLVT share | at most 25% of cells | 2.57% | 3.60% | met |
| static IR drop, the block's share | at most 1.5% per rail | 1.07% VDD, 0.87% VSS (estimates) | 1.41% VDD, 1.15% VSS (estimates) | met |
| power on the sustained workload | no limit | 78.9 mW (estimate) | 88.5 mW (estimate) | reported |
| outline | die 135.648 x 203.580 um, the 900 MHz block's for the grade | 27,615.2 um2, 1.501 | the same, kept by the frozen check, abstract equal (`make lef-compare`) | met |
| starting utilization | 46% (900 MHz); at most 48% (grade) | 45.9% | 46.1% | met |
| cells as placed | about 50,000 | 49,215 | 49,642, and 532 spare and tie cells | met |
| bus plan as built | 90% on planned layers, stations within 10 um | 99.7%, 92.0%, 99.5%; 3.3 um | 99.7%, 93.4%, 99.5%; 2.7 um | met |
| DRC and LVS | no class of error beyond a stock block | 0 judged markers, LVS clean | 0 judged markers, LVS clean | met |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | not run at 1.000 ns (locked bench, pending); same RTL as 900 MHz | 900 MHz met; grade pending |
| coverage | 90% of lines and branches | 100%, 100% | not run at 1.000 ns (locked bench, pending); same RTL | 900 MHz met; grade pending |
| testbench on RTL and netlists | every run passes | 16 of 16 runs, 24 of 24 netlist runs | 15 of 16 and 22 of 24: the `payload` run stops at the locked bench's watchdog at 1.000 ns (pending) | 900 MHz met; grade pending |
| equivalence | the final netlist equal to the RTL | proved (`equiv`, `rtl`) | proved (`equiv`, `rtl`) | met |
| scan, reset, counters | 8 balanced chains shift; no unknown control output after reset; counters wrap | 1,183 to 1,216 flip-flops a chain; pass; pass | 1,187 to 1,188; pass; pass | met |

Every figure comes from run `signoff-7`, the whole `make signoff
SIGNOFF_ARGS=--record` of a clean checkout of commit `773c960`, and its
own checks (run record `runs/signoff-7.rst`), unless the row names another
run. The 900 MHz block's layout is release 1.2's, rebuilt from commit
`5f14b4d`, and its figures equal those of run `signoff-6`. Power and drop
figures rest on the register files' typical-only views and the
specification's macro powers, so they are estimates.

## Release

| Release | Commit | What changed | Run record |
|---|---|---|---|
| 1.0 | `929162c` | first release | `runs/release-1.0.rst` |
| 1.1 | `3cbf327` | register-file clocks gated by their enables, power grid with each M6 strap under its rail's M8 strap, the block's share of the drop held to 1.5%, M8 obstructed in the abstract, timing models of scan shift | `runs/release-1.1.rst` |
| 1.2 | `5f14b4d` | poisoned TLPs (EP set) dropped and counted in `TLP_POISONED` at 0x044, as an ECO on release 1.1's routed layout (776 cells added, none moved or removed); RTL patch frozen again at `bb46bdd`; both clock pins of every register file in the clock report | `runs/release-1.2.rst`, `runs/eco-1.rst` |
| 1.3 | `e6301fb` | the 1.0 GHz grade `crx_ingress_1ghz` beside the 900 MHz block, from one RTL (release 1.2's patch folded into `rtl/`); spare cells; counter wrap bench; the 900 MHz block rebuilt from release 1.2's commit; the grade not signed off (locked bench, `signoff/pending`) | `runs/release-1.3.rst`, `runs/signoff-7.rst`, `runs/place-1ghz.rst` |

Each release builds from a checkout of its own commit with `make release`,
which rebuilds the layouts, runs the release sign-off of each level, the
own checks, the views and the hand-off. Since release 1.3 the 900 MHz block
is rebuilt from release 1.2's commit in a worktree (`make release-900`),
which stops unless its routed DEF has release 1.2's digest. The hand-off in
`build/handoff/crx_ingress/` and `build/handoff/crx_ingress_1ghz/` holds,
for each grade, the routed database, GDS, LEF, Liberty of both modes at SS
and FF, netlists, SPEF, SDC for each mode, the sign-off timing and drop
reports, the bus plan with its as-built check, the testbench's latency
measurements and, for the grade, the list of its spare cells. The
integration notes (`doc/integration.rst`) list each view and what a top
needs to place the two instances.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the generated test cases against the reference model and prints
the workload's link share, runs the testbench, its coverage and its
mutants under the sign-off command on the 900 MHz level, runs the
testbench on the grade, synthesizes `rtl/` for the grade, proves the
netlist equal to it, runs the grade's flow through global placement with
its floorplan check, proves the placed netlist equal to the RTL, runs the
early constraint check on the grade's placed layout and on the 900 MHz
block's netlist (synthesized in release 1.2's worktree). It took 22 minutes on a clean clone of commit `48426df` with 4 jobs beside another run (9 passed, 0 failed; the grade's bench run OPEN on its pending payload run).

| Target | What it does |
|---|---|
| `make ci` | the CI steps above |
| `make signoff` | builds both levels from a clean checkout (release 1.2's layout and ECO from its commit, about 15 minutes; the grade's flow to GDS, about 7 minutes), runs the whole sign-off command on each, one after the other, and the own checks of each (scan shift simulation, four-state reset simulation, counter wrap, SLVT share, bench latencies, bus plan as built, floorplan, clock report); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release-900` | release 1.2's layout and ECO, rebuilt in `build/release-1.2` from commit `5f14b4d`, held to its digest |
| `make place`, `make final` | the grade's flow through placement, and to GDS with its picture |
| `make path-classes` | worst setup slack by class of paths at a stage (`CLASS_STAGE`) |
| `make counter-wrap` | the counter wrap bench (`verif/`) |
| `make model` | the protocol models, outside CI |
| `make views` | the grade's hand-off views (GDS, LEF abstract, Liberty of `func` and `shift` at SS and FF, netlists, SPEF, SDC for each mode), each read back and checked |
| `make lef-compare` | the grade's abstract against the 900 MHz block's: size, pins and obstructions |
| `make handoff`, `make handoff-900` | gather each grade's hand-off |
| `make release` | from a checkout without changes, rebuilds both levels, runs the release sign-off of each, the own checks, the views, the abstract comparison and the hand-off |
| `make hold-report`, `make clock-report` | hold cells by endpoint class, clock arrival and skew, of the grade's routed layout |

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, and the `signoff`
command, which is the project's sign-off. The in-house tools for synthesis,
layout, simulation and equivalence, with their versions and the step each
one runs, are described in [tools/README.rst](tools/README.rst). `build/`
holds every result and can be removed at any time: `make` rebuilds it from
the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, release 1.2's function for both grades |
| `tb/` | testbench and the macro models |
| `verif/` | second bench tops: the testbench with `scan_en` high and the register files' clock edges counted, and the counter wrap bench |
| `model/` | reference model, which also generates `tests/cases/` and computes the workload's link share |
| `formal/` | protocol models |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | floorplan, power grid, pins, scan, placement, spare cells, clock tree, routing, GDS and hand-off view stages |
| `scripts/` | checks of the project's own and the scripts around the flow |
| `signoff/` | sign-off configuration of each level, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, bus plan, protocol models, ECO of release 1.2 |
| `runs/` | run table, run records, the sign-off record and the layout pictures |
| `tools/` | everything that names the in-house tools |
