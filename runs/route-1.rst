First clock tree and route
==========================

The flow ran from the synthesized netlist through ``make final`` (stages
``8_cts``, ``9_route`` and ``10_finish``, then the GDS and the picture) on
an uncommitted tree based on ``dbef68a``, with ``HAZARD_ENTRIES`` = 32 and
the router on 8 threads. The stages after placement took 46 s, 105 s and
11 s. The sign-off command then ran its ``slack``, ``electrical`` and
``clocks`` checks on ``build/flow/final.def``.

Congestion over the payload column
----------------------------------

The first global route of the old placement overflowed on 35,495 tracks,
with up to 243% demand near (101.5, 101.5) um, which is the west payload
stack. Setup at the slow corner fell to -585 ps on the global routes.
3,265 nets spanned the west stack, where only M6 runs east to west, against
about 2,000 M6 tracks over the stack's height. The egress fence kept every
other cell out of the east band, so the payload read multiplexers and the
inverters that drive the east ports were placed west of the column, and
their inputs and outputs crossed both stacks::

  [WARNING GRT-9012] 23% of the die asks for more than detailed routing can
  fill, up to 243% near (101.5, 101.5) um.

Placement now adds to the egress fence every cell whose loads all lie in it
or are ports east of it (2,464 cells). The next global route had no edge
short of tracks and its setup slack at the slow corner was +36 ps.

With M6 at its full capacity the detailed router stopped at 835 violations,
340 of them shorts on M6 over the west stack. M6 now keeps a fifth of its
tracks back in global routing (M2 0.4, M3 0.25, M4 0.15, M5 0.1, M6 0.2,
M7 0.1), and the router ends with 9 violations.

Other causes and fixes
----------------------

* Each macro clock pin is 25 fF. Hung directly on leaf nets they gave a
  clock arrival of 627 ps and 10,548 hold buffers. Each macro now has its
  own buffer on the input net of the nearest ungated leaf buffer.
* Hold chains into the payload macros were placed outside the channel,
  since the payload fence keeps other cells out, and their last delay cell
  drove a wire across a stack (419 ps slew against 320). Cells whose loads
  all lie in the payload fence now join it after the hold repair of the
  clock tree stage, and the route stage repairs slew again after hold.
* Shift mode times the two clock domains together. The fabric tree was
  85 ps deep against 245 ps for the core tree, and 32 crossing registers
  missed hold by up to 128 ps. Eight buffers at the fabric root balance the
  two trees, and the route stage repairs hold with the shift mode loaded.
* Sign-off found 25 inputs that meet logic with no buffer. Every data input
  now gets a buffer at its port, which also carries part of the input
  registers' hold delay at the die edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First global route
     - Final
   * - global-route overflow (tracks)
     - 35,495
     - 0 (16 edges over the adjusted capacity, all with free tracks)
   * - router violations
     - not run
     - 9
   * - setup WNS at SS, sign-off
     - -585 ps (global routes, flow estimate)
     - +135.5 ps
   * - hold WNS at SS, TT and FF, sign-off
     -
     - +25.7, +14.5 and +8.2 ps
   * - setup WNS at FF, sign-off
     -
     - +329.8 ps
   * - core clock skew at the flip-flops (slow, extracted)
     -
     - 43.1 ps, insertion 231.5 to 274.6 ps, mean 244.0 ps
   * - standard cells without fill, taps and macros
     - 46,471 placed
     - 55,976, of which 7,880 hold cells and 899 SLVT (1.6%)
   * - design area
     - 12,455 um2 placed
     - 13,323 um2 (51%)
   * - wire length, vias
     -
     - 657,134 um, 668,418

The sign-off checks ``slack`` and ``electrical`` passed in both modes at
SS, TT and FF. In a second run ``placement``, ``macros``, ``grid`` and
``routing`` passed (0 router violations, 0 opens, 0 shorts), and
``antenna`` was not applicable.

Failing and unchecked
---------------------

The router's own report ends with 9 M4 spacing markers between stacked
queue-bank macros, which the sign-off routing check does not count::

  violation type: Metal Spacing
      srcs: inst:u_queue_req.g_bank\[0\].u_bank.u_macro inst:u_queue_req.g_bank\[1\].u_bank.u_macro
      bbox = (45.6220, 73.3600) - (53.7820, 73.3920) on Layer M4

The 64x64 macros are stacked at a pitch of 28.032 um, which leaves 0.032 um
between their M4 obstructions, and wide M4 needs 0.072 um. A pitch of
28.08 um (585 M4 tracks) clears it.

The sign-off ``clocks`` check did not finish. It was stopped after
22 minutes, so clock slew at the typical corner and port skew are
unchecked by it. Not run: DRC, LVS, power and IR drop, equivalence of the
routed netlist and the bus plan's as-built check. ASAP7's technology
LEF has no antenna rules, so the flow's antenna check counts nothing. No
decap cells were placed. The macros have typical views only, so every
figure on a path through them is an estimate.
