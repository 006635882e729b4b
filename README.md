# QUAMASH-CRX

QUAMASH-CRX is the CCIX receive ingress of one x16 PCIe link. It takes
vendor-defined message TLPs of 512-bit beats from the transaction layer on
its west edge, unpacks up to four coherence messages a cycle, queues them by
class (request, snoop, response) in SRAM banks, holds back every message
whose line address is already in flight, and hands normalized 64-bit headers
and 64-byte payloads to the coherence engine on its east edge. It also
carries the memory ring's 272-bit bus from north to south in exactly two
cycles. The block is one flat level in ASAP7 with 20 SRAM macros and a
32-entry hazard table, in two speed grades built from one RTL (the grade
with release 1.4's patch):
`crx_ingress` at 900 MHz and `crx_ingress_1ghz` at 1.0 GHz, with the same
outline and pins; the grade also has the control bit `CTRL.DROP_TD`.
A third level, `crx_ingress_narrow`, is the 900 MHz block laid out anew
in an outline twice as tall as it is wide (die 117.504 x 234.900 um), for
a narrower link column, with release 1.2's pin order on every edge
([runs/final-narrow.png](runs/final-narrow.png), run `signoff-10`).

<img src="runs/final-1ghz.png" width="280" alt="routed layout of crx_ingress_1ghz">

The picture is the routed layout of the 1.0 GHz grade of release 1.4 in
run `signoff-9` (commit `d7fb55a`): the parser on the west, three
queue-bank stacks in the middle, the payload column and the egress strip
on the east, and the two ring stations north and south of the queue
stacks. The 900 MHz block's layout is release 1.2's
([runs/final.png](runs/final.png), run `signoff-6`).

## Status

All three levels are **signed off**. Run `signoff-10`, the whole `make
signoff SIGNOFF_ARGS=--record` of a clean checkout of commit `7487596`
placed so that the lock was judged, gave SIGNOFF PASS for `crx_ingress`
(29 checks), `crx_ingress_1ghz` (30 checks) and `crx_ingress_narrow` (29
checks, its frozen check judged against release 1.2's routed layout: 0
changes of ports and of pin order), and the own checks of each passed
(`runs/signoff-10.rst`). The derivative's runs are in
`runs/place-narrow.rst`.

Before it, run `signoff-9`, the whole `make signoff
SIGNOFF_ARGS=--record` of a clean checkout of commit `d7fb55a` placed so
that the lock was judged, gave SIGNOFF PASS for `crx_ingress` (29 checks)
and for `crx_ingress_1ghz` (30 checks), and their own checks passed.
`make release` of release 1.4 (commit `46d1c50`) from a clean checkout
gave SIGNOFF PASS with `--release` for both (30 and 31 checks, the record
within 2% of `signoff-9`), the own checks, views, abstract comparison and
hand-offs, exit status 0 (`runs/release-1.4.rst`).

The 900 MHz block's layout is release 1.2's (commit `5f14b4d`), rebuilt
from that commit, with the same routed DEF.

The 1.0 GHz grade of release 1.4 is release 1.3's routed layout with a
metal-only ECO that adds `CTRL.DROP_TD` (`doc/eco.rst`,
`runs/eco-1ghz.rst`): seven of its 468 spare cells are joined to the
netlist, 19 nets are routed again on M1 to M7 with every other wire held,
and no cell is added, moved or resized. It is judged at exactly 1.000 ns:
the testbench copy of release 1.4 mends the `payload` run that could not
complete at that period, so the 0.999 ns of release 1.3 and its open item
are gone. The base layout is still built at 0.999 ns and held to release
1.3's digest. The register of `DROP_TD` is a spare flip-flop outside the
scan chains, the one register that scan does not reach.

| Target | Limit | `crx_ingress`, 900 MHz | `crx_ingress_1ghz`, 1.0 GHz | `crx_ingress_narrow`, 900 MHz | State |
|---|---|---|---|---|---|
| core clock, setup at SS | 1.111 ns and 1.000 ns, 25 ps uncertainty | +114.7 ps (TT +243.5, FF +305.7) | +59.8 ps (TT +162.6, FF +220.4); the new paths +61.9 ps | +100.0 ps (TT +236.0, FF +288.7) | met |
| hold at SS and FF, `func` and `shift` | 8 ps uncertainty, slack at least 0 | +20.0 ps SS, +6.4 ps FF | +19.6 ps SS, +6.8 ps FF, the same in `shift` | +25.4 ps SS, +7.2 ps FF, the same in `shift` | met |
| fabric clock and shift mode | 2.0 ns, 10 ns | met, shift setup +4,775.7 ps | met, shift setup +4,817.6 ps | met, shift setup +4,790.9 ps | met |
| port budgets | west 390, east 555, ring 610, AHB 900 ps | met | met | met | met |
| port-register skew | 5% of the period | 22.7 ps `func`, 40.3 ps `shift` | 39.1 ps `func` (limit 50.0), 41.0 ps `shift` (limit 500) | 39.6 ps `func` (limit 55.55), 39.6 ps `shift` (limit 500) | met |
| ingress to egress | at most 10 cycles | 5 cycles | 5 cycles | 5 cycles | met |
| ring feedthrough | exactly 2 cycles | 2 cycles | 2 cycles | 2 cycles | met |
| input rate, beat bandwidth | at least 0.99 beats a cycle; 63.0 GB/s for the grade | 1.000, 57.6 GB/s | 1.000, 64.0 GB/s | 1.000, 57.6 GB/s | met |
| header rate | at least 1.95 headers a cycle | 1.972 | 1.972 | 1.972 | met |
| hazard check, release and allocation | one cycle | one cycle, 16-cycle round trip | one cycle, 16-cycle round trip | one cycle, 16-cycle round trip | met |
| SLVT share | at most 25% of cells | 2.57% | 0.81% | 0.48% | met |
| static IR drop, the block's share | at most 1.5% per rail | 1.07% VDD, 0.87% VSS (estimates) | 1.42% VDD, 1.24% VSS (estimates) | 0.95% VDD, 1.43% VSS (estimates) | met |
| power on the sustained workload | no limit | 78.9 mW (estimate) | 88.8 mW (estimate) | 79.6 mW (estimate) | reported |
| outline | die 135.648 x 203.580 um, the 900 MHz block's for the grade; 117.504 x 234.900 um for the derivative | 27,615.2 um2, 1.501 | the same, kept by the frozen check, abstract equal (`make lef-compare`) | 117.504 x 234.900 um, 27,601.7 um2, 1.999 | met |
| starting utilization | 46% (900 MHz and derivative); at most 48% (grade) | 45.9% | 46.2% | 46.1% | met |
| cells as placed | about 50,000 | 49,215 | 50,306, and 546 spare and tie cells (7 spares in use) | 49,791 (49,259, and 532 spare and tie cells, none in use) | met |
| ports and pin order | release 1.2's (the derivative's frozen check) | its own layout | kept (frozen check of outline and pins) | 0 changes of ports, 0 of pin order | met |
| metal-only ECO | no cell added, removed, moved or resized; M8, M9 and their vias unchanged; rerouted nets are the patch's | not applicable | 0, 0, 0, 0; unchanged; 19 nets, the patch's | not applicable | met |
| bus plan as built | 90% on planned layers, stations within 10 um | 99.7%, 92.0%, 99.5%; 3.3 um | 99.7%, 93.1%, 99.5%; 2.2 um | 99.4%, 91.3%, 99.5%; 5.2 um | met |
| DRC and LVS | no class of error beyond a stock block | 0 judged markers, LVS clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean | met |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20; 4 of 4 planted faults | 30 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | met |
| testbench on RTL and netlists | every run passes | 16 of 16 runs, 24 of 24 netlist runs | 16 of 16, 24 of 24, at 1.000 ns | 16 of 16 runs, 24 of 24 netlist runs | met |
| equivalence | the final netlist equal to the RTL | proved (`equiv`, `rtl`) | proved (`equiv`, `rtl`, and `make eco-check` against the patched RTL's netlist) | `equiv` proved; `rtl` passed, 1 of 32,479 compare points on 20,000 random cycles, as on the 900 MHz block | met |
| scan, reset, counters | 8 balanced chains shift; no unknown control output after reset; counters wrap | 1,183 to 1,216 flip-flops a chain; pass; pass | 1,187 to 1,188; pass; pass (one register, `DROP_TD`, outside the chains) | 1,188 to 1,190 flip-flops a chain; pass; pass | met |

The figures of `crx_ingress_narrow` come from run `signoff-10` (clean
checkout of commit `7487596`) and its own checks (`runs/signoff-10.rst`),
in which the other two levels' recorded figures came out unchanged. Every
other figure comes from run `signoff-9`, the whole `make signoff
SIGNOFF_ARGS=--record` of a clean checkout of commit `d7fb55a`, and its
own checks (run records `runs/signoff-9.rst` and `runs/eco-1ghz.rst`),
unless the row names another run. The new paths' slack was read by hand
from that run's parasitics. The 900 MHz block's layout is release 1.2's,
rebuilt from commit `5f14b4d`, and its figures equal those of run
`signoff-6`. Power and drop figures rest on the register files'
typical-only views and the specification's macro powers, so they are
estimates. Open and weak points: the `DROP_TD` register is not reached by
scan; hold at FF is +6.8 ps on the grade; the drop on VDD (1.42%) is close
to its 1.5%; a `CTRL` write that lands while a first beat waits at the
receiver's head is specified but not driven by the bench; the timing
models and the shift models remain untried at a top. On the derivative:
the drop on VSS (1.43%) is close to its 1.5%; the flow's own measure of
the skew among the registers behind the ports, which counts the early
egress clock gates with the flip-flops, is 62.0 ps, over its clock
stage's 50 ps aim, while the sign-off's measure on the flip-flops is 39.6
ps against 55.55 ps (design review, V1); the spare clusters hold no place
inside the fences.

## Release

| Release | Commit | What changed | Run record |
|---|---|---|---|
| 1.0 | `929162c` | first release | `runs/release-1.0.rst` |
| 1.1 | `3cbf327` | register-file clocks gated by their enables, power grid with each M6 strap under its rail's M8 strap, the block's share of the drop held to 1.5%, M8 obstructed in the abstract, timing models of scan shift | `runs/release-1.1.rst` |
| 1.2 | `5f14b4d` | poisoned TLPs (EP set) dropped and counted in `TLP_POISONED` at 0x044, as an ECO on release 1.1's routed layout (776 cells added, none moved or removed); RTL patch frozen again at `bb46bdd`; both clock pins of every register file in the clock report | `runs/release-1.2.rst`, `runs/eco-1.rst` |
| 1.3 | `7a34357` | the 1.0 GHz grade `crx_ingress_1ghz` beside the 900 MHz block, from one RTL (release 1.2's patch folded into `rtl/`), signed off at 0.999 ns; spare cells; counter wrap bench; the 900 MHz block rebuilt from release 1.2's commit. A first build at `e6301fb`, laid out at 1.000 ns, was not signed off (the locked bench's `payload` run) and is superseded | `runs/release-1.3.rst`, `runs/signoff-8.rst`, `runs/place-1ghz.rst` |
| 1.4 | `46d1c50` | `CTRL.DROP_TD` on the 1.0 GHz grade, as a metal-only ECO on release 1.3's layout of the grade using 7 of its spare cells; the grade judged at exactly 1.000 ns with a mended testbench copy; four planted faults in the grade's sign-off | `runs/release-1.4.rst`, `runs/signoff-9.rst`, `runs/eco-1ghz.rst` |

Release 1.5 (the narrow derivative) is not yet made. A first `make -j 2
release` from a clean clone of commit `7487596` (77 minutes) gave SIGNOFF
PASS under `--release` for `crx_ingress` (30 checks) and
`crx_ingress_1ghz` (31 checks), and for `crx_ingress_narrow` failed only
its `record` check (29 passed), because `runs/signoff.csv` had no row of
the derivative at that commit; its views and hand-off were made. The rows
of run `signoff-10` were committed after it (`1afec63`), and the release
is to be made again from a clean checkout of a later commit.

Each release builds from a checkout of its own commit with `make release`,
which rebuilds the layouts, runs the release sign-off of each level, the
own checks, the views and the hand-off. Since release 1.3 the 900 MHz block
is rebuilt from release 1.2's commit in a worktree (`make release-900`),
which stops unless its routed DEF has release 1.2's digest. Since release
1.4 the grade's base layout is release 1.3's, rebuilt at the head and held
to its digest before the ECO runs on it (`make eco`). Since release 1.5
the narrow derivative is built by the head's flow with its own settings,
and its pin stage takes release 1.2's order from a table that `make
pin-order-check` holds to release 1.2's routed DEF. The hand-off in
`build/handoff/crx_ingress/`, `build/handoff/crx_ingress_1ghz/` and
`build/handoff/crx_ingress_narrow/` holds, for each level, the routed
database, GDS, LEF, Liberty of both modes at SS
and FF, netlists, SPEF, SDC for each mode, the sign-off timing and drop
reports, the bus plan with its as-built check, the testbench's latency
measurements and, for the grade and the derivative, the list of their
spare cells (for the grade with the patch cell that each used one now
is), and for the derivative its pin list. The integration notes
(`doc/integration.rst`) list each view and what a top needs to place the
instances.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the generated test cases against the reference model and prints
the workload's link share, runs the testbench, its coverage and its
mutants under the sign-off command on each level (the 900 MHz block on
`rtl/`, the grade on the patched RTL and testbench of release 1.4 at
exactly 1.000 ns), synthesizes `rtl/` for the grade's base layout, proves
the netlist equal to it, runs the grade's flow through global placement
with its floorplan check, proves the placed netlist equal to the RTL, runs
the early constraint check on the grade's placed layout and on the 900 MHz
block's netlist (synthesized in release 1.2's worktree), synthesizes
the patched RTL and proves that netlist equal to it, and for the narrow
derivative runs its flow through global placement with its floorplan
check and the hazard loop's length, proves its placed netlist equal to
the RTL and runs the early constraint check on its placed layout. It took
13 minutes on a clean clone of commit `7487596` with an empty home
folder, beside a release run (14 passed, 0 failed).

| Target | What it does |
|---|---|
| `make ci` | the CI steps above |
| `make signoff` | builds the three levels from a clean checkout (release 1.2's layout and ECO from its commit; the grade's base flow to GDS, then its ECO and the proof), and the derivative's flow to GDS, runs the whole sign-off command on each, one after the other, and the own checks of each (scan shift simulation, four-state reset simulation, counter wrap, SLVT share, bench latencies, bus plan as built, floorplan, clock report, and for the grade the bench's `payload` run at exactly 1.000 ns); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make narrow-place`, `make narrow-final` | the narrow derivative's flow (`flow/narrow.tcl`) through placement with its hazard-loop check, and to GDS |
| `make narrow-equiv-placed`, `make narrow-early-placed` | the derivative's placed netlist proved equal to the RTL, and the early sign-off on its placed layout |
| `make pin-order`, `make pin-order-check` | the derivative's pin order table made from, or checked against, release 1.2's routed DEF |
| `make views-narrow`, `make handoff-narrow` | the derivative's views and hand-off in `build/handoff/crx_ingress_narrow/` |
| `make release-900` | release 1.2's layout and ECO, rebuilt in `build/release-1.2` from commit `5f14b4d`, held to its digest |
| `make place`, `make final` | the grade's base flow through placement, and to GDS (release 1.3's layout, at 0.999 ns) |
| `make eco`, `make eco-check` | release 1.4's metal-only ECO on that layout (`flow/eco.mk`, `doc/eco.rst`), and the proof of its netlist against the patched RTL's |
| `make path-classes` | worst setup slack by class of paths at a stage (`CLASS_STAGE`) |
| `make counter-wrap` | the counter wrap bench (`verif/`) |
| `make bench-exact-period` | the testbench's `payload` run at exactly 1.000 ns (`EXACT_PERIOD_NS`); `level-checks` runs it on the patched RTL and testbench, where it passes |
| `make model` | the protocol models, outside CI |
| `make views` | the grade's hand-off views (GDS, LEF abstract, Liberty of `func` and `shift` at SS and FF, netlists, SPEF, SDC for each mode), each read back and checked |
| `make lef-compare` | the grade's abstract against the 900 MHz block's: size, pins and obstructions |
| `make handoff`, `make handoff-900` | gather each grade's hand-off |
| `make release` | from a checkout without changes, rebuilds the three levels, runs the release sign-off of each, the own checks, the views, the abstract comparison and the hand-off |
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
| `rtl/` | SystemVerilog, one module per file, release 1.2's function, frozen for both levels' base layouts |
| `eco/` | release 1.4's patches to copies of the RTL and testbench, and its change at named nets of the grade's netlist |
| `tb/` | testbench and the macro models |
| `verif/` | second bench tops: the testbench with `scan_en` high and the register files' clock edges counted, and the counter wrap bench |
| `model/` | reference model, which also generates `tests/cases/` and computes the workload's link share |
| `tests/` | generated test cases, and the faults that the grade's sign-off plants (`tests/faults/`) |
| `formal/` | protocol models |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | floorplan, power grid, pins, scan, placement, spare cells, clock tree, routing, GDS and hand-off view stages |
| `scripts/` | checks of the project's own and the scripts around the flow |
| `signoff/` | sign-off configuration of each level, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, bus plan, protocol models, the ECOs of releases 1.2 and 1.4 |
| `runs/` | run table, run records, the sign-off record and the layout pictures |
| `tools/` | everything that names the in-house tools |
