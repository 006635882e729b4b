Integration notes
=================

The ingress is one hard block, ``crx_ingress``, placed in the link column
between the PCIe transaction layer (west) and the coherence engine (east).
The accelerator has two of them, one for each x16 link. This page lists what
the system around the block must provide and what the top needs to place
both instances and close timing and power around them. Ports and registers
are in the interface description.

Figures that name run signoff-6 (commit a43acf0) come from the whole
sign-off run of release 1.2, which includes the flow's clock report, or
from its routed database. The pin tables were taken by
``scripts/pin_table.py`` from release 1.1's layout (run signoff-5, commit
06a588d), and the frozen checks of runs signoff-6, signoff-8 and signoff-9
found the pins, their order and the outline of both grades equal to that
layout's. Run signoff-9 (commit d7fb55a) is the run of record of release
1.4 for both grades; the grade's figures below name it unless they name
another run. The timing models' figures were taken by ``make views`` on
the 900 MHz block's layout, release 1.2's, and on the grade's ECO layout
of release 1.4, whose routed DEF (SHA-256 ``14a42dc0...``) is the one of
run signoff-9; its insertion delays equal those of release 1.3's views,
since the ECO changed no wire of the clock tree. Figures that rest on the
register files' typical-only views or on the specification's macro powers
are estimates.

Two speed grades of the block are handed over: ``crx_ingress`` at
900 MHz (release 1.2's layout) and ``crx_ingress_1ghz`` at 1.0 GHz. Both
hold the cell ``crx_ingress`` with the same ports, outline, pins, pin order,
M9 straps and obstructions, so either takes the other's place at a top.
Their differences are listed under Speed grades below. Unless a figure
names the grade, it belongs to the 900 MHz block. Release 1.5 adds a third
level, ``crx_ingress_narrow``: the 900 MHz block laid out anew in an
outline twice as tall as it is wide, for a narrower link column. It has
the 900 MHz block's function, ports, edges and pin order, but its own
outline, pin places, straps and timing models, so it does not take the
other levels' place at a top (section Narrow derivative below).

Release 1.2 drops and counts poisoned TLPs, with the new counter
``TLP_POISONED`` at offset 0x044, as the interface description gives under
West input and Registers. The change is an ECO on the layout of release
1.1. It changes no pin, port, timing view or supply, so the outline, pins,
M9 straps and timing budgets below hold for both releases.

Release 1.4 adds ``CTRL.DROP_TD`` to the grade alone, as a metal-only ECO
on release 1.3's layout of the grade, made of its spare cells. Where the
bit is set, the transaction layer must clear TD on every TLP whose digest
it checked and removed: TD set then marks a TLP whose digest was not
checked, and the grade drops it and counts it in ``TLP_DROPPED``. A
transaction layer that leaves TD set after removing a checked digest must
not be paired with ``DROP_TD`` set, or every such TLP is dropped. A core
reset clears the bit (``CTRL`` reads 0x1 after it), so a system that
depends on it writes ``CTRL`` again before traffic resumes. The 900 MHz
block reads ``CTRL[1]`` as 0 and ignores writes to it, so software that
runs on both grades must not rely on the bit where the 900 MHz block is
placed, and reads back ``CTRL`` to tell them apart.

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``crx_ingress``
     - ``crx_ingress_1ghz``
   * - ``core_clk`` in ``func``
     - 900 MHz (1.111 ns)
     - 1.0 GHz (1.000 ns)
   * - layout
     - release 1.2's, rebuilt from commit ``5f14b4d``
     - release 1.3's (its own, from the same RTL and floorplan plan, rebuilt
       at the head), with release 1.4's metal-only ECO
   * - function
     - release 1.2's
     - release 1.2's and ``CTRL.DROP_TD``
   * - views
     - ``crx_ingress.*``
     - ``crx_ingress_1ghz.*``, holding the cell ``crx_ingress``
   * - spare cells
     - none
     - 468, of which 7 are used by release 1.4, listed in the hand-off
   * - registers outside the scan chains
     - none
     - ``DROP_TD`` (a spare flip-flop)

Everything else is common: the function and every cycle count at the pins,
``fab_clk`` at 500 MHz, scan shift at 100 MHz, the port budgets in ps, the
outline, the pins and their order, the M9 straps and the obstructions. The
grade's sign-off holds its ports, pin shapes, pin order and outline to
release 1.2's routed layout (the frozen check), and ``make lef-compare``
holds its abstract to release 1.2's (size, every pin's shapes and the
obstructions). The transaction layer and the coherence engine must run on
the grade's core clock, so that the 16-cycle retire round trip holds. A
top that changes grade swaps the views and its clock constraints, and
balances its tree to the grade's insertion delays below.

