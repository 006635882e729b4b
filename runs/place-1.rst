First placement and the hazard-table size
=========================================

Synthesis and the flow through global placement ran on commit ``d5a4193``
with ``HAZARD_ENTRIES`` = 32, from a clean clone through ``make ci``, with
LVT cells at the SS corner and the functional constraints. The whole CI run
took 10 minutes on 8 cores.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Synthesis
     - Placement
   * - standard cells
     - 41,926
     - 46,471 and 6,064 taps
   * - flip-flops (scan flip-flops after the swap)
     - 9,435
     - 9,435
   * - clock gates
     - 487
     - 487
   * - SLVT cells
     - 0
     - 292 (0.6%)
   * - setup WNS at SS, ideal clocks
     - not timed
     - +123.5 ps
   * - setup TNS at SS
     -
     - 0
   * - core, width by height
     -
     - 131.328 x 197.100 um
   * - die, width by height
     -
     - 135.648 x 203.580 um
   * - utilization (cells, taps and macros over the core)
     -
     - 45.9% at the floorplan, 48% as placed
   * - equivalence with the RTL
     - proved
     - proved, with ``scan_en`` at 0

Placement added 528 buffers in the ``scan_en`` tree, 8 scan-out buffers,
2 lockup latches and about 300 repair buffers. 1,280 of the cells are tie
cells on the macros' write masks. Every placed cell is within tap distance,
the eight chains hold 1,179 or 1,180 flip-flops each, and the floorplan check
passed all 34 items.

The worst setup paths at the slow corner start at the input skid buffer's
valid flag and end in the parser's carry state (+123.5 ps), and run from the
snoop head's address and from the payload handshake into the hazard table's
credit compare (+140 ps). The fabric clock's worst path has 788 ps of slack.
No RTL path needed a fix at this stage.

Hazard-table size
-----------------

The specification allows 24 to 48 entries, chosen to come nearest 50,000
cells as placed. At 32 entries the table is 12,484 cells in unit synthesis
(24 entries: 9,544; 48 entries: 18,151), so each entry costs about 370
cells. The placement above holds 46,471 standard cells before the clock
tree and hold repair. The macro inputs still need hold buffers, estimated
at 4,000 to 8,000, which puts the routed block at about 50,000 to 54,000
cells. At 24 entries it would be about 3,000 cells smaller, but the release
rate would be bounded to 24/16 = 1.5 headers a cycle, below the locked goal
of 1.95. More entries move the count away from 50,000 without raising the
rate, which two retires a cycle bound to 2.0. ``HAZARD_ENTRIES`` therefore
stays at 32.

Not run
-------

No clock tree, hold repair, routing or extraction ran, so hold, clock skew,
wire delay after routing and IR drop are unknown.
