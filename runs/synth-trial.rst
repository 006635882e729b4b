First trial synthesis
=====================

The first synthesis of the full design at ``HAZARD_ENTRIES`` = 32, from an
uncommitted tree, so the run has no commit. Every unit was the RTL as written
at the time, but the top level was still a stub with ports only, so the units
were joined by a temporary top wired as the microarchitecture describes. That
top was not kept, and the run cannot be repeated from the repository.
Synthesis was version 0.19.0 (source 058d8684d804) and the equivalence check
version 0.14.0 (source 38f893b5e77d), both with 4 threads, on the functional
constraints with LVT cells only at the SS corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells, all
     - 41,252
   * - flip-flops
     - 9,435
   * - clock gates (``ICGx2``, 6,853 bits behind them)
     - 487
   * - inverters
     - 9,480
   * - buffers
     - 48
   * - other combinational cells
     - 21,780
   * - macros
     - 20
   * - SLVT cells
     - 0
   * - area, macros included
     - 11,024 um2
   * - setup slack at SS, estimate of the layout
     - +5 ps
   * - setup slack at SS, ideal clocks and unrepaired wires
     - -63 ps (TNS -4,858 ps)
   * - equivalence with the RTL
     - proved
   * - constraint check before layout
     - partial pass, no failures

Nearly every flip-flop is followed by an inverter, because every ASAP7
flip-flop with a scan twin has only a QN output and registers keep the RTL's
polarity. Synthesis took 20 s and the equivalence check 20 s.

Worst paths
-----------

The estimate's slack of +5 ps says only that the clock is just met, since
synthesis trades every spare picosecond for area. The paths below are the
worst of each pair of units in the timer's report (ideal clocks, nets not yet
buffered), with their depth in cells.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Startpoint
     - Endpoint
   * - -63
     - 24
     - ``u_queue_req.head_filled[2]``
     - ``u_queue_req.write_pointer[7]``
   * - -40
     - 15
     - ``u_queue_req.head_entry[0][29]``
     - ``u_payload.pld_out_valid``
   * - -35
     - 18
     - ``u_queue_rsp.head_filled[1]``
     - bank macro ``wdata_in[62]``
   * - -31
     - 24
     - ``u_egress.retire_entry[4]``
     - ``u_hazard.at_limit[0]``
   * - -25
     - 14
     - ``u_queue_req.head_entry[0][29]``
     - clock gate of ``u_payload.pld_out_entry``
   * - -12
     - 31
     - ``u_tlp_rx.ev_tlp_dropped``
     - ``u_counters.counter_values[63]``

The estimate's worst path is the hazard loop closed through the head
buffer. A snoop head's address is compared with the table, the release
decision pops the head, and the pop, buffered to 89 loads (272 in the
response queue), enables the clock gates of the head buffer registers. It is
17 cells deep and arrives at 970 ps against 975 ps. In the header queue, the
filled head places are counted, the free places are taken from the enqueue
count, and what is left is added to the write pointer and the bank count,
several carry chains in one cycle. The retire path decodes the retired
index, takes the frees from the class's entry count and compares the result
with the class's credit in the same cycle.

Not checked
-----------

No layout was run, so wire delays, clock trees and hold are unknown. Scan is
not inserted, and every clock gate's test enable is tied low until layout
connects it to ``scan_en``. The crossing check was not run.
