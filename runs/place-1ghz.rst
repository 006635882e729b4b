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
changing a slack. This was the flow of run ``signoff-7`` and of the first
build of release 1.3.

``flow-1g-4`` is the flow of commit ``f7b80a2``, which sets the grade's core
clock to 0.999 ns in the constraints and the design description, so that
every run of the testbench completes (the specification gives the cause
under Speed grades). Nothing else changed. Synthesis gave 42,683 cells
(9,501 registers, area 11,160.7 um2) and met the 0.999 ns estimate with 8
ps to spare; the cells need 46.2% of the core. Synthesis at the new target
gave a different netlist, and its placement has more slack than
``flow-1g-3``'s at 1 ps less period: +108.6 ps at SS. The flow's own
timing after routing and the clock ECO, with extracted wires, gave setup
+57.5 ps at SS and hold +20.7 ps (SS) and +8.6 ps (FF). The clock ECO
found the port registers within 45.5 ps of their mean (target 45.0 ps,
at a clock gate it does not size) and changed nothing. This is the flow
of the runs of record that follow (see ``runs/signoff-8.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 at 1.111 ns
     - ``flow-1g-1``
     - ``flow-1g-2``
     - ``flow-1g-3``
     - ``flow-1g-4`` at 0.999 ns
   * - placed setup WNS at SS
     - +172.9 ps
     - +76.9 ps
     - +67.9 ps
     - +67.9 ps
     - +108.6 ps
   * - after the tree: setup, hold SS, hold FF
     - +139.5, +18.1, +4.8 ps
     - +48.9, -40.6, -35.2 ps
     - +11.6, +18.4, +5.2 ps
     - +56.9, +18.6, +5.8 ps
     - +33.2, +19.1, +5.4 ps
   * - hold cells placed at the tree stage
     - 1,617
     - 0 kept
     - 1,965
     - 1,658
     - 1,657
   * - after routing: setup, hold SS, hold FF
     - +105.7, +19.2, +6.7 ps
     - +86.9, -44.5, -33.0 ps
     - +33.7, +20.1, +4.2 ps
     - +21.0, +22.9, +9.2 ps
     - +57.5, +20.7, +8.6 ps
   * - cells after the tree
     - 53,915
     - 53,789
     - 54,679
     - 54,858 with the spares
     - 55,357 with the spares
   * - router violations
     - 0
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

At placement in ``flow-1g-4``, at 0.999 ns::

   108.6 ps     15 endpoints  u_hazard -> u_egress         u_hazard.payload_pending[22] -> u_egress.main_item[0][67]
   118.3 ps     13 endpoints  u_tlp_rx -> u_parser         u_tlp_rx.held_valid -> u_parser.s1_two_cycles
   126.1 ps     19 endpoints  u_egress -> u_hazard         u_egress.pld_done_entry[3] -> u_hazard.at_limit[1]
   150.1 ps     90 endpoints  u_queue_req -> u_queue_req   u_queue_req.head_entry[0][58] -> u_queue_req.head_entry[0][24]
   150.3 ps      5 endpoints  u_tlp_rx -> u_counters       u_tlp_rx.ev_tlp_accepted -> u_counters.counter_values[31]

and after routing and the clock ECO (``reports/path_classes_9_clock_eco.rpt``)::

    43.2 ps      1 endpoints  port core_rst_* -> u_core_reset   core_rst_n -> u_core_reset.stage_1
    59.4 ps     16 endpoints  u_tlp_rx -> u_parser              u_tlp_rx.held_valid -> u_parser.carry_opcode[0]
    67.3 ps      3 endpoints  u_queue_req -> u_egress           u_queue_req.head_entry[0][26] -> u_egress.header_room[0]
    70.0 ps     17 endpoints  u_hazard -> u_egress              u_hazard.payload_pending[11] -> u_egress.main_item[2][67]
    70.4 ps     70 endpoints  port ce_pld_* -> clock gate       ce_pld_ready -> clockgate$_40/ENA

No class is short at placement in any of these runs, let alone by 50 ps, so the grade needs no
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
     - 999 ps (1000 ps in ``flow-1g-1`` to ``-3``)
     - the grade's period, 1 ps inside it so that every run of the testbench completes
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
