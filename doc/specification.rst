QUAMASH-CRX specification
=========================

QUAMASH-CRX is the CCIX receive ingress of one x16 PCIe link. It takes
vendor-defined message TLPs from the transaction layer on its west edge,
unpacks the coherence messages packed in their payload, queues them by
class, holds back every message whose line address is already in flight,
and hands headers and payloads to the coherence engine on its east edge.
It also carries the memory ring's 256-bit data and 16-bit control bus from
its north edge to its south edge through two pipeline stations.

The block is one flat level, ``crx_ingress``, in ASAP7. The core clock runs
at 900 MHz. A speed grade, ``crx_ingress_1ghz``, is the same RTL laid out
again for a 1.0 GHz core clock (see Speed grades), and a derivative,
``crx_ingress_narrow``, is the 900 MHz block laid out in an outline twice as
tall as it is wide (see Narrow derivative). Ports and registers are listed in the interface description,
and the system-level rules in the integration notes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - everything but the AHB-Lite slave
   * - ``fab_clk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite slave and the fabric half of the register crossing

The two clocks are asynchronous. Every register in the core domain,
the SRAM macros and both ring stations are clocked by ``core_clk``.
In ``shift`` mode ``scan_mode`` is high and both clocks carry the tester's
100 MHz clock. ``scan_en`` is high while the eight chains shift and low in
the capture cycle, and both are timed in that mode.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous one. Register groups that load under a
valid are written with a load enable, from which synthesis infers an ICG
cell whose test enable is ``scan_en``.

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

Each register file has a read clock and a write clock of its own, each
taken from ``core_clk`` through an ICG cell in the RTL's clock-gate
wrapper. The read clock rises only at an edge at which the macro's read
enable is high, and the write clock only at an edge at which its write
enable is high. The enables are the ones that the macro itself samples, so
a port that is not used at an edge sees no edge. Read data is held until
the next read, so the read data of a macro that was not read is that of
its last read, as it is with a free-running clock.

.. list-table::
   :header-rows: 1

   * - Macros
     - Read clock runs at an edge where
     - Write clock runs at an edge where
   * - queue banks (12 of 64x64)
     - the queue reads that bank into the head buffer
     - a header is written into that bank
   * - payload slices (8 of 128x64)
     - a payload is read into the egress buffer
     - the write register holds a whole payload

The gates' test enable is ``scan_en``, as for the inferred gates. While
the chains shift, both clocks of every register file run at each tester
edge, and the macros read and write wherever the shifting flip-flops point
their enables and addresses. The register files are not on the chains, so
their contents are undefined after a scan test, and only a core reset
brings the queues and the payload buffer back to a known state. In the
capture cycle the clocks follow the enables as in functional mode.

Speed grades
------------

Two grades are built from one RTL. They differ only in the core clock
period that synthesis and layout meet.

.. list-table::
   :header-rows: 1

   * - Level
     - ``core_clk`` in ``func``
     - Beats taken
     - Link it is sized for
   * - ``crx_ingress``
     - 900 MHz (1.111 ns)
     - 57.6 GB/s
     - x16 at 25 GT/s (49.2 GB/s after 128b/130b encoding)
   * - ``crx_ingress_1ghz``
     - 1.0 GHz (1.000 ns; release 1.3 signed off at 0.999 ns, below)
     - 64.0 GB/s
     - x16 at 32 GT/s (63.0 GB/s after 128b/130b encoding)

The grade keeps everything else: the function and every cycle count at the
pins (ingress latency, the ring's two-cycle feedthrough, the retire round
trip of 16 core-clock cycles, which holds because the transaction layer and
the coherence engine move to the same core clock), ``fab_clk`` at 500 MHz,
scan shift at 100 MHz, the crossings, the outline, the pins and their
order, and the names of the hand-off views. The port budgets of the
interface description are the neighbours' own delays in ps, so they stay
as they are and the block's share of each cycle shrinks with the period.
The grade's views carry the level's name.

A TLP starts at byte 0 of a beat, so one TLP start is taken a beat and a
TLP's part-filled last beat costs a whole cycle. A TLP of 16 header bytes
and 256 payload bytes takes 5 beats. On the link it is 280 bytes with its
framing token and LCRC. The share of the link that each grade carries,
with every DLLP, SKP ordered set and idle left out, is:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Grade
     - x16 at 25 GT/s
     - x16 at 32 GT/s
   * - TLPs of 256 payload bytes
     - 900 MHz (5.56 ns a TLP)
     - 100% (link 5.69 ns)
     - 80.0% (link 4.44 ns)
   * - TLPs of 256 payload bytes
     - 1.0 GHz (5.00 ns a TLP)
     - 100%
     - 88.9%
   * - sustained workload (47 TLPs in 395 beats, 61.6 bytes a beat)
     - 900 MHz
     - 100%
     - 89.3%
   * - sustained workload
     - 1.0 GHz
     - 100%
     - 99.2%

