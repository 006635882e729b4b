Register-file clock gating and the grid at the worst drop
=========================================================

The sign-off run of release 1.0 (commit ``929162c``) charged 167.06 mW on
the sustained workload and dropped 2.82% on VDD and 2.01% on VSS, both at
the queue banks. Its power report showed the register files' Liberty
charging 1.345 pJ at every edge of ``rclk`` and ``wclk``, used or not, which
with both clocks tied to ``core_clk`` made 96.9 mW of the 99.6 mW that
Liberty gives the twenty macros. The locked power configuration adds the
specification's 3.0 and 2.0 mW to each, so the drop analysis charged each
128x64 macro about 8.0 mW and each 64x64 macro about 7.0 mW.

Two changes followed, each measured alone and then together.

* Each register file's read and write clock is gated by the port's own
  enable through the clock-gate wrapper ``crx_clock_gate`` (an ICG cell,
  test enable ``scan_en``). The flow takes the forty gates off the tree
  like the macros before them, sets each beside its macro's clock pin, and
  hangs it on the nearest driver two levels above the leaves.
* The grid. The current-weighted drop at each via level above snoop bank 1
  in release 1.0, rebuilt from the drop analysis's segment currents, put
  the extra VDD drop in the runs along M7 (7.25 mV against 3.25 mV at the
  M6 to M7 vias) and along M6 (10.80 against 5.53 mV at the M5 to M6 vias).
  The core's M6 pairs lay 0.384 um apart while the M8 pairs lay 3.2 um
  apart, so a macro's current ran about 4.6 um along M7 to the M8 strap of
  VDD against 1.9 um to that of VSS. The grid generator had also dropped
  the VDD M7 strap of every snoop bank that reached into the halo of the
  abutting response bank (2 VDD against 4 VSS M6 to M7 vias at snoop bank
  1), and the response bank's VDD via next to it carried the grid's
  largest current, 3.69 mA. Each M6 strap now lies under the M8 strap of
  its own rail, every macro gets two M7 straps of each rail kept 1.1 um
  inside its outline, the macro grid's M5 straps are 0.216 um wide, and
  the grid stage fails when a macro has fewer M5 or M7 straps of one rail.

Runs
----

``power-1a`` is the gated RTL on the release 1.0 grid (flow of commit
``1a4e48d``, sign-off ``--only power,ir``; that layout still had 225
router violations, which changed no power figure). ``grid-1`` and
``grid-2`` are the new grid on the release 1.0 netlist at the power of
release 1.0 (sign-off ``--only power,ir``): ``grid-1`` without and
``grid-2`` with the core's M5 straps also widened to 0.216 um. ``grid-2``
passed routing, grid and DRC, and its slack stayed within 1.2 ps of release
1.0. ``grid-1`` missed hold by 47 ps, because the tree builder set the core
clock's root buffer 53 um from the clock pin, which added 25 to 37 ps to
the whole tree; each half of its change alone built a normal tree, so
this is the tree builder's answer to one placement. With the gated
netlist, the wider core straps (run ``flow-5a``) left hold at -38 ps at
the west input registers, where the hold repair found no room in the
rows, and the 0.12 um straps (``flow-5``) met hold, so the core's straps
stay 0.12 um wide. ``signoff-5`` is the run of record, both changes
together, on the layout of ``flow-5``.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst points
   * - release 1.0
     - 167.06
     - 2.82%
     - 2.01%
     - snoop bank 1 (VDD), response bank 1 (VSS)
   * - ``power-1a``
     - 79.60
     - 1.12%
     - 1.20%
     - standard cells at the north end of the payload column; macros at
       0.91% (VDD, response and snoop bank 1) and 0.79% (VSS, slice 6)
   * - ``grid-1``
     - 167.04
     - 1.30%
     - 1.28%
     - ring driver of station 0 (VDD), response bank 3 (VSS)
   * - ``grid-2``
     - 167.35
     - 1.28%
     - 1.28%
     - snoop bank 2 (VDD), response bank 3 (VSS)
   * - ``signoff-5``
     - 79.32
     - 1.07%
     - 0.88%
     - ring station 0's X6 ring drivers on both rails; macros at 0.45%
       (request and response banks)

Power by class
--------------

From ``scripts/power_report.py`` on each run's sign-off reports, in mW.
Register files, specification is the 3.0 and 2.0 mW that the locked
configuration adds to each macro.

.. list-table::
   :header-rows: 1

   * - Class
     - release 1.0
     - ``power-1a``
     - ``signoff-5``
   * - register files, internal and switching
     - 97.01
     - 9.58
     - 9.58
   * - hold cells, internal and switching
     - 0.35
     - 0.48
     - 0.34
   * - clock gates, internal and switching
     - 1.79
     - 1.87
     - 1.88
   * - clock tree, internal and switching
     - 4.24
     - 3.94
     - 3.77
   * - sequential, internal and switching
     - 8.23
     - 8.24
     - 8.24
   * - combinational, internal and switching
     - 4.80
     - 4.84
     - 4.86
   * - leakage, all cells and macros
     - 2.65
     - 2.65
     - 2.65
   * - register files, specification
     - 48.00
     - 48.00
     - 48.00
   * - all
     - 167.06
     - 79.60
     - 79.32

