ECO 2: DROP_TD on the grade's spare cells
=========================================

The ECO stage (``make eco``, ``flow/eco.mk``) changed release 1.3's routed
layout of the 1.0 GHz grade to the patched RTL of release 1.4 on its spare
cells. The figures below are those of the run of record ``signoff-9``
(clean clone of commit ``d7fb55a``), whose ECO stage gave the same
routed DEF as the working tree's (SHA-256 ``14a42dc02ef96506acad365a570b494dfd7da339eb7a38b961edc3f3fb5d101a``). The base was
rebuilt by the frozen flow at 0.999 ns and held to release 1.3's digest::

   eco: base layout is release 1.3's routed DEF of the grade, e36e09420377fb671a4021061f99df36b807750802caa8bb5922d6df16cd80e0

Patch
-----

The patch is written at nets of the base netlist that carry the RTL
signals it needs (``eco/drop_td_netlist.txt``, specification of the ECO in
``doc/eco.rst``), and the ECO's netlist is proved equal to the patched
RTL's netlist by ``make eco-check``::

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0, scan_mode=0

The same check on the base netlist, with the same spare named as the
register, ends NOT-EQUIVALENT (exit 1), as it must.

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Spare
     - Joins
   * - ``drop_td`` (the register, SDFHx1)
     - ``spare_10_flop``
     - ``SE`` ``_029016_`` (strobe or reset), ``SI`` the new value, ``D``
       the held value, ``QN`` ``drop_td_n``
   * - ``drop_load`` (NOR2x1)
     - ``spare_10_nor21``
     - ``_006879_`` (``write_data[1]`` inverted), ``net3596``
       (``logic_reset``)
   * - ``drop_hold`` (INVx1)
     - ``spare_10_inv1``
     - ``drop_td_n``
   * - ``drop_armed`` (NOR2x1)
     - ``spare_21_nor20``
     - ``_020389_`` (EP at the head), ``drop_td_n``
   * - ``match_invert`` (INVx1)
     - ``spare_21_inv0``
     - ``_020480_`` (the AND5 of the header match)
   * - ``match_kept`` (AOI21x1)
     - ``spare_21_aoi21``
     - ``_033129_`` (TD at the head), ``drop_td_armed``, the inverted
       match, into ``_053217_/C``
   * - ``read_bit1`` (OAI21x1)
     - ``spare_10_oai21``
     - ``_029014_`` (address is not ``CTRL``), ``drop_td_n``,
       ``_037494_``, into ``reg_read_data[1]/D``

Gates by type: one SDFH, two INV, two NOR2, one AOI21, one OAI21. The
budget before routing found every type in supply (INV 2 of 78, NOR2 2 of
78, AOI21 1 of 39, OAI21 1 of 39, SDFH 1 of 39). Cluster 10 (x 29.0, y
47.2 um) gave four cells (flop, INV, NOR2, OAI21 used; AOI21, two BUF,
INV, AO22, two NAND2, NOR2 left) and cluster 21 (x 10.3, y 119.3 um)
three (INV, NOR2, AOI21 used; two BUF, flop, INV, AO22, two NAND2, NOR2,
OAI21 left). The other 37 clusters are untouched: 461 spares are left,
and the hand-off's spare list marks each used one with its patch cell.
The old driver of ``reg_read_data[1]/D`` (``_070122_``, an INV) keeps its
place and drives nothing now.

Join point
----------

On release 1.3's routed layout at 1.000 ns (sign-off's parasitics at SS),
the head's TD arrives 548 ps into the cycle and EP 533 ps. At
``cfg_enable``'s input of the match (``_053164_/A``) they would have to be
in by 610 ps: 62 ps for an AOI21 and its wires on TD, and 77 ps for a NOR2
and an AOI21 on EP. After the AND5 (``_053217_/C``) the match is required
by 690 ps and arrives at 576 ps, so the term joins there, at the cost of
an INV and an AOI21 on the match itself. The flow's own timing of the ECO
(extracted wires, ``eco_paths.rpt``) gives these worst paths through the
new cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``drop_td``
     - +162.7
     - +151.6
     - +552.2
     - +62.3
   * - ``drop_load``
     - +509.5
     - +92.7
     - +715.5
     - +42.7
   * - ``drop_hold``
     - +766.7
     - +151.6
     - +872.4
     - +63.0
   * - ``drop_armed``
     - +60.3
     - +276.4
     - +490.5
     - +137.8
   * - ``match_invert``, ``match_kept``
     - +41.9
     - +265.3
     - +481.9
     - +134.3
   * - ``read_bit1``
     - +468.5
     - +145.7
     - +701.5
     - +62.3

Slacks in ps, ``func``; in ``shift`` the hold figures are the same and
setup has about 9 ns more. The flow's extraction reads these paths about
18 ps worse than sign-off does. With sign-off's SS parasitics of run
``signoff-9`` at 1.000 ns, read into OpenROAD by hand, the worst setup
paths through the match term end at ``u_parser.carry_opcode[0]`` with
+61.9 ps (INV, AOI21) and +73.9 ps (NOR2 on EP), against +114.5 ps
through the AND5 on release 1.3's layout at 1.000 ns, and the register's
paths have +90.8 ps of hold at SS (``SI``) and more elsewhere. The grade's
worst setup path lies elsewhere and is unchanged (+59.8 ps).