Release 1.3 signed the grade off at 0.999 ns, because the locked
testbench's ``payload`` run could not complete at exactly 1.000 ns against
the 2.000 ns fabric clock. Release 1.4's testbench copy mends that run, and
the grade's ECO layout, constraints, timing models and sign-off are at
exactly 1.000 ns. The base layout is still built at 0.999 ns, so that it
keeps release 1.3's digest.

``DROP_TD`` sits on a spare flip-flop that is in no scan chain: its ``SE``
pin is its load select. Scan therefore does not reach it. In shift it
loads whatever the write strobe and ``write_data[1]`` carry, so at capture
its value is unknown to a pattern generator, which must treat it as an
unknown source. It reaches ``reg_read_data[1]`` (only while the address
register holds ``CTRL``) and the header match (only with TD set and EP
clear at the head of the receiver's buffer). The chains are those of
release 1.3, with the same lengths.

The grade carries spare cells for a metal-only ECO. The flow's spare stage
(``flow/spares.tcl``) adds them after placement and before the clock tree:
468 cells, 1% of the 46,040 standard cells placed before it, in 39
clusters of 12 on a grid of 18.76 by 17.92 um (7 by 11 points, 41 of them
free) over the rows, clear of the macros, their halos and the flow's
fences. Each cluster holds two ``INVx1``, two ``BUFx2``, two ``NAND2x1``,
two ``NOR2x1``, one ``AOI21x1``, one ``OAI21x1``, one ``AO22x1`` (the
kit has no two-input multiplexer, so an AO22 with one of the cluster's
inverters on the select serves as one) and one ``SDFHx1``, all LVT. Every
input is tied low by two ``TIELOx1`` cells a cluster (16 inputs a cell at
most), and every output is open. The flip-flop is clocked by ``core_clk``
as a sink of the tree, with D, SI and SE tied low, and is in no scan chain.
Release 1.4 uses seven of them (one flip-flop, two inverters, two NOR2, one
AOI21, one OAI21 in clusters 10 and 21); the hand-off's spare list marks
each used spare with the patch cell it now is, and the rest as free.
The combinational spares and the tie cells are kept from repair. The cells
are named ``spare_NN_ROLE_K`` and their tie nets ``spare_NN_tieK_net``.
``views/spare_cells.txt`` in the hand-off lists each with its master, place
and cluster.

The sign-off configuration has no entry for the unused spares. In runs
signoff-8 and signoff-9 its structure, equivalence, RTL, placement, routing, DRC and LVS checks of
the grade passed with them in, and its cell count (``size``) counts the
synthesized netlist, which has no spares. The project's own checks treat
them as other cells: the scan shift simulation traces the chains, which
hold no spare, and the SLVT share counts them among the standard cells. Cell counts in
the README give the spares apart.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (the LEF abstract's size)
     - 135.648 x 203.580 um
   * - core, inside the die
     - 131.328 x 197.100 um, 2.160 um in from the west and east edges and
       3.240 um from the north and south edges
   * - orientation
     - R0 only, for both instances
   * - origin
     - on a 0.192 um grid in x and y, and in x on a 43.2 um grid where the
       top's M9 straps continue over the block
   * - routing layers of the block
     - M1 to M7 for signals, M8 and M9 for power only

Only R0 keeps the edges in the order of the data flow: the transaction
layer on the west, the engine on the east, and the ring entering on the
north and leaving on the south. A mirrored copy would also move the pins
and M9 straps off the top's tracks and grid. Every pin lies on a track of
its layer (M4 and M5 at 0.048 um, M6 and M7 at 0.064 um, counted from the
die origin), so an origin on a multiple of 0.192 um keeps them on the top's
tracks. The M9 straps repeat every 10.8 um, and 43.2 um is the least common
multiple of that pitch and 0.192 um.

Pins
----

The tables below are printed by ``scripts/pin_table.py`` from the routed
DEF, and ``make views`` writes them with a list of every pin
(``crx_ingress.pins.txt`` and ``crx_ingress.pins.csv``). Positions are pin
centres in um from the die's lower left corner. Horizontal edges carry pins
on M5 and M7, vertical edges on M4 and M6, and each pin touches the die
edge. From run signoff-5 (commit 06a588d), equal in run signoff-6 (commit
a43acf0) by its frozen check:

=====  ==============  ============  ====  ======  ===================
Edge   Ports           Dir           Pins  Layers  Span (um)
=====  ==============  ============  ====  ======  ===================
west   ``tlp_*``       input/output  532   M4 M6   y 7.356 to 196.240
east   ``ce_*``        input/output  751   M4 M6   y 11.292 to 192.336
north  ``ring_in_*``   input         272   M5 M7   x 45.132 to 81.232
south  ``scan_*``      input/output  18    M5 M7   x 4.956 to 10.768
south  ``ahb_*``       input/output  93    M5 M7   x 11.100 to 42.588
south  ``fab_rst_n``   input         1     M7      x 42.960
south  ``fab_clk``     input         1     M5      x 43.260
south  ``core_rst_n``  input         1     M7      x 43.600
south  ``core_clk``    input         1     M5      x 43.980
south  ``ring_out_*``  output        272   M5 M7   x 45.132 to 81.232
=====  ==============  ============  ====  ======  ===================

Ring pins
~~~~~~~~~

The ring's pins form one band, from ``data[0]`` in the west to ``ctrl[15]``
in the east, with ``ring_in_*`` on the north edge and ``ring_out_*`` on the
south edge at the same layer and x, bit for bit, so the ring above and
below connects with straight wires. Counting the control bits on after the
data bits (``ctrl[0]`` is bit 256), even bits are on M5 and odd bits on M7.
On each layer the bits follow in order at a step of 0.192 um, and skip the
tracks under the block's M5 and M7 supply straps. Each row below is one
such run, and ``scripts/pin_table.py`` fails where a bit's north and south
places differ. From run signoff-5 (commit 06a588d), equal in run signoff-6
(commit a43acf0) by its frozen check:

=====  =========  =========  ====  ============  ===========
Layer  First bit  Last bit   Pins  First x (um)  Last x (um)
=====  =========  =========  ====  ============  ===========
M5     data[0]    data[8]    5     45.132        45.900
M7     data[1]    data[15]   8     45.136        46.480
M5     data[10]   data[22]   7     46.908        48.060
M7     data[17]   data[19]   2     47.248        47.440
M7     data[21]   data[41]   11    48.336        50.256
M5     data[24]   data[40]   9     48.636        50.172
M5     data[42]   data[52]   6     50.796        51.756
M7     data[43]   data[45]   2     51.152        51.344
M5     data[54]   data[54]   1     52.284        52.284
M7     data[47]   data[51]   3     52.624        53.008
M5     data[56]   data[100]  23    52.956        57.180
M7     data[53]   data[131]  40    53.712        61.200
M5     data[102]  data[152]  26    57.708        62.508
M7     data[133]  data[137]  3     61.904        62.288
M7     data[139]  data[161]  12    62.992        65.104
M5     data[154]  data[170]  9     63.084        64.620
M5     data[172]  data[188]  9     65.196        66.732
M7     data[163]  data[165]  2     66.000        66.192
M7     data[167]  data[203]  19    67.088        70.544
M5     data[190]  data[196]  4     67.356        67.932
M5     data[198]  data[202]  3     68.508        68.892
M5     data[204]  data[220]  9     69.516        71.052
M7     data[205]  data[211]  4     71.376        71.952
M5     data[222]  data[236]  8     71.676        73.020
M7     data[213]  data[217]  3     72.720        73.104
M5     data[238]  data[252]  8     73.884        75.228
M7     data[219]  data[223]  3     74.320        74.704
M7     data[225]  ctrl[5]    19    75.408        78.864
M5     data[254]  ctrl[14]   9     75.708        77.244
M7     ctrl[7]    ctrl[9]    2     79.760        79.952
M7     ctrl[11]   ctrl[15]   3     80.848        81.232
=====  =========  =========  ====  ============  ===========

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``core_clk``
     - 900 MHz (1.111 ns), running during and after ``core_rst_n``
   * - ``fab_clk``
     - 500 MHz (2.0 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous, low for at least 16 ``core_clk`` cycles
   * - ``fab_rst_n``
     - the AHB bus reset, asserted and released synchronously to ``fab_clk``
   * - ``scan_mode``, ``scan_en``
     - held low in functional mode

The coherence engine's reset must also assert ``core_rst_n`` of the
ingress, so that no hazard-table entry outlives the engine's own state.
An ingress reset alone is seen by the engine as ``ce_online`` falling, and
the engine must then drop every entry of this ingress.

Each domain can be reset alone. The sequences are given in full in the
specification. In the table, E1 is the first ``core_clk`` edge that samples
``core_rst_n`` at its new level.

.. list-table::
   :header-rows: 1

   * - Domain
     - Entering reset
     - Leaving reset
   * - core
     - ``tlp_ready``, every east valid and ``ce_online`` are reset at E3,
       the rest of the core logic at E4, and an AHB access to a core
       register then ends with ERROR
     - the core logic runs from E4, ``tlp_ready`` and ``ce_online`` can rise
       after E5, and beats are dropped without a count until the next
       ``tlp_sop``
   * - core, ``scan_mode`` high
     - the synchronizer is bypassed, and everything is reset at E1
     - everything leaves reset at E1
   * - fabric
     - the AHB slave is reset at once, with ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY, and the core domain runs on
     - no crossing starts until the acknowledge has been seen low in seven
       ``fab_clk`` cycles from the reset's own cycle, and an access
       meanwhile gets wait states and then completes
   * - ring stations
     - no reset, data passes in every state
     - no reset

Clock insertion delay and skew
------------------------------

The top's tree must balance its clock leaves to these latencies, from the
clock port to the block's registers. The flow's clock report
(``make clock-report``) gives the late arrival at the slow corner and the
early arrival at the fast corner, with the 5% derates and the SDC's
``BUFx4_ASAP7_75t_L`` on the clock port, in ps. It takes both clock pins
of each register file, the read clock and the write clock, each behind a
clock gate of its own, and lists every such pin's latency and slew. It
stops with an error if one of these pins is not reached by a clock or
cannot be timed. From run signoff-6 (commit e341a81):

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Corner
     - Min
     - Mean
     - Max
     - Skew
   * - ``core_clk``, 9,422 flip-flops
     - SS, late
     - 233.4
     - 281.5
     - 306.6
     - 73.2
   * - ``core_clk``, 9,422 flip-flops
     - FF, early
     - 120.7
     - 141.7
     - 155.3
     - 34.6
   * - ``core_clk``, 40 clock pins of the 20 register files, through their
       clock gates (estimate)
     - SS, late
     - 206.2
     - 219.3
     - 228.7
     - 22.5
   * - ``core_clk``, 40 clock pins of the 20 register files, through their
       clock gates (estimate)
     - FF, early
     - 107.8
     - 112.6
     - 121.3
     - 13.5
   * - ``fab_clk``, 79 flip-flops
     - SS, late
     - 271.0
     - 273.3
     - 275.4
     - 4.4
   * - ``fab_clk``, 79 flip-flops
     - FF, early
     - 133.7
     - 135.4
     - 136.8
     - 3.1

The port budgets count from the registers on port paths. The sign-off
run's clock check gives their mean arrival at each corner, midway between
early and late, and the largest distance of one of them from that mean, in
ps, in ``func``. From run signoff-6 (commit a43acf0):

.. list-table::
   :header-rows: 1

   * - Clock, port registers
     - Corner
     - Mean arrival
     - Largest distance from the mean
   * - ``core_clk``, 1,846
     - SS
     - 261.2
     - 22.7
   * - ``core_clk``, 1,846
     - TT
     - 196.0
     - 16.3
   * - ``core_clk``, 1,846
     - FF
     - 160.1
     - 16.8
   * - ``fab_clk``, 73
     - SS
     - 253.8
     - 2.5
   * - ``fab_clk``, 73
     - TT
     - 185.6
     - 2.1
   * - ``fab_clk``, 73
     - FF
     - 145.7
     - 2.0

The timing models carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin. At zero input slew they give,
in ps, from ``make views`` of each grade's layout (the 900 MHz block's in
the first build of release 1.3, the grade's ECO layout of run signoff-9,
whose figures equal release 1.3's), the same in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - ``crx_ingress``
     - ``crx_ingress_1ghz``
   * - ``core_clk``
     - SS
     - 179.4 to 282.6
     - 195.3 to 289.5
   * - ``core_clk``
     - FF
     - 109.5 to 175.3
     - 115.9 to 179.1
   * - ``fab_clk``
     - SS
     - 239.4 to 256.4
     - 224.2 to 239.5
   * - ``fab_clk``
     - FF
     - 138.0 to 147.2
     - 129.8 to 137.5

The grade's ``core_clk`` insertion delays are up to 16 ps longer and its
``fab_clk`` delays about 15 ps shorter than the 900 MHz block's, so a top
that changes grade balances its tree again.

Flow control
------------

The block relies on these rules of the link and the engine:

* The link's flow control grants each class no more than the block holds:
  256 headers for each class, 64 ``WriteBack`` payloads and 64
  ``SnpRespData`` payloads. A full class or payload region stops the shared
  west input, and so every class. The input already pauses a little before
  a class or region is full, while the messages in the parser drain, and
  resumes as the engine takes headers and payloads.
* The engine takes every header and payload, and retires every entry,
  within a bounded time that does not depend on any later message of this
  ingress. A ready held low until some later message arrives can deadlock
  the link, because that message may be queued behind the stalled one.
* The engine retires each entry exactly once, and only after it has taken
  the entry's header.

Ring
----

The memory ring's 256-bit data and 16-bit control bus enters on the north
edge and leaves on the south edge, two ``core_clk`` cycles later, through
two stations with no reset. The pins lie in one band in the same order on
both edges, as the ring pin table shows. The ring's timing budget at each
edge is 610 ps of the cycle outside the block.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Outside the block
   * - ``func``
     - ``tlp_*``
     - ``core_clk``, 1.111 ns
     - 390 ps
   * - ``func``
     - ``ce_*``
     - ``core_clk``
     - 555 ps
   * - ``func``
     - ``ring_in_*``, ``ring_out_*``
     - ``core_clk``
     - 610 ps
   * - ``func``
     - ``ahb_*``
     - ``fab_clk``, 2.0 ns
     - 900 ps
   * - ``func``
     - ``core_rst_n``, ``fab_rst_n``, ``scan_in``, ``scan_out``
     - their clock
     - 555 ps
   * - ``shift``
     - every port
     - the shift clock on both clock ports, 10 ns
     - 4.0 ns

Budgets count from the mean clock arrival at the block's registers, which
the mode SDCs name as a reference register for each port. Inputs are
driven by a ``BUFx4_ASAP7_75t_L`` and outputs see 5 fF. In ``func``,
``scan_en`` and ``scan_mode`` are held low by case analysis, and paths
between the two clocks and from ``core_rst_n`` are bounded to one core
period without a hold check.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ports
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``, all
       on the south edge
   * - chains
     - 8, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``
   * - chain lengths
     - 1,183 flip-flops (chains 0, 4, 6), 1,184 (chains 1, 3, 5, 7) and
       1,216 (chain 2, which took the 33 registers that release 1.2 added),
       9,501 in all, from run signoff-6 (commit e341a81)
   * - inversion
     - chains 0, 4 and 6 reach ``scan_out`` inverted, because the scan
       flip-flops have only an inverted output and these chains hold an odd
       number of them
   * - lockup latches
     - 2 (``DLLx1_ASAP7_75t_L``), both in chain 0, where it passes into the
       ``fab_clk`` domain and back
   * - shift
     - 100 MHz, with ``scan_en`` and ``scan_mode`` high and the tester's
       shift clock on both ``core_clk`` and ``fab_clk``
   * - ``scan_en``
     - drives a tree of 532 buffers inside the block, 528 inserted with the
       chains and 4 added by the slew repair after placement, to the test
       enable of every scan flip-flop and of all 527 clock gates, 40 of
       them the register files', from run signoff-6 (commit a43acf0); the
       33 registers of release 1.2 take it from the nearest buffer of the
       tree

The register files are not on the chains. Their clock gates pass every
shift edge while ``scan_en`` is high, so the macros read and write
wherever the shifting flip-flops point them, and their contents are
undefined after a scan test. A core reset afterwards empties the queues
and the payload buffer, as after power-up.

The order of every chain is in ``scan_chains.txt`` beside the views in the
hand-off folder. ``scan_mode`` high
also bypasses the core reset synchronizer, so the tester controls the core
reset directly.

Power
-----

The block's supply pins are its M9 straps, 12 for each net, which the top's
M9 straps must land on. M8 and M9 carry power only. Under the M9 pins the
block has its own M8 straps, 1.6 um wide at a pitch of 10.8 um, which the
LEF abstract covers with its M8 obstruction. From run signoff-5 (commit 06a588d),
equal in run signoff-6 (commit a43acf0) by its frozen check:

=======  ======  =====  ======  ==========  ==========  ===================  ================
Pin      Use     Layer  Straps  Width (um)  Pitch (um)  First strap, x (um)  y (um)
=======  ======  =====  ======  ==========  ==========  ===================  ================
``VDD``  power   M9     12      1.6         10.8        9.960 to 11.560      3.231 to 200.349
``VSS``  ground  M9     12      1.6         10.8        6.760 to 8.360       3.231 to 200.349
=======  ======  =====  ======  ==========  ==========  ===================  ================

The static drop is analysed at the typical corner (0.70 V) with the
sustained workload's activity, and with each net held at its M9 pin
straps over their whole length. Each register file is charged its Liberty
power at that activity plus the specification's 3.0 mW (128x64) or
2.0 mW (64x64), as the locked sign-off configuration adds them. The power
is an estimate, because it rests on the register files' typical-only
views. From the power and drop checks of run signoff-6 (commit a43acf0), as estimates:

.. list-table::
   :header-rows: 1

   * - Class
     - Power (mW)
   * - register files, Liberty at the workload's activity
     - 11.79
   * - register files, the specification's 3.0 and 2.0 mW
     - 48.00
   * - flip-flops and latches
     - 8.24
   * - clock tree and clock gates
     - 5.66
   * - combinational and hold cells
     - 5.24
   * - all
     - 78.94

The specification splits the 3% of each rail evenly: the block's own drop
is at most 1.5%, and the chip's grid, from its bumps to the block's M9
pins, has the other 1.5% (10.5 mV). The block's analysis holds its M9
straps at one potential, so the chip's share includes the drop along
those straps between the chip's own contacts on them. The top must
contact every M9 strap of each rail at least every 25 um along it, which
costs 0.9 mV at the block's current. A chip grid that keeps to 1.5% therefore
meets the 3% with any block figure up to 1.5%. From run signoff-6
(commit a43acf0), as estimates:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Worst point
     - Current
     - Left to the chip's grid
   * - VDD
     - 1.07% (7.5 mV)
     - ring station 0's ring drivers (macros 0.45%)
     - 113 mA
     - 1.93% (13.5 mV) by this run, 1.5% by the specification
   * - VSS
     - 0.87% (6.1 mV)
     - ring station 0's ring drivers (macros 0.45%)
     - 113 mA
     - 2.13% (14.9 mV) by this run, 1.5% by the specification

The grade draws more current. From the power and drop checks of run
signoff-9 (commit d7fb55a), as estimates, with the limits' macro powers
scaled to 1.0 GHz (3.4 and 2.3 mW) and the grade's workload run at
1.000 ns:

.. list-table::
   :header-rows: 1

   * - Grade
     - Power
     - Current per rail at 0.70 V
     - Block's own drop, VDD and VSS
     - Chip grid resistance for its 1.5%
   * - ``crx_ingress``
     - 78.9 mW
     - 113 mA
     - 1.07%, 0.87%
     - at most 85 mOhm
   * - ``crx_ingress_1ghz``
     - 88.8 mW
     - 127 mA
     - 1.42%, 1.24%
     - at most 74 mOhm

The last column is the resistance from the chip's bumps to the block's M9
pins that keeps the chip's share within 10.5 mV, after the 0.9 mV (900
MHz) or 1.0 mV (1.0 GHz) that the straps between contacts 25 um apart
cost. A chip grid sized for the 900 MHz block must be checked again for
the grade.

Narrow derivative
-----------------

``crx_ingress_narrow`` is ``rtl/`` (release 1.2's function, ``CTRL[1]``
reads 0) with the 900 MHz block's constraints of both modes, laid out in
its own outline. Its figures come from run signoff-10 (commit 7487596),
the run of record of release 1.5, as ``runs/signoff-10.rst`` gives them,
and its pin table from ``scripts/pin_table.py`` on that run's routed DEF.

What is the same as the 900 MHz block: the function and every cycle count
at the pins, the clocks and modes, the port names, directions and budgets,
the edge of every port and the order of the pins along each edge (the
sign-off's frozen check found 0 changes of ports and of pin order against
release 1.2's routed layout), each pin's layer, the ring's rule of the same
layer and x on the north and south edges, the grid's layers, widths and
pitches, the 43.2 um origin rule, the R0-only orientation, the M8
obstruction and the scan chains' count.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - ``crx_ingress``
     - ``crx_ingress_narrow``
   * - die (the LEF abstract's size)
     - 135.648 x 203.580 um
     - 117.504 x 234.900 um
   * - core, inside the die
     - 131.328 x 197.100 um
     - 113.184 x 228.420 um, the same margins (2.160 um west and east,
       3.240 um north and south)
   * - M9 straps a rail, their length
     - 12, 197.1 um
     - 10, 228.4 um
   * - pin places
     - release 1.1's
     - new, in release 1.2's order on each edge (table below)
   * - scan chains
     - 1,183 to 1,216 flip-flops
     - 1,188 to 1,190 flip-flops, in their own order (``scan_chains.txt``)
   * - spare cells
     - none
     - 456 in 38 clusters of 12, with 76 tie cells, all free, in the
       hand-off's spare list
   * - views
     - ``crx_ingress.*``
     - ``crx_ingress_narrow.*``, holding the cell ``crx_ingress``

The pins, from run signoff-10's routed DEF (positions are pin centres in
um from the die's lower left corner):

=====  ==============  ============  ====  ======  ===================
Edge   Ports           Dir           Pins  Layers  Span (um)
=====  ==============  ============  ====  ======  ===================
west   ``tlp_*``       input/output  532   M4 M6   y 23.052 to 211.920
east   ``ce_*``        input/output  751   M4 M6   y 26.940 to 208.016
north  ``ring_in_*``   input         272   M5 M7   x 24.464 to 74.576
south  ``scan_*``      input/output  18    M5 M7   x 4.524 to 7.952
south  ``ahb_*``       input/output  93    M5 M7   x 7.980 to 22.764
south  ``fab_rst_n``   input         1     M7      x 22.928
south  ``fab_clk``     input         1     M5      x 23.052
south  ``core_rst_n``  input         1     M7      x 23.248
south  ``core_clk``    input         1     M5      x 23.388
south  ``ring_out_*``  output        272   M5 M7   x 24.464 to 74.576
=====  ==============  ============  ====  ======  ===================

=======  ======  =====  ======  ==========  ==========  ===================  ================
Pin      Use     Layer  Straps  Width (um)  Pitch (um)  First strap, x (um)  y (um)
=======  ======  =====  ======  ==========  ==========  ===================  ================
``VDD``  power   M9     10      1.6         10.8        9.960 to 11.560      3.231 to 231.669
``VSS``  ground  M9     10      1.6         10.8        6.760 to 8.360       3.231 to 231.669
=======  ======  =====  ======  ==========  ==========  ===================  ================

The ring's bit-by-bit runs (69 of them, each layer skipping the
tracks under the block's own straps) and every other pin are in
``crx_ingress_narrow.pins.txt`` and ``crx_ingress_narrow.pins.csv`` of the
hand-off. A top that connects the ring with straight wires above and below
the block takes each bit's x from that list, not from the 900 MHz block's.

What a top must know:

* The ring enters and leaves 20.7 um further west (24.464 against 45.132
  um for the first pin) and the west and east bands sit about 16 um
  higher, so the link column's routing to the block is the 900 MHz
  block's order at new places; none of the 900 MHz block's pin positions
  holds.
* The timing models, the abstract and the insertion delays are the
  derivative's own (``crx_ingress_narrow_slow.lib`` and so on, made as for
  the other levels, each corner in a session of its own). Its
  ``core_clk`` tree reaches the taller core, so a top balances its tree to
  the derivative's figures in the hand-off, not to the 900 MHz block's.
  The sign-off measured the port-register skew of ``core_clk`` at 39.6 ps
  (SS), 34.6 ps (TT) and 31.3 ps (FF), within 5% of the period.
* Power and drop, as estimates from run signoff-10's power and drop
  checks: 79.6 mW on the sustained workload (114 mA a rail at 0.70 V); the
  block's own drop is 0.95% (6.7 mV) on VDD and 1.43% (10.0 mV) on VSS,
  both worst near ring station 0 (x 49, y 196 um). Each of the ten straps of a rail
  carries about 11.4 mA against 9.4 mA in the 900 MHz block, so the same
  contact rule (every M9 strap of each rail at least every 25 um along
  it) costs about 1.1 mV, scaled from the 900 MHz block's 0.9 mV. The
  resistance from the chip's bumps to the block's M9 pins that keeps the
  chip's share within 10.5 mV is then at most 82 mOhm.
* The spare cells are laid as in the grade (section Speed grades), on a
  grid of seven columns of 16.17 um by 12 rows of 19.04 um, and none is
  used.

Keep-outs and routing blockages
-------------------------------

* The LEF abstract obstructs M1 to M8 over the whole outline, so the top
  routes no signal across the block. Each pin is reached from outside its
  edge, on the pin's own layer.
* The M8 obstruction covers the block's own M8 straps, and M9 carries only
  the supply pins. The top's M9 over the outline consists of straps on the
  block's M9 pins and nothing else.
* The register files have no layout in the GDS, which holds them as empty
  cells (``fakeregfile_64x64``, ``fakeregfile_128x64``). Their layout must
  be merged at the top before DRC and LVS of the chip.

Hand-off views
--------------

``make views`` builds the grade's views from its routed database into
``build/views``, and ``make handoff`` gathers them into
``build/handoff/crx_ingress_1ghz`` with the database, the sign-off run's
timing and drop reports, the bus plan with its as-built check, the
testbench's latencies and the list of spare cells, listed with their
sources in ``MANIFEST.txt``. The 900 MHz block's views are made by release
1.2's own scripts in its worktree, and ``make handoff-900`` gathers them
into ``build/handoff/crx_ingress`` in the same way. The table names the
900 MHz block's files; the grade's carry ``crx_ingress_1ghz`` in place of
``crx_ingress`` (``crx_ingress_1ghz_slow.lib`` and so on), and every view
of both holds the cell ``crx_ingress``. ``make handoff-narrow`` makes the
derivative's views from its routed database into ``build/narrow/views``
and gathers them, with the same reports, its spare list and its pin list,
into ``build/handoff/crx_ingress_narrow``; its files carry
``crx_ingress_narrow``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - layout
     - ``crx_ingress.gds``
     - register files as empty cells
   * - abstract
     - ``crx_ingress.lef``
     - every corner
   * - timing model
     - ``crx_ingress_slow.lib``
     - ``func``, SS (0.63 V, 100 C)
   * - timing model
     - ``crx_ingress_fast.lib``
     - ``func``, FF (0.77 V, 0 C)
   * - timing model
     - ``crx_ingress_shift_slow.lib``
     - ``shift``, SS (0.63 V, 100 C)
   * - timing model
     - ``crx_ingress_shift_fast.lib``
     - ``shift``, FF (0.77 V, 0 C)
   * - netlist
     - ``crx_ingress.v``
     - every corner, without supply ports
   * - netlist with supplies
     - ``crx_ingress.pg.v``
     - every corner, with ``VDD`` and ``VSS`` ports
   * - parasitics
     - ``crx_ingress.spef``
     - every corner
   * - constraints
     - ``crx_ingress.func.sdc``
     - ``func``, clocks propagated
   * - constraints
     - ``crx_ingress.shift.sdc``
     - ``shift``, clocks propagated
   * - pin table
     - ``crx_ingress.pins.txt``, ``crx_ingress.pins.csv``
     -

Each timing model is written in a session of its own, with only that
corner's libraries loaded, because a model written with both corners loaded
can take the slow clock-to-output at the fast corner and hide hold misses
at the top. The register files have one typical view, which both corners
read, with the SDC's 10% derate on them. Each mode's models are written
from that mode's SDC without its ``set_driving_cell``, so that a driver on
the clock port is not counted into every arc. Every model holds the cell
``crx_ingress`` in a library of its file's name (``crx_ingress_shift_slow``
and so on), so a top reads at each corner the model of the mode that it
times.

The exceptions between the two clocks are left out of the ``func`` models,
which can make them tighter than the block's own timing. The ``shift``
models time both clock ports on the shift clock with ``scan_en`` free, so
they check ``scan_en`` against both clocks and ``core_rst_n`` for hold as
well. Neither mode's models carry a check on the inputs that no register
reads (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]`` and
``ahb_hwdata[31:24]``) or on those that the mode holds by case analysis
(``scan_en`` and ``scan_mode`` in ``func``, ``scan_mode`` in ``shift``).

The kit's extraction rules hold one model, so one SPEF serves the slow and
the fast corner, as in sign-off.

``make views`` checks each view against the routed DEF: the abstract as a
fresh session reads it (size, every pin's layer and shape, supply pins, and
an obstruction over the whole outline on every routing layer under the M9
supply pins and on no other), each mode's timing models (every port, a
clock arc at each output, a setup check at every input but those listed
above, each delay faster at the fast corner), the ports of both netlists and the
SPEF, the GDS's top cell and outline, and each written SDC, which read
alone must give the same worst slacks as the committed one. The results
are in ``checks.txt`` beside the views.