The workload's figures are computed from the generated cases by the
reference model (``python3 model/crx_model.py --bandwidth``, which CI runs
with the cases' check). The workload's mix of short and long TLPs fills its
beats better than 256-byte payloads do.

Where the ingress is slower than the link, the transaction layer's
flow-control credits pace the link, and ``tlp_ready`` is never the
mechanism. A second TLP start in a beat would change the west pins and is
left to a later derivative. The goal ``beat_bandwidth_gbytes_per_s`` counts
every beat taken as 64 bytes, full or not, so it gives the bandwidth of the
beats and not of the TLPs.

Implementation of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Uncertainty, derates and port budgets are fixed in ps, so every core-clock
path of release 1.2's layout would lose 111.1 ps at 1.000 ns. The grade is
therefore synthesized again at its own period (0.999 ns, below) and laid
out by the flow of this checkout, from the same floorplan plan:

* the outline of the 900 MHz block, with the starting utilization that the
  cells need in it, at most 48%, and the parser region and the payload
  channel (at most 60%) at the densities of release 1.2;
* the same pins, pin order, macro bands and orientations, ring stations,
  bus plan, power grid, scan plan, clock tree and hold repair; a macro may
  move only where a placed timing report gives the reason;
* placed timing at SS, with scan flops, clock gates, OCV and uncertainty
  in, at least +10 ps before the clock tree; a path class more than 50 ps
  short at placement is fixed in the RTL or the floorplan, not left to
  repair;
* about 1% of the standard cells as spare cells for a later metal-only
  ECO (see the integration notes);
* sign-off keeps the ports, pin shapes, pin order and outline of release
  1.2's routed layout, so that the grade takes the block's place at a top.

An RTL change for the grade needs a placed timing report that shows the
path and its slack, keeps the function and the cycle timing at the pins,
and is described in the microarchitecture.

Release 1.3 implemented and signed off the grade at a core period of
0.999 ns, 1 ps inside the 1.000 ns of its limits, because of the testbench,
not the design. Its ``payload`` run raised ``scan_en`` for one core edge
only after a falling core-clock edge that came within 0.6 ns of a rising
fabric-clock edge. With ``core_clk`` at exactly 1.000 ns and ``fab_clk`` at
2.000 ns from its fixed start at 0.377 ns, every falling edge comes 0.623
ns after one, so that run never completed at 1.000 ns. Release 1.4's
testbench copy takes any falling core edge whose ``scan_en`` window closes
at least 0.1 ns before the next rising fabric edge, and the grade is judged
at exactly 1.000 ns. The base layout of release 1.4's ECO is still
synthesized and laid out at 0.999 ns, so that it stays release 1.3's.

Narrow derivative
-----------------

``crx_ingress_narrow`` is the 900 MHz block laid out anew in an outline
twice as tall as it is wide, for a chip whose link column is narrower. It is
built from ``rtl/`` (release 1.2's function, so ``CTRL[1]`` reads 0) and
the 900 MHz block's constraint files of both modes, and keeps its function,
clocks, modes, ports, port budgets and every target. Only the outline, the
floorplan, the pin positions, the power grid, the clock tree and the
routing are new. The RTL stays frozen, because the grade's base layout is
rebuilt from it, so a path that does not close in the new floorplan is a
floorplan fault.

Outline
~~~~~~~

The same cells and macros at the 900 MHz block's starting utilization need
the same core area (25,885 um2 there). With the 900 MHz block's margins
(2.16 um on each side, 3.24 um at the top and bottom), a core width of
whole groups of four sites and a whole number of rows, the outline nearest
to twice as tall as wide is:

.. list-table::
   :header-rows: 1

   * - Item
     - 900 MHz block
     - Narrow derivative
   * - die (um)
     - 135.648 x 203.580
     - 117.504 x 234.900
   * - die area (um2)
     - 27,615.2
     - 27,601.7
   * - height over width
     - 1.501
     - 1.999
   * - core (um)
     - 131.328 x 197.100
     - 113.184 x 228.420 (2,096 sites by 846 rows)
   * - starting utilization
     - 45.9%
     - 46.1%

The starting utilization is that of the derivative's own synthesis (6,860.7
um2 of cells with each of the 9,501 flops counted as its scan twin, and
5,056.1 um2 of macros), in a core 0.1% smaller than the 900 MHz block's.
The floorplan check holds the outline to these figures and the starting
utilization to at most 48%.

Floorplan
~~~~~~~~~

The macros keep their sizes, stacks and orientations, so they take a larger
share of the narrower core. The bands are set in um from the cell area that
each band of release 1.2's placement holds and the density it had there,
not scaled as shares of the width. The queue channel (10.37 um) and the
payload channel (6.92 um) keep the 900 MHz block's widths. The bands gain
rows north and south of the stacks, which are 31 um taller than before, and
the parser region takes what the other bands leave.

.. list-table::
   :header-rows: 1

   * - Band
     - x in the core (um)
     - Cells in release 1.2 (um2)
     - Density there
     - Density planned here
   * - TLP input registers, parser and rotator
     - 0 to 29.16
     - 1,994
     - 23%
     - 30% (fenced at most 55%)
   * - classifier, three queue-bank stacks and their channel
     - 29.16 to 64.61
     - 1,996
     - 48%
     - 38%
   * - head buffers, hazard table, release logic
     - 64.61 to 81.58
     - 1,741
     - 45%
     - 45%
   * - payload column with its channel
     - 81.58 to 105.22
     - 721
     - 30%
     - 23% (channel at most 60%)
   * - payload read registers, egress slices
     - 105.22 to 113.18
     - 745
     - 41%
     - 41%

The queue-bank stacks (three of four 64x64 macros, 112.24 um tall) are
centred in height, the request and snoop stacks facing each other across
the queue channel. The payload stacks (two of four 128x64 macros, 134.40 um
tall) are centred in height against the egress strip. All macros are R0 or
MY. In release 1.2 the placer put the hazard table in the rows south of the
queue stacks and the head buffers beside the stacks' lower half, and both
stay there, where the rows now run the whole 113 um of the core. The loop
through them is held no longer than in the 900 MHz block: the mean length
of the 200 worst paths of the hazard loop, from cell to cell along each
path at placement, must not exceed release 1.2's 211.5 um (``make
hazard-loop``).

