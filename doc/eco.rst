ECOs
====

Metal-only ECO of the grade (release 1.4)
-----------------------------------------

Release 1.4 adds ``CTRL.DROP_TD`` (specification, TLP header) to the
1.0 GHz grade as a metal-only ECO on release 1.3's routed layout of the
grade (commit ``7a34357``). The patch is made of spare cells already
placed: no cell is added, removed, moved or resized, fill included, and
only the nets whose connections change are routed again, on M1 to M7. The
900 MHz block stays release 1.2.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - Base layout
     - ``build/flow/final.odb`` and ``final.def``, rebuilt by the frozen
       flow from ``rtl/``, ``design_1ghz.json`` and the grade's constraints
       at 0.999 ns. The build stops unless the routed DEF has release 1.3's
       SHA-256 digest (``ECO_BASE_DIGEST`` in ``flow/eco.mk``).
   * - Patched RTL and testbench
     - ``rtl/`` and ``tb/crx_ingress_tb.sv`` with ``eco/*.patch`` applied,
       in ``build/eco/rtl`` and ``build/eco/tb``
   * - Reference netlist
     - the patched RTL synthesized by the unchanged synthesis script with
       ``constraints/crx_ingress_1ghz_eco.func.sdc`` (1.000 ns)
   * - Patch
     - ``eco/drop_td_netlist.txt``: the new cells by spare type and the
       nets of the base netlist that they join

Patch at named nets
~~~~~~~~~~~~~~~~~~~

The RTL difference is one register, one bit of the ``CTRL`` read value and
one term of the header match. Each is written at nets of the base netlist
that carry the RTL signal it needs, found by tracing the cones of
``cfg_enable``'s register, of the header match and of the read data. The
proof that the ECO's netlist equals the reference netlist (``make
eco-check``) is what holds each choice; no net was chosen by simulation.

.. list-table::
   :header-rows: 1

   * - RTL
     - Base net
     - Spare cells
   * - ``cfg_drop_td`` loaded by the ``CTRL`` write strobe, reset by
       ``logic_reset``
     - ``_029016_`` (strobe or reset, the load select of ``cfg_enable``),
       ``_006879_`` (``write_data[1]`` inverted), ``net3596``
       (``logic_reset``)
     - SDFH flip-flop: its scan multiplexer is the load multiplexer
       (``SE`` the select, ``SI`` the new value, ``D`` the held value);
       NOR2 for the new value, INV for the held value
   * - ``header_match`` and not (TD and ``DROP_TD`` and not EP)
     - ``_020480_`` (an AND of header-match terms, ``cfg_enable`` among
       them, whose only load is ``_053217_/C``), ``_033129_``
       (``head_data[23]``), ``_020389_`` (``head_data[22]``)
     - NOR2 (EP clear and ``DROP_TD``), INV, AOI21 into ``_053217_/C``
   * - ``CTRL`` read value bit 1
     - ``_029014_`` (address is not ``CTRL``), ``_037494_`` (read value
       bit 1 inverted)
     - OAI21 into the ``D`` of ``reg_read_data[1]``

TD and EP are read after the ``held_valid`` select, at the head of the
receiver's two-entry buffer. The match term joins after the AND5 of the
match rather than at ``cfg_enable``'s own input: at 1.000 ns the head's TD
arrives 548 ps into the cycle and that input is required by 610 ps, while
the AND5's output is required by 690 ps (release 1.3's routed timing with
sign-off's parasitics at SS). The new register is a spare flip-flop
already clocked by the tree. It is outside the scan chains, the one
register that scan does not reach, and its ``SE`` pin serves the function,
not scan.

Spare choice
~~~~~~~~~~~~

``flow/eco_slack.tcl`` reads the setup slack and arrival of every joined
net, and the required time of every moved pin, on the base layout at SS
at 1.000 ns. ``scripts/eco_spares.py`` checks the budget by type, then
puts each cell on the nearest free spare of its type, distance weighted
four times where the join's margin (required time less arrival, less a
nominal 30 ps a new cell) is under 150 ps. It writes the database edits,
the list of patch nets, the spare list with the cell that each used spare
now is, and the budget by type and cluster.

Layout steps
~~~~~~~~~~~~

1. ``flow/eco.tcl`` applies the edits to the base database, fails if any
   cell changed its master or place, removes the wires of the patch nets
   and writes ``eco_netlist.def``. The patch nets are the new nets, the
   named nets that gain or lose a pin, and the spares' tie nets.
2. ``flow/eco_route.tcl`` reads that DEF in a scratch session, turns every
   other net's wires and vias into special wiring of the same shapes, and
   routes the patch nets with global and detailed routing on the signal
   layers (M2 to M7 with pin access on M1). It fails on any routing
   violation.
3. ``scripts/eco_splice.py`` puts the patch nets' wiring from the scratch
   DEF into ``eco_netlist.def``. It fails unless every section but
   ``NETS`` equals the base DEF and every other net's entry is the base's
   own, byte for byte.
4. ``flow/eco_finish.tcl`` writes the database and netlist and times both
   modes at both corners on extracted wires, with the worst setup and hold
   path through each new cell. Nothing is sized, and the clock ECO stage
   does not run.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - Base digest
     - the base layout is release 1.3's routed DEF of the grade
   * - ``make eco-check``
     - the ECO's netlist equals the reference netlist, strict, register
       by register, with scan held off and the used spare flip-flop named
       as ``cfg_drop_td`` in the checked copy
   * - Splice
     - only the patch nets differ from the base DEF
   * - ``frozen`` (sign-off)
     - base layers, ports, pins, pin order, outline and clock tree of the
       base, and its M8, M9, V7, V8 and V9 shapes
   * - ``equiv`` and ``rtl`` (sign-off)
     - the final netlist against the reference netlist and the patched RTL
   * - ``bench``, ``faults``, ``coverage``, ``mutants`` (sign-off)
     - the patched testbench at exactly 1.000 ns, the planted faults in
       the new logic
   * - Timing, drop, DRC, LVS and the rest
     - the limits of release 1.3, with the grade at 1.000 ns

ECO of release 1.2
------------------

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
~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~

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