Routing
-------

The 19 patch nets (7 new, 9 existing nets that gain or lose a pin, and the
three tie nets of the used spares) lost their wires and were routed in a
scratch session in which the other 52,612 nets were held as 1,427,119
special shapes; global and detailed routing took 16 s with 0 violations.
The splice check found every section but ``NETS`` and every other net's
entry equal to the base DEF. Layers whose shapes changed: M1, V1, M2, V2,
M3, V3, M4, V4, M5, V5, M6, V6 and M7 (the masks that a foundry would cut
again); M8, M9, V7, V8 and V9 are unchanged, which the frozen check judged.
The splice check was seen failing on a wrong base (a DEF of an earlier
stage) and on a net list without one patch net.

.. image:: eco-area-1ghz.png
   :width: 240
   :alt: the patch nets, lit, over the cells of the west part of the die

The picture shows the patch nets (lit) over the cells, between x -1.1 and
43.4 um and y 36.1 and 132.2 um: cluster 21 with the match term near the
receiver's head at the top, cluster 10 with the register and the read bit
near the register bridge at the bottom, ``drop_td_n`` between them, and
the reset and write-data nets to the south.

Sign-off
--------

Run ``signoff-9`` judged the ECO's layout with the grade's locked
limits at exactly 1.000 ns: SIGNOFF PASS, 30 checks passed, ``antenna``,
``rebuilt``, ``levels`` and ``record`` not applicable, the lock judged
(3 of 3). ``frozen`` passed all 11 items against release 1.3's routed
DEF: ``base_layers``, ports, pins, pin order, outline, clock tree, and
layers M8, M9, V7, V8 and V9 with 0 changes; cells added, removed,
resized and moved 0; nets rerouted 19, the patch nets. ``faults`` caught
all four planted faults in the bench's ``drop_td`` run. Before is release
1.3 (run ``signoff-8``, judged at 0.999 ns) and its layout timed at
1.000 ns with the same parasitics; after is run ``signoff-9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``signoff-8``)
     - Release 1.3's layout at 1.000 ns
     - Release 1.4 (``signoff-9``)
   * - core period judged
     - 0.999 ns
     - 1.000 ns
     - 1.000 ns
   * - setup slack ``func`` SS, TT, FF
     - +58.8, +161.6, +219.4 ps
     - +59.8 ps at SS
     - +59.8, +162.6, +220.4 ps
   * - hold slack ``func`` SS, TT, FF (``shift`` the same)
     - +19.6, +15.7, +6.8 ps
     - not run
     - +19.6, +15.7, +6.8 ps
   * - setup slack ``shift`` SS
     - +4,817.6 ps
     - not run
     - +4,817.6 ps
   * - port-register skew ``func`` SS, ``shift``
     - 39.1 ps, 41.0 ps
     - not run
     - 39.1 ps, 41.0 ps
   * - clock skew, insertion delay, slew
     - 64.1, 248.2, 36.9 ps
     - not run
     - 64.1, 248.2, 36.9 ps
   * - registers (synthesized), cells as placed
     - 9,501, 50,852
     - the same layout
     - 9,502, 50,852 (7 spares now in use)
   * - power on the workload (estimate)
     - 88.9 mW at 0.999 ns
     - not run
     - 88.8 mW at 1.000 ns
   * - static drop VDD, VSS (estimate)
     - 1.42%, 1.24%
     - not run
     - 1.42%, 1.24%
   * - wire length
     - 653,438 um
     - the same layout
     - 653,634 um
   * - bench runs, netlist runs
     - 16, 24 (``payload`` at 1.000 ns a listed miss)
     - not run
     - 16, 24, all at 1.000 ns; ``bench-exact-period`` passes
   * - coverage, mutants, faults
     - 100/100, 30/30 and 20/20, none listed
     - not run
     - 100/100, 30/30 and 20/20, 4 of 4 caught
   * - beat bandwidth
     - 64.06 GB/s
     - not run
     - 64.0 GB/s

The grade's own checks in the same run passed 6 of 6 (scan shift through
the eight chains at release 1.3's lengths, four-state reset and counter
wrap on the patched RTL, SLVT share 0.81%, latencies 5 and 2 cycles, bus
plan as built), with the floorplan check (35 passed), the clock report and
``bench-exact-period`` on the patched testbench (BENCH PASS at exactly
1.000 ns).

What was not done
-----------------

- The register is outside the scan chains (the one register that scan does
  not reach), so its stuck-at faults and those of the match term's drop
  input are not covered by scan test; the integration notes tell a pattern
  generator to treat it as an unknown source.
- Antennas: the sign-off has no antenna rules for the kit (``antenna``
  N/A), and none could be mended without a cell.