Pins
~~~~

Every port keeps its edge, its layer and its place in the order along the
edge of release 1.2's routed layout, so that the neighbours connect to the
derivative as to the 900 MHz block. That order is not bit order everywhere,
because the ring pins of release 1.2 skip the tracks next to supply straps,
each layer on its own, and in the narrow core the straps fall elsewhere.
The pin stage therefore reads the order from a table generated from release
1.2's routed DEF (``flow/pin_order_1.2.txt``, made and checked by
``scripts/pin_order.py``), aims each group of pins at its band, and puts
each pin on the first free track of its layer at or past its aim and past
the previous pin, keeping two pins of one layer at least 0.192 um apart as
release 1.2 does. Each ring bit takes the same x on the north and south
edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Band (um along the edge)
   * - north
     - ``ring_in_*``
     - 24.46 to 74.58, centred over the queue stacks
   * - south
     - scan, AHB, resets, clocks, then ``ring_out_*``
     - 4.52 to 23.39, then 24.46 to 74.58
   * - west
     - ``tlp_*``
     - 23.05 to 211.92 (188.9 um, the 900 MHz block's 188.9 um), centred
       on the payload bus rows
   * - east
     - ``ce_pld_data`` low half, header channels and retires, high half
     - 26.94 to 208.02 (181.1 um), the three groups at the 900 MHz block's
       distances from the middle of the core

The ring's pins span 50.1 um instead of 36.4 um, because release 1.2's
order keeps 27 runs of 2 to 6 pins of one layer where the other layer met
a strap, and in the narrow core those runs and the new strap gaps add up.
The north and south edges shrink from 135.6 to 117.5 um, and the south edge
carries the 272 ring outputs and the 115 other ports in 70.1 um. The beat's
pins keep a band of the 900 MHz block's height, because the rotator's wires
grow with the height over which the beat's lanes arrive.

Ring, grid and clock
~~~~~~~~~~~~~~~~~~~~

Station 0 sits in the rows north of the queue stacks at 0.85 of the core
height and station 1 south of them at 0.15, both clear of the payload bus.
The bus plan gives each ring segment its length, layers and delay budget.
The run from station 0 to station 1 grows from 138 to 160 um and keeps no
repeater: most of it lies over the queue stacks, and its own delay at SS
is under 45 ps. Its inverter at station 0 drives
the wire within the budget at SS.

The power grid keeps its layers, widths, pitches, macro grid and M9 pins
over the new core, so each rail has 10 M9 straps of 228 um instead of 12 of
197 um, and each strap carries about a fifth more current. The drop check
judges the block's share of 1.5% per rail as for the other levels. The
clock pins stay on the south edge, and the tree reaches about 31 um further
north, so the insertion delay grows. The port registers must still arrive
within 5% of the period of their mean. Spare-cell clusters (about 1% of
the cells) are placed as in the grade, and the hand-off lists them.

The derivative is laid out by this checkout's flow scripts with its own
settings (``flow/narrow.tcl``), its bus plan (``flow/bus_plan_narrow.json``)
and the pin table. The grade's base layout is built by the same scripts,
and make checks that its routed DEF keeps release 1.3's digest.

Power and supply drop
---------------------

The static drop from the chip's bumps to a cell is the sum of the drop in
the chip's grid, from the bumps to the block's M9 pins, and the block's own
drop, from those pins to its cells and macros. The specification allows 3%
of the supply (21 mV at the typical 0.70 V) for each rail, and the two
levels share it:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of each rail
     - At 0.70 V
   * - block, M9 pins to cells and macros
     - at most 1.5%
     - 10.5 mV
   * - chip grid, bumps to the block's M9 pins
     - at least 1.5%
     - 10.5 mV

The block's share is judged on the sustained workload's power, with each
rail held at its M9 pins over their whole length, and sign-off holds it as
a goal on the drop figure (``ir_drop_pct`` at most 1.5). Each register
file is charged its Liberty power at the workload's activity plus the
specification's 3.0 mW (128x64) or 2.0 mW (64x64), as the locked sign-off
configuration adds them, which is more than the specification's figure
alone. The split is even because both levels carry the block's whole
current over comparable distances. The chip's grid brings it from its
bumps to the block's M9 straps, and the block spreads it from those straps
down to the M4 pins of its macros. The chip's share includes the drop
along the block's M9 straps between the chip's own contacts on them,
because the block's analysis holds those straps at one potential.

At the sustained workload's 79.3 mW (run ``signoff-5``) the block draws
113 mA on each rail, 9.4 mA in each of its 12 M9 straps. A 1.6 um M9
strap has 0.25 Ohm per um (0.40 Ohm a square, as the drop analysis takes
it), so a strap drawn on evenly along its 197 um and contacted every ``L``
um drops 9.4 mA / 197 um x 0.25 Ohm/um x L^2 / 8 between contacts, which
is 0.9 mV
at 25 um and 15 mV at 100 um. The chip must therefore contact every M9
strap of each rail at least every 25 um along it, and its grid above those
contacts may then drop about 9.6 mV (84 mOhm at 113 mA).

Power grid
~~~~~~~~~~

Each rail is a mesh from the M9 pins down to the M1 and M2 rails. Both
rails have the same straps and via stacks on every layer, side by side, so
that VDD and VSS see the same resistance to any cell or macro.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps of each rail
     - Width (um)
     - Pitch (um)
   * - M9, the block's pins
     - vertical, over the whole core height
     - 1.6
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 10.8
   * - M7
     - vertical, under each M9 strap, and over the macros
     - 0.544
     - 10.8, over macros 4.32
   * - M6
     - horizontal, under each M8 strap
     - 0.288
     - 10.8
   * - M5
     - vertical
     - 0.12, over macros 0.216
     - 5.4, over macros 2.16
   * - M1, M2
     - rails of the standard-cell rows
     - 0.018
     - row height

Each M6 strap lies under the M8 strap of its own rail, so a macro's
current rises from M6 to M8 through stacked vias of one M7 strap and does
not run along M7 between them. The macros' M4 pins meet M5 straps every
2.16 um, and over each macro two M7 straps of each rail lie between those
M5 straps, because the vias between M6 and M7 above a queue bank carry the
highest current of the grid. Every strap of the macro grid stays 1.1 um
inside the macro's outline, so that no strap is lost where two macros
abut, and the grid stage fails when a macro has fewer straps of one rail
than of the other on M5 or M7. The core's M6 straps cross each macro at
the macro's own phase of their pitch, so a queue bank can meet three of
one rail and two of the other; the grid stage reports the counts, and the
drop analysis judges them.

Data formats
------------

Byte ``b`` of a 512-bit beat is ``tlp_data[8b+7:8b]``, and byte 0 is the
first byte of the TLP. Dword lane ``i`` is ``tlp_data[32i+31:32i]`` and is
qualified by ``tlp_dw_valid[i]``. Qword lane ``q`` is bytes ``8q`` to
``8q+7``, read as a little-endian 64-bit word ``tlp_data[64q+63:64q]``.

TLP header
~~~~~~~~~~

A TLP starts at byte 0 of a beat with ``tlp_sop`` high and ends on the beat
with ``tlp_eop`` high. Its 16-byte header fills qword lanes 0 and 1 of the
first beat. The header fields that concern the ingress are:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the first beat
     - Accepted value
   * - Fmt
     - ``tlp_data[7:5]``
     - ``3'b011`` (four-dword header with data)
   * - Type
     - ``tlp_data[4:0]``
     - ``5'b10xxx`` (message, any routing)
   * - Length, in dwords
     - ``{tlp_data[17:16], tlp_data[31:24]}``
     - any, 0 meaning 1024
   * - EP (poisoned data)
     - ``tlp_data[22]``
     - 0, or a matching TLP is dropped and counted in ``TLP_POISONED``
   * - TD (TLP digest)
     - ``tlp_data[23]``
     - any while ``CTRL.DROP_TD`` is clear; with it set, 0, or a matching
       TLP with EP clear is dropped and counted in ``TLP_DROPPED``
   * - Message code
     - ``tlp_data[63:56]``
     - the ``MATCH`` register's code, ``8'h7F`` after reset
   * - Vendor ID
     - ``{tlp_data[87:80], tlp_data[95:88]}``
     - the ``MATCH`` register's vendor ID, ``16'h1E2C`` after reset

A TLP whose Fmt, Type, message code and vendor ID match while the ingress
is enabled, and whose EP bit is set, carries poisoned data. It is dropped
whole, and none of its messages or payloads reach the parser. The PCI
Express Base Specification does not allow poisoned data to be used as good
data (Error Forwarding, Rules for Use of Data Poisoning). The east channels
carry no poison marking and their pins stay as released, so the ingress
discards the TLP. A TLP that does not match, or that arrives while the
ingress is disabled, is counted in ``TLP_DROPPED`` whatever its EP bit.

The transaction layer west of the ingress must check and remove any TLP
digest (the ECRC of the PCI Express Base Specification, ECRC Rules) before
the TLP reaches ``tlp_data``. With ``CTRL.DROP_TD`` clear, TD is not read. A digest left on a TLP
counts as a dword beyond its Length, and the TLP then counts in
``TLP_MALFORMED`` while its messages are delivered up to its end. Where
the digest completes the last qword (an odd Length), that qword is parsed
as message data.

Like the other header fields, EP is read from ``tlp_data`` whatever
``tlp_dw_valid`` says.

The 1.0 GHz grade (release 1.4 on) has a second control bit, ``DROP_TD``
(``CTRL[1]``, reset 0), for a system that cannot trust a digest it did
not check. Where it is set, the transaction layer must clear TD on every
TLP whose digest it checked and removed, so that TD set marks a TLP whose
digest was not checked. While the bit is set, a TLP that would be accepted
(it matches, the ingress is enabled, EP is clear) but has TD set is
treated as a mismatch: it is dropped whole, counted once in
``TLP_DROPPED``, and none of its messages or payloads reach the parser. EP
set wins, so a matching TLP with both bits set counts once in
``TLP_POISONED``. Such a TLP counts in ``TLP_DROPPED`` alone, never in
``TLP_ACCEPTED`` or ``TLP_MALFORMED``, also when its first beat has fewer
than four valid dwords, and the dword pattern and Length checks do not
apply to it. The bit tests TD, not the presence of a digest: a TLP with
TD set and exactly Length dwords is dropped too. Like EP, TD is read
whatever ``tlp_dw_valid`` says. Like ``ENABLE``, the
bit is read when a TLP's first beat is judged at the head of the
receiver's two-entry buffer, so a write takes effect at the next TLP
boundary and never splits a TLP. A first beat can wait at the head for
some cycles while the parser or the east side holds it, and a write that
lands in that time applies to it. TD is taken from the same first beat as
the other header fields. The 900 MHz block (release 1.2) has no such bit:
it reads ``CTRL[1]`` as 0 and ignores writes to it.

The TLP's payload starts at byte 16 of its first beat and is a sequence of
qwords that hold coherence messages. On every beat the valid dwords must be
contiguous from lane 0, all sixteen must be valid on every beat but the
last, and all four header dwords must be valid on the first beat.

Coherence messages
~~~~~~~~~~~~~~~~~~

Each message starts on a qword boundary of the TLP payload. Its first qword
(``W0``) holds the opcode in bits 3:0, which gives the class, the header
length and whether a 64-byte payload follows. Messages may be split across
beats at any qword boundary, but never across TLPs.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Message
     - Class
     - Header bytes
     - Payload bytes
     - Total bytes
   * - 0x0
     - padding
     - none
     - 8
     - 0
     - 8
   * - 0x1
     - ``ReadShared``
     - request
     - 16
     - 0
     - 16
   * - 0x2
     - ``ReadUnique``
     - request
     - 16
     - 0
     - 16
   * - 0x3
     - ``WriteBack``
     - request
     - 16
     - 64
     - 80
   * - 0x4
     - ``SnpInvalid``
     - snoop
     - 16
     - 0
     - 16
   * - 0x5
     - ``SnpShared``
     - snoop
     - 16
     - 0
     - 16
   * - 0x6
     - ``Comp``
     - response
     - 8
     - 0
     - 8
   * - 0x7
     - ``SnpResp``
     - response
     - 8
     - 0
     - 8
   * - 0x8
     - ``SnpRespData``
     - response
     - 8
     - 64
     - 72
   * - 0x9 to 0xF
     - reserved
     - none
     - unknown
     - unknown
     - unknown

An 8-byte header (opcodes 0x6 to 0x8) holds its fields in ``W0``:

.. list-table::
   :header-rows: 1

   * - Bits of W0
     - Field
   * - 3:0
     - opcode
   * - 15:4
     - transaction ID
   * - 23:16
     - source
   * - 63:24
     - line address

A 16-byte header (opcodes 0x1 to 0x5) has two qwords, ``W0`` then ``W1``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - W0 3:0
     - opcode
   * - W0 7:4
     - attributes, not passed on
   * - W0 19:8
     - transaction ID
   * - W0 27:20
     - source
   * - W0 63:28
     - reserved, not passed on
   * - W1 45:0
     - byte address; the line address is W1 45:6
   * - W1 63:46
     - attributes, not passed on

A padding qword is skipped and counted nowhere. A reserved opcode makes the
rest of its TLP unreadable, so the message and everything after it in the
TLP are discarded and ``MSG_DISCARDED`` counts one.

A payload's byte ``b`` is the ``b``-th byte after its header, and leaves on
``ce_pld_data[8b+7:8b]``.

Normalized header
~~~~~~~~~~~~~~~~~

Every message with a class leaves on its class's header channel as one
64-bit normalized header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:24
     - line address (40 bits, 64-byte lines)
   * - 23:16
     - source
   * - 15:4
     - transaction ID
   * - 3:0
     - opcode

Pipeline
--------

Cycles are counted in ``core_clk`` edges from the edge that takes a beat at
the west pins (edge 0). With empty queues, no hazard and every ready high,
a message whose last byte is in that beat moves as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Step
   * - 0
     - TLP ingress
     - beat into the input skid buffer
   * - 1
     - TLP ingress, parser
     - TLP header match, per-lane length decode, chain of message starts
   * - 2
     - parser
     - header extraction and payload rotation
   * - 3
     - classifier, payload buffer
     - normalization and steering to the class queues; payload into the
       buffer's write registers, written to the macros at edge 4
   * - 4
     - header queue
     - enqueue into the head buffer through the empty-queue bypass
   * - 5
     - hazard table, egress
     - hazard check, release and entry allocation; east valid rises

That gives an ingress latency of 5 cycles against the limit of 10. The RTL
may add stations where placement calls for them, up to that limit. The
testbench measures the figure ``ingress_latency_cycles`` as the number of
edges from edge 0 to the edge after which the first ``ce_*_valid`` of that
beat's messages is high.

The parser passes at most four whole messages a cycle. A beat in which
more than four messages become whole (eight 8-byte messages, or six after a
TLP header and a message carried in from the previous beat) takes a second
cycle, and the input skid buffer holds the next beat meanwhile. A message
carried in from the previous beat counts in the beat where it ends, and
padding qwords do not count. A message is enqueued only when it is whole,
payload included.

The parser moves only while every class queue has room for twelve more
headers and every payload region has two free slots, because up to three
parser cycles of messages are in flight between that decision and the
enqueue. A class therefore stops the west input once its banks and head
buffer hold more than 248 headers (their 260 places less twelve), and a
region once it holds 63 payloads.
A full class or region stops the input for every class, because the input
is shared.

Header queues
-------------

Each class has a queue of four 64-word banks, with entry ``k`` of the queue
in bank ``k mod 4``, so that up to four headers of one class are written in
one cycle. One header a cycle is read. A head buffer of four headers in
flip-flops sits in front of the banks, so that one header a cycle
leaves despite the two-cycle read of a bank, and a header that finds the
queue empty goes straight into the head buffer. Order within a class is
arrival order.

Payload buffer
--------------

The payload buffer holds 128 payloads in eight macros, with qword ``s`` of
every payload in macro ``s``. Slots 0 to 63 (region 0) hold ``WriteBack``
payloads and slots 64 to 127 (region 1) hold ``SnpRespData`` payloads. Each
region is a ring in the order of its class, so a header needs no slot
number: its payload is the oldest one of its region. A slot is written when
the payload's last qword has arrived, and is never read in the cycle in
which it is written. It is free again once its payload has been read into
the egress buffer.

Hazard table
------------

The table has ``HAZARD_ENTRIES`` entries in flip-flops (32 in this
implementation; the allowed range is 24 to 48). Each entry holds a valid
bit, the class, a 40-bit line address, a retire-pending bit and a
payload-pending bit.

Release
~~~~~~~

In each cycle, the head of each class queue is released unless one of these
holds:

* its line address equals that of a valid entry;
* its line address equals that of another class's head, and that head comes
  first in this cycle's priority order;
* its class holds as many valid entries as its credit limit;
* its class's east header buffer holds two headers;
* it carries a payload and the payload channel has no room, or another head
  that carries a payload comes first in this cycle's priority order;
* no free entry is left for it after the heads that come first.

The priority order is least recently released first. After reset it is
request, snoop, response. The classes released at an edge move behind the
others and keep their own order among themselves, so a waiting head is
passed over at most twice. (An order that rotated every cycle regardless
of releases could be timed by the engine's retires so that one head was
passed over without bound.) A head comes first when it is valid and
earlier in this order, whether or not it is released itself, so that no
decision waits on another. In particular a
head with ``k`` valid heads ahead of it is released only when at least
``k+1`` entries are free. Which free entry a released head takes is not
specified. Each released head gets its entry in the release cycle, so the
next cycle's check sees it, and its header is loaded into its east buffer
at the same edge. ``HAZARD_WAITS`` counts once for each cycle in which some
head has an address match, with a valid entry or with a head that comes
first, and no other reason to wait.

A credit write reaches the release logic, and ``STATUS`` follows the table,
one cycle late.

Order between classes is free, except that two messages with the same line
address are never outstanding together.

Retire and free
~~~~~~~~~~~~~~~

An allocated entry sets retire-pending, and payload-pending when its header
carries a payload. A good retire clears retire-pending. The payload's
handshake on the east payload channel clears payload-pending one edge
after the handshake. The entry is free once both are clear, so a late
payload is never joined to the entry's next holder.

The engine retires up to two entries a cycle on ``ce_ret_valid`` and
``ce_ret_entry``. A retire is an error, frees nothing and counts once into
``RETIRE_ERRORS`` when its index is at or above ``HAZARD_ENTRIES``, when its
entry is not retire-pending, or when it is lane 1 and repeats lane 0's index
in the same cycle. A retire is judged against the table as it stood at the
edge that sampled it, so an entry allocated at that same edge is not yet
retire-pending for it, and the retire is an error. A correct engine never
retires there, because it cannot have taken the header yet. The engine must
retire each entry exactly once, after it has taken the entry's header: a
retire that the engine sends for an entry it has not received frees the
entry's holder, and the block cannot tell.

Round trip
~~~~~~~~~~

The round trip from an entry's allocation to its next allocation is 16
cycles when the engine answers at once. Of these the block takes three:
a released header is valid on the east pins from its allocation edge A and
is taken at edge A+1 when ready is high, and a retire sampled at edge R
frees its entry at edge R+1, which can be allocated again at edge R+2.
The engine's share is the remaining 13 cycles, from taking the header at
A+1 to presenting the retire for edge A+14. At 32 entries the round trip
bounds the release rate to 32/16 = 2 headers a cycle, and only two entries
can be retired a cycle, so the sustained release rate is the smaller of
``HAZARD_ENTRIES``/16 and 2. The goal ``header_rate`` is 97.5% of that,
1.95 headers a cycle at 32 entries.

Egress
------

Each header channel has a two-entry register slice whose only input from
its pin is ready, so that a header on the pins is never lost or taken twice
when ready falls. ``ce_C_valid`` stays high, with the header and entry
stable, until ``ce_C_ready`` is high at an edge. The payload channel works
alike, with a buffer deep enough for the payload reads in flight. Payloads
leave in the order in which their headers were released, and a payload can
reach the engine before or after its header, since the channels stall
independently. The retire inputs are registered before any logic.

Ring stations
-------------

Each station is a 272-bit register with no reset and no clock gate. A word
on ``ring_in_data`` and ``ring_in_ctrl`` sampled at edge ``n`` is on
``ring_out_data`` and ``ring_out_ctrl`` after edge ``n+1``, and is sampled by
the ring's next register at edge ``n+2``: exactly two cycles pin to pin, in
every state of the ingress, resets included.

Control
-------

The AHB-Lite slave runs on ``fab_clk``. The identification register is
answered in the fabric domain. Every other register lives in the core
domain and is reached through a four-phase request and acknowledge crossing,
while the slave inserts wait states. The crossing's address, write data and
direction registers have no reset and are loaded only when a new crossing
starts, so that a reset of either side mid-transfer cannot change the
operation that the other side performs. Reads of counters return the value
at the moment the core side handles the request.

Disabling (``CTRL.ENABLE`` low) takes effect at the next TLP boundary. A TLP
whose first beat arrives while the ingress is disabled is taken, dropped
whole and counted in ``TLP_DROPPED``, so the link does not back up. A TLP
already under way when the bit falls is finished normally.

Resets
------

Core domain
~~~~~~~~~~~

``core_rst_n`` passes a two-stage synchronizer, which ``scan_mode``
bypasses. ``core_clk`` must run during reset, and ``core_rst_n`` must stay
low for at least 16 ``core_clk`` cycles. Let E1 be the first ``core_clk``
edge that samples ``core_rst_n`` low. The port-facing flip-flops
(``tlp_ready``, every east valid, ``ce_online``) are reset at edge E3, and
the rest of the core logic at edge E4. After ``core_rst_n`` rises, let E1 be
the first edge that samples it high: the core logic runs from edge E4 and
the port-facing flip-flops from edge E5, so ``tlp_ready`` can first be high
after edge E5. No beat is therefore taken by logic in reset.

With ``scan_mode`` high the synchronizer is bypassed: the core logic and
the port-facing flip-flops are reset at the first edge that samples
``core_rst_n`` low and leave reset at the first edge that samples it high.

A core reset empties the queues, the payload buffer and the hazard table,
and sets every core register and counter to its reset value. ``CTRL``
then reads 0x1 on both grades, so on the 1.0 GHz grade a core reset clears
``DROP_TD``. A system that depends on the bit must hold back TLPs whose
digest was not checked, or write ``CTRL`` again, before traffic resumes
after a core reset. A fabric reset leaves ``CTRL`` as it is. While the core
domain is in reset, an AHB access to a core register ends with an ERROR
response. The fabric side sees the core leave reset at the second
``fab_clk`` edge after edge E4, and an access to a core register whose
address phase is sampled at or before that edge also ends with ERROR.
After reset, beats are dropped without a count until the next
``tlp_sop``. ``ce_online`` is low from edge E3 and high again after edge E5.
The engine must drop all entries of this ingress when ``ce_online`` falls,
because none of them will be retired into a table that has been cleared.

Fabric domain
~~~~~~~~~~~~~

``fab_rst_n`` is the AHB bus reset, asserted and released synchronously to
``fab_clk`` by the system. It resets the AHB slave directly: ``ahb_hreadyout``
is high and ``ahb_hresp`` is OKAY during reset. The core domain runs on with
its last configuration. A crossing under way when ``fab_rst_n`` falls runs to
its end on the core side with its own address and data. After the reset the
slave starts no crossing until it has seen the acknowledge low in seven
fabric cycles, counted from the reset's own cycle. That drains a
request caught in the core synchronizer and its acknowledge, which take at
most five core cycles and the fabric synchronizer, as long as ``core_clk``
is no slower than ``fab_clk``. An access to a core register in the
meantime gets wait states and then completes normally, so an access in the
first cycle after the reset ends is served.

When the core domain is reset during a crossing, the fabric side sees the
core's internal reset through a synchronizer and ends the transfer with
ERROR. It keeps reporting the core as in reset until the core side has
seen the request low, so a request that outlives a core reset is never
performed.

Scan
----

Full scan in eight chains of about equal length, stitched after the first
global placement. A chain takes the flops of one clock gate in a row, and the
gates' groups (and tiles of about 10 um for ungated flops) follow a
serpentine path through the core, so that few links join two branches of the
clock tree. The two clock domains meet in a chain only
through a lockup latch, and no chain ends on a synchronizer's first stage.
``scan_en`` has its own buffer tree.

RTL freeze
----------

The RTL was first frozen at commit ``2e8b2dd``, with ``HAZARD_ENTRIES`` =
32. Its first whole sign-off run found no fault in the function,
equivalence, crossing or timing checks. For release 1.1 it is frozen again
at commit ``95b1814``, which gates the register files' clocks, with the
outline unchanged. The run of record of release 1.1 is the new baseline,
its equivalence and RTL checks compare the layout with that RTL, and a
later change of function is made as an ECO on its routed database.
The outline is fixed with the first freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - die
     - 135.648
     - 203.580
   * - core
     - 131.328
     - 197.100

The core is 1.5 times as tall as it is wide and holds the cells, taps and
macros of the first placement at 45.9% utilization. An ECO keeps its RTL
change as a patch.

Between the first two freezes the RTL has changed as follows.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect at the ports
   * - The register files' read and write clocks are gated by their port
       enables, through the clock-gate wrapper ``crx_clock_gate``, with
       ``scan_en`` as test enable (``crx_sram_64x64``, ``crx_sram_128x64``,
       and the test enable passed down through ``crx_header_queue`` and
       ``crx_payload_buffer``)
     - The register files' Liberty charges 1.345 pJ at every edge of
       ``rclk`` and of ``wclk``, used or not, which made them 99.6 mW of the
       167.1 mW of the sustained workload in the release 1.0 sign-off run, and
       their current set the worst static drop at the queue banks.
     - none; the layout is rebuilt, because the change adds forty clock
       gates to the clock tree
   * - Assertions of five units start after a reset seen at two edges
     - See below.
     - none

The assertions of ``crx_egress``, ``crx_hazard_table``,
``crx_header_queue``, ``crx_payload_buffer`` and ``crx_tlp_rx`` now start once ``logic_reset`` has
been high at two edges in a row. From a random start the reset synchronizer
can hold ``logic_reset`` low at the first edges, or high at one edge only,
and the assertions then fired on state that no reset had set. Of 40
simulator runs of the testbench's ``formats`` run from random starts (seeds
1 to 40), 26 failed this way before the change and none after it. The two
flags in each unit drive nothing but the assertions, and synthesis removes
them. The netlist synthesized from the changed RTL is identical to the one
from the frozen RTL, and the equivalence check proves the changed RTL equal
to it, so the layout needs no ECO.

