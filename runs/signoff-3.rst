Hold at the core reset input in shift mode
==========================================

``make signoff`` with ``--record`` ran from a clean clone of commit
``38b61b1``, the first whole run with the ring runs driven from station 0,
the queue-bank read count in the bench and the assertions that wait for a
reset. One item failed::

   FAIL  slack        35 of 36 items passed, 492 s
           fail hold/shift/FF: -0.001209 ns (at least 0), core_rst_n to u_core_reset.stage_1$_DFF_P_/D; 1 of 30952 endpoints miss, by 0.001209 ns in all

The flow's own report of the same layout gave +9.2 ps of hold in shift mode
at FF for that path. Both analyses took the same data path (54.6 ps from
the port to the D pin, through the port buffer, an inverter and one
HB3xp67) and the same capture clock (177.9 ps). They differed in where the
input delay counts from. The SDC counts port delays from the register whose
clock arrives nearest the mean, and picks that register when it is read.
The flow read the SDC at the start of the routing stage, before any wire
was known, and picked ``u_payload.write_data[68]``, whose clock arrived at
146.7 ps once routed. Sign-off read it on the extracted layout and picked
a register at 137.5 ps. The 9.2 ps between them was the whole difference.

The flow now reads both modes' constraints again after global routing,
before its repairs, and after extraction, before its final report
(``flow/corners.tcl``, commit ``24dcc17``). Read so on the layout of this
run, the flow gave -0.4 ps for the path, against sign-off's -1.2 ps. With
the change, the routing stage's repair gave the path its margin, and the
flow's final hold became +9.2 ps at FF in ``func`` and +8.9 ps in ``shift``,
with 2,664 hold cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3`` (``38b61b1``)
     - flow after the change (``24dcc17``)
   * - hold, ``shift`` at FF, flow's report
     - +9.2 ps (-0.4 ps read again on extracted wires)
     - +8.9 ps
   * - hold, ``shift`` at FF, sign-off
     - -1.2 ps
     - see ``signoff-4``
   * - hold cells, standard cells
     - 2,741, 55,188
     - 2,664, 55,111
   * - bus plan, share on planned layers
     - 99.7%, 93.5%, 99.5%
     - 99.7%, 93.3%, 99.5%

The same cause left hold in ``func`` at FF at +1.1 ps in this run, on the
west input registers (``u_tlp_rx.pin_beat``), against +9.2 ps in the flow's
report. Setup was +156.4 ps at SS, and 49,124 cells were placed.

The rest of the run passed: 27 checks, among them the bench with the
queue-bank read count (the mutant that ``signoff-2`` left alive is now
caught, 30 of 30 and 20 of 20), DRC, LVS, gate-level simulation, the drop
(2.82% VDD, 2.01% VSS) and every clock and port check, and all five own
checks. The verdict was SIGNOFF FAIL, so the record that the run wrote
with ``--record`` was not taken as the run of record.