The gating took the register files' Liberty power from 99.59 to 12.16 mW,
of which 2.58 mW is their leakage, and the whole block from 167.06 to
79.32 mW. The forty new gates add 0.04 mW to the clock gates' class. The
standard cells' share stayed at about 19.5 mW.

Drop per rail
-------------

From ``scripts/power_report.py``, the worst point of each rail and the
two worst macros and standard cells, as the sign-off drop analysis gives
them:

release 1.0::

   VDD: worst 2.82% (19.76 mV)
     worst macros:
        2.82%  u_queue_snp.g_bank[1].u_bank.u_macro
        2.61%  u_queue_rsp.g_bank[1].u_bank.u_macro
     worst standard cells:
        1.48%  _53702_
        1.48%  macro_clock_buffer4840
   
   VSS: worst 2.01% (14.10 mV)
     worst macros:
        2.01%  u_queue_rsp.g_bank[1].u_bank.u_macro
        2.01%  u_queue_snp.g_bank[1].u_bank.u_macro
     worst standard cells:
        1.65%  _70562_
        1.65%  macro_clock_buffer4840

``power-1a``::

   VDD: worst 1.12% (7.81 mV)
     worst macros:
        0.91%  u_queue_rsp.g_bank[1].u_bank.u_macro
        0.91%  u_queue_snp.g_bank[1].u_bank.u_macro
     worst standard cells:
        1.12%  _56723_
        1.12%  hold6303
   
   VSS: worst 1.20% (8.42 mV)
     worst macros:
        0.79%  u_payload.g_slice[6].u_slice.u_macro
        0.77%  u_payload.g_slice[7].u_slice.u_macro
     worst standard cells:
        1.20%  _56711_
        1.20%  _56728_

``signoff-5``::

   VDD: worst 1.07% (7.50 mV)
     worst macros:
        0.45%  u_queue_req.g_bank[2].u_bank.u_macro
        0.45%  u_queue_req.g_bank[0].u_bank.u_macro
     worst standard cells:
        1.07%  _56744_
        1.07%  _56727_
   
   VSS: worst 0.88% (6.13 mV)
     worst macros:
        0.45%  u_queue_rsp.g_bank[3].u_bank.u_macro
        0.44%  u_queue_rsp.g_bank[0].u_bank.u_macro
     worst standard cells:
        0.88%  _56729_
        0.88%  _56745_

In ``signoff-5`` the worst points of both rails are the X6 inverters of
ring station 0 that drive the ring runs (1.07% on VDD, 0.88% on VSS), and
the worst macros are the request and response banks at 0.45% on both
rails. Nine banks meet three M6 straps of one rail and two of the other
(the grid stage's report). On each of them the rail with two straps drops
0.39% to 0.45% and the rail with three 0.28% to 0.33%, and the three
banks with two of each drop 0.39% to 0.45% on both rails, so the uneven
count costs at most 0.12 points at a bank, well inside the goal and below
the ring drivers' drop.

Hold cells by class
-------------------

``make hold-report`` on the routed layout of each run. The gates are placed
so that the macro inputs need no more hold cells than the 558 of run
``hold-1e``.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro inputs
     - Scan shift
     - Output ports
     - Functional
     - More than one class
     - All
     - Input port buffers sized to delay cells
   * - release 1.0
     - 545
     - 505
     - 177
     - 1,434
     - 3
     - 2,664
     - 375
   * - ``gates-1``, gates on the net above the nearest leaf
     - 592
     - 420
     - 342
     - 2,407
     - 5
     - 3,766
     - 596
   * - ``power-1a``, gates on the nearest driver of that level
     - 553
     - 409
     - 317
     - 2,197
     - 4
     - 3,480
     - 607
   * - ``signoff-5``, with the new grid
     - 164
     - 381
     - 80
     - 1,602
     - 3
     - 2,230
     - 397

Almost all macro-input cells are on the payload slices' write data, whose
register sits beside the slices and meets the macros' 50 ps hold time.
A gate on the net above the nearest leaf can sit at the end of a long
clock wire from tree level 2 (66 ps from that level's buffer through slice
4's write gate at the fast corner in ``gates-1``). Taking the nearest
driver of that level shortened those wires. The totals also move with the
tree from run to run. In ``signoff-5`` the late mean arrival is 281 ps at
the flip-flops and 219 ps at the macros, 62 ps apart (41 ps in release
1.0), and the write data needed far fewer cells.

Not checked
-----------

* The power of the register files rests on their typical-only Liberty,
  whose edge charge is all that the gating saves, so every figure here is
  an estimate.
* The flow's clock report measures one clock pin of each register file,
  so its macro arrivals do not show a difference between the read and
  the write gate of one macro.
* The drop analysis holds the M9 pins at one potential. The drop along
  the M9 straps between the chip's contacts is the chip's share, and is
  derived in the specification, not run.
