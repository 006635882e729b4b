Placement of the 1.0 GHz grade
==============================

The grade was synthesized from ``rtl/`` at 1.000 ns (``constraints/crx_ingress_1ghz.func.sdc``)
and laid out three times by this checkout's flow, with 4 threads for every
stage. Placed timing is the flow's own report at SS with ideal clocks, scan
flip-flops, clock gates, the 5% derates and 25 ps of setup uncertainty in.
The release 1.2 figures come from rebuilding that release from its commit
(``make release-900``), whose routed DEF had release 1.2's digest.

Synthesis gave 42,319 cells (9,501 registers, area 11,130.9 um2) against
42,137 for the same RTL at 1.111 ns, and met the 1.000 ns estimate with
2 ps to spare. At the fixed outline the cells need 46.1% of the core, with
every flop counted as its scan twin.

Runs
----

``flow-1g-1`` ran the flow of commit ``1b498f2`` before the west pin
registers were padded. Placed timing was +76.9 ps. After the tree, hold
repair at the west pins found no free sites (``No room was found in the
rows for more hold cells``), had to take setup slack from neighbouring
cells, and undid all 803 hold cells it had placed when setup repair could
not win that slack back::

   [INFO RSZ-0032] Inserted 803 hold buffers.
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.
   [INFO RSZ-9488] 568 endpoints that miss hold take setup slack, which setup repair has to win back.
   [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

Of the endpoints that missed hold after the tree, 336 were the registers
behind the west pins (``u_tlp_rx.pin_beat``, -36 ps, with 441 ps of setup
slack) and 57 the ring inputs of station 0 (-44 ps). The west pin
registers are clocked after the mean arrival from which the port delays
count, so each of their inputs needs about 40 ps of delay. Within 12 um of
the west edge the grade's placement held 2,823 cells against 2,554 in
release 1.2, because synthesis at the shorter period put more logic beside
those registers. The run ended with hold at -44.5 ps (SS) and -33.0 ps
(FF), and was used for nothing else.

``flow-1g-2`` padded each of the 530 west pin registers by three sites on
each side through placement (``west_hold_room_sites``). The padding is
not stored in the database, so the tree stage finds those sites free. Hold
repair then placed 1,881 cells after the tree and kept them. Sign-off's
timing check on this layout (``signoff run --only timing``) gave setup
+34.6 ps at SS, +148.0 ps at TT and +205.4 ps at FF, and hold +25.9,
+15.4 and +8.2 ps, the same in ``shift``.

``flow-1g-3`` is the flow of commit ``f9df8ee``, which adds the spare
cells between placement and the tree. The placement is identical to
``flow-1g-2``'s. The spare stage added 456 cells and 76 tie cells without
changing a slack. This is the flow of the run of record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 at 1.111 ns
     - ``flow-1g-1``
     - ``flow-1g-2``
     - ``flow-1g-3``
   * - placed setup WNS at SS
     - +172.9 ps
     - +76.9 ps
     - +67.9 ps
     - +67.9 ps
   * - after the tree: setup, hold SS, hold FF
     - +139.5, +18.1, +4.8 ps
     - +48.9, -40.6, -35.2 ps
     - +11.6, +18.4, +5.2 ps
     - +56.9, +18.6, +5.8 ps
   * - hold cells placed at the tree stage
     - 1,617
     - 0 kept
     - 1,965
     - 1,658
   * - after routing: setup, hold SS, hold FF
     - +105.7, +19.2, +6.7 ps
     - +86.9, -44.5, -33.0 ps
     - +33.7, +20.1, +4.2 ps
     - +21.0, +22.9, +9.2 ps
   * - cells after the tree
     - 53,915
     - 53,789
     - 54,679
     - 54,858 with the spares
   * - router violations
     - 0
     - 0
     - 0
     - 0

Release 1.2's placed slack is 61.8 ps on the grade's 1.000 ns scale, so
synthesis at the shorter period gained about 15 ps before the padding took
9 ps back. The grade lost more between placement and routing than release
1.2 did, because its hold cells (about 1,700) take setup slack from paths
that share their nets, and because the clock gates are clocked about 75 ps
before the registers, which ideal clocks at placement do not show.

Paths by class
--------------

``make path-classes`` gives the worst setup slack of each class of paths
(the unit or port at each end, clock gates apart) at a stage. At placement
in ``flow-1g-3`` (``reports/path_classes_7_place.rpt``)::

    67.9 ps     17 endpoints  u_tlp_rx -> u_parser         u_tlp_rx.held_valid -> u_parser.carry_opcode[1]
    69.7 ps     63 endpoints  u_queue_snp -> u_hazard      u_queue_snp.head_entry[0][39] -> u_hazard.at_limit[1]
    71.7 ps     14 endpoints  u_hazard -> u_counters       u_hazard.ev_hazard_wait -> u_counters.counter_values[286]
    71.9 ps     25 endpoints  u_classifier -> u_counters   u_classifier.enq_rsp_count[0] -> u_counters.counter_values[222]
    73.6 ps     28 endpoints  u_tlp_rx -> u_counters       u_tlp_rx.ev_tlp_accepted -> u_counters.counter_values[31]
    77.5 ps    269 endpoints  u_queue_req -> u_queue_req   u_queue_req.head_entry[0][37] -> u_queue_req.head_entry[0][44]
    84.1 ps     21 endpoints  u_hazard -> u_egress         u_hazard.retire_pending[1] -> u_egress.main_item[0][66]

After the tree (``reports/path_classes_8_cts.rpt``), with propagated
clocks and the placement's wire estimates::

    56.9 ps     29 endpoints  u_tlp_rx -> u_counters       u_tlp_rx.ev_tlp_poisoned -> u_counters.counter_values[319]
    59.9 ps     12 endpoints  u_hazard -> u_counters       u_hazard.ev_hazard_wait -> u_counters.counter_values[286]
    67.9 ps     18 endpoints  u_tlp_rx -> u_parser         u_tlp_rx.held_valid -> u_parser.carry_opcode[0]
    72.8 ps     33 endpoints  u_queue_rsp -> clock gate    u_queue_rsp.head_entry[0][36] -> u_payload.g_slice[6].u_slice.u_read_gate.u_cell/ENA
    81.7 ps     70 endpoints  port ce_pld_* -> clock gate  ce_pld_ready -> clockgate$_1/ENA

No class is short at placement, let alone by 50 ps, so the grade needs no
RTL or floorplan change and none was made: the parser's first stage, the
queue heads into the hazard table and the 32-bit counter increments all
have more than 60 ps. The hazard loop (queue heads into
``u_hazard.at_limit`` and the table) has 69.7 ps at placement. The tightest
classes after routing in ``flow-1g-2`` were ``ce_pld_ready`` into the
payload read clock gates and the queue heads into the payload buffer's
region counters, which the placement report ranks lower because the gates'
early clock is not in it.

Settings changed for the grade
------------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.2
     - Grade
     - Reason
   * - core clock in the SDC and synthesis
     - 1111 ps
     - 1000 ps
     - the grade's period
   * - outline
     - from ``core_utilization`` 0.46
     - fixed at 135.648 x 203.580 um, ``core_utilization_max`` 0.48
     - the grade takes the 900 MHz block's place
   * - ``west_hold_room_sites``
     - none
     - 3
     - hold repair at the west pins found no room (``flow-1g-1``)
   * - spare cells (``spare_*``)
     - none
     - 1% of the standard cells
     - cells for a later metal-only ECO
   * - clock ECO after routing (``clock_eco_skew_share``)
     - none
     - leaf buffers of port registers more than 4.5% of the period from their mean sized up
     - port-register skew of 52.3 ps against 50 in run ``signoff-7`` (see its record)

Every other plan carries over unchanged: pins and pin order, macro bands
and orientations, ring stations, bus plan and its layers, power grid, scan
chains and lockup latches, clock tree and its macro gates, hold delay cells
and margins, and the router's layer adjustments.

Not checked here
----------------

The placement records are the flow's own estimates. Sign-off of the grade
with spares, and the 900 MHz block beside it, is in the run of record.
