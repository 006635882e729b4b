Power grid for the static drop
==============================

The first whole sign-off run (``signoff-1``) measured a static drop of
9.81% on VDD and 8.79% on VSS against the specification's 3%, at 167 mW on
the sustained workload. The worst points were the register-file macros in
the middle of the queue stacks. The currents that the drop analysis writes
out were highest in the M8 straps (7.4 mA in one segment), in the M7
straps and in the vias from M6 to M7 beside the snoop and response stacks
(6.8 mA), all of which stood 21.6 um apart. The standard cells east of the
payload column also dropped by up to 6%.

Two changes followed, each judged by ``signoff run --only power,ir`` on a
layout rebuilt by ``make final`` from the changed grid. The last grid is the one of commit ``592eb78``.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Highest current
   * - M7, M8, M9 at 21.6 um, macro M5 at 4.32 um (``signoff-1``)
     - 9.81%
     - 8.79%
     - 7.4 mA in M8
   * - M7, M8, M9 at 10.8 um, macro M5 at 2.16 um
     - 3.85%
     - 3.28%
     - 5.2 mA from M6 to M7 beside the queue stacks
   * - the same, and M7 straps of the macro grid at 5.4 um
     - 2.82%
     - 2.01%
     -

The second step took twelve M9 straps a net as the block's supply pins.
The standard cells then dropped by less than 1% on average, and the rest of
the drop was the macros' current climbing from M6 to M7 through the few
core straps above each macro, so the macro grid got M7 straps of its own.
With the last grid the flow's own timing after routing was +120.7 ps of
setup at SS, +10.1 ps of hold at SS and +6.6 ps at FF, and the router ended
with no violation. The floorplan check passed. The whole sign-off run has
not been repeated on this grid, so the drop figures come from the
``--only`` runs alone. They rest on the specification's macro powers and
the register files' typical-only views, so they are estimates.
