ECO of release 1.2
==================

Release 1.2 adds the poisoned-TLP rule of the specification (TLP header)
and the counter ``TLP_POISONED`` at 0x044 to the routed layout of release
1.1 (commit ``3cbf327``). The change is made on that layout, not by a new
implementation: every cell of release 1.1 keeps its place, the clock tree
and the pins stay, and only the nets whose connections change are routed
again.

Since release 1.3 the files named below stand at commit ``5f14b4d``, the
commit of release 1.2, and no longer in the checkout: ``rtl/`` holds the
patched function, and ``make release-900`` rebuilds this ECO from that
commit in the worktree ``build/release-1.2``, with the commit's own
Makefile, scripts and patch. Paths below are those of that worktree. The
build stops unless the ECO's routed DEF has the digest that release 1.2's
run record gives.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - Base layout
     - ``build/flow/final.odb``, rebuilt by the frozen flow from ``rtl/``.
       The build stops unless commit ``3cbf327`` is in the checkout, the
       base's RTL, constraints, synthesis script and flow stages equal that
       commit's, and the routed DEF has the digest recorded in the run
       record of release 1.1.
   * - Patched RTL
     - ``rtl/`` with ``eco/poisoned_tlp.patch`` applied, in
       ``build/eco/rtl``
   * - New netlist
     - the patched RTL, synthesized by the unchanged synthesis script
   * - Netlist change
     - ``eco/netlist_change.tcl``, written by ``scripts/eco_netlist.py``
       and checked by make to be what the script derives from the current
       inputs

Netlist change
--------------

Synthesis maps the whole design again, so the new netlist's gates differ
from those of release 1.1 far from the change, and a match of the two
netlists gate by gate would rebuild most of the logic. The change is
therefore made at the inputs of registers, clock gates and macros (the
compare points of an equivalence check), each of which has the same name
in both netlists.

1. Registers that release 1.1 lacks (``TLP_POISONED`` and its event flop)
   are added, and every input that reads one of them (the read data of
   the register crossing) is marked.
2. The equivalence checker compares the new netlist with the netlist of
   release 1.1, and then with each patched netlist, register by register,
   and lists the inputs that differ, up to 16 at a time. Each round marks
   them too, until the checker proves the patched netlist equal to the
   new one. ``make eco-points`` runs these rounds and writes the marked
   inputs to ``eco/netlist_points.txt``.
3. ``scripts/eco_netlist.py`` gives each marked input the new netlist's
   own cone, built from its gates and reusing nets of the layout that have
   the same structure, and writes the cells, nets and connections as
   ``eco/netlist_change.tcl``. Where a buffer chain serves the input
   alone, the chain's start is moved instead, so that its hold delay
   stays.

The old cones that lose their loads stay in place, since no cell of the
release is removed. ``make eco-plan`` derives the script again from the
marked inputs, fails if it differs from the committed one, and proves the
patched netlist equal to the new netlist. The cones are the new netlist's
own, so no input is mended by a guess of its function.

Layout steps
------------

``flow/eco.tcl`` runs on the base database:

1. Fill is removed and every placed cell of the base is locked.
2. The netlist change is applied. Each new cell is placed at the mean
   position of the placed cells on its nets, and the detailed placer moves
   only the new cells into free sites.
3. New registers take the scan twin of their cell. Synthesis gives the
   counters no clock gate (their enable includes the synchronous reset and
   the clear), so each new register is hung on the nearest leaf buffer of
   ``core_clk``, at most four on one leaf. The stage fails unless each new
   register's clock pin reaches the ``core_clk`` port through buffers
   alone, never a clock gate. Each new register joins the scan chain of
   the nearest ``core_clk`` register, right after it, behind any hold
   buffers of that link, and takes ``scan_en`` from the nearest buffer of
   the ``scan_en`` tree.
4. Every net whose connections did not change, and every cell of the base,
   is held. ``repair_design``, setup repair and hold repair then work on the
   new and touched nets alone, with both modes loaded, so that the new scan
   links get the hold cells that shift mode needs.
5. The wires of every net whose connections changed are removed, and the
   detailed router routes them again while all other wires stay.
6. The base cells are released to their original status, fill is placed
   again, and the scan chains are traced from each ``scan_in`` to its
   ``scan_out`` into ``scan_chains.txt`` for the scan shift simulation.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - Base digest
     - the base layout is release 1.1's routed DEF
   * - Netlist change
     - the committed script is what the derivation gives, and the patched
       netlist equals the new netlist (strict, register by register, scan
       held off)
   * - ECO netlist
     - the same proof on the netlist written from the ECO's layout
   * - ``frozen`` (sign-off)
     - pins, pin order, outline, placement and clock tree of the base are
       kept, apart from the added cells listed in the configuration
   * - ``equiv`` and ``rtl`` (sign-off)
     - the final netlist against the new netlist and against the patched
       RTL
   * - Scan shift simulation
     - every chain, at its new length, shifts a pattern through
   * - Timing, drop, DRC, LVS and the rest
     - the same limits as release 1.1