Release 1.2 changes the function under the freeze, for the reason given
in the table below. The change is made as an ECO on the routed layout of
release 1.1 (commit ``3cbf327``). In that release ``rtl/`` kept the frozen
RTL of release 1.1, and the change stood in ``eco/poisoned_tlp.patch``,
which make applied to a copy of the RTL. The RTL was frozen again as the
RTL of release 1.1 with that patch, at commit ``bb46bdd``. The outline, pins and ports are unchanged.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect at the ports
   * - A matching first beat with EP set drops its TLP, which is counted in
       ``TLP_POISONED`` at 0x044 (``crx_tlp_rx``, ``crx_counters``,
       ``crx_reg_bridge``, ``crx_pkg``, ``crx_ingress``)
     - The ingress did not read EP, so the messages of a poisoned TLP
       reached the coherence engine as good data, against the PCI Express
       Base Specification's rules for the use of data poisoning.
     - No pin or port changes. The messages of a poisoned TLP no longer
       leave on the east channels, and 0x044 reads a counter instead of
       giving an ERROR response.

For release 1.3 the patch is folded into ``rtl/``, which now holds release
1.2's function as SystemVerilog, identical file by file to the patched copy
that release 1.2 built. Both grades are synthesized from it. The 900 MHz
block keeps release 1.2's layout: make rebuilds it from commit ``5f14b4d``
in a worktree of its own (release 1.1's layout from that commit's frozen
inputs, then the ECO) and stops unless its routed DEF has the digest that
release 1.2's run record gives. The grade's RTL needed no change, since its
placed timing met the plan's target (see the microarchitecture).

