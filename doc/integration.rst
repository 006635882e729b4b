Integration notes
=================

The ingress is one hard block, ``crx_ingress``, placed in the link column
between the PCIe transaction layer (west) and the coherence engine (east).
The accelerator has two of them, one for each x16 link. This page lists what
the system around the block must provide. Ports and registers are in the
interface description.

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
both edges, so the ring above and below connects with straight wires. The
ring's timing budget at each edge is 610 ps of the cycle outside the block.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``tlp_*``
     - ``core_clk``
     - 390 ps
   * - ``ce_*``
     - ``core_clk``
     - 555 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``core_clk``
     - 610 ps
   * - ``ahb_*``
     - ``fab_clk``
     - 900 ps
   * - other ports
     - their clock
     - 555 ps

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven by a ``BUFx4_ASAP7_75t_L`` and outputs see 5 fF.
