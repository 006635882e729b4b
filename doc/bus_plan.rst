Bus plan
========

Three wide buses cross the ingress: the payload bus from the west pins to
the payload column, the memory ring from the north edge to the south edge,
and the header channels to the east edge. Their stations, layers and
repeaters are fixed here from the outline, before placement, so that the
floorplan scripts, the router settings and the as-built check after routing
work to one plan.

Outline
-------

Positions are in um from the lower left corner of the die. The figures come
from the floorplan stage of the first placement run on the synthesized
netlist (41,946 cells, 9,435 flops).

.. list-table::
   :header-rows: 1

   * - Item
     - x
     - y
     - Width
     - Height
   * - die
     - 0
     - 0
     - 135.65
     - 203.58
   * - core
     - 2.16
     - 3.24
     - 131.33
     - 197.10
   * - request bank stack (MY)
     - 45.52
     - 45.36
     - 8.36
     - 112.10
   * - queue channel
     - 53.88
     - 45.36
     - 10.37
     - 112.10
   * - snoop bank stack (R0)
     - 64.25
     - 45.36
     - 8.36
     - 112.10
   * - response bank stack (MY)
     - 72.61
     - 45.36
     - 8.36
     - 112.10
   * - payload stack, slices 0, 2, 4, 6 (MY)
     - 100.66
     - 34.56
     - 8.36
     - 134.40
   * - payload channel
     - 109.02
     - 34.56
     - 6.92
     - 134.40
   * - payload stack, slices 1, 3, 5, 7 (R0)
     - 115.94
     - 34.56
     - 8.36
     - 134.40
   * - egress strip
     - 124.84
     - 3.24
     - 8.65
     - 197.10

The synthesized cells, each flop counted as its scan twin, take 6,822 um2
and the 20 macros 5,056 um2. At the starting utilization of 46% that asks
for 25,821 um2, so a core 1.5 times as tall as it is wide is 131.33 um wide
(rounded up to four sites) and 197.10 um tall (a whole number of rows). The
die adds 2.16 um on each side and 3.24 um at the top and bottom for the
pins, which keeps it 1.5 times as tall as it is wide.

The queue-bank stacks fill the band from 0.33 to 0.6 of the core width.
The request and snoop stacks face each other across the queue channel, and
the response stack stands back to back with the snoop stack, so its pins
face east, towards the head buffers. The payload stacks face each other
across the payload channel in the band from 0.75 to 0.93 of the width. Slice
``s`` is at level ``s/2`` of the column, so each level holds the 128 bits of
``ce_pld_data`` whose pins lie beside it.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - vertical, horizontal
     - rails and cell wiring
   * - M3
     - vertical
     - local wiring
   * - M4
     - horizontal
     - local wiring, bus runs away from the macros (which block M1 to M4)
   * - M5
     - vertical
     - ring bus (even bits), vertical runs of the payload bus, supply straps
       every 5.4 um and over each macro every 2.16 um (0.216 um wide)
   * - M6
     - horizontal
     - payload bus and header channels, also over the macros, supply straps
       every 10.8 um under the M8 straps
   * - M7
     - vertical
     - ring bus (odd bits), vertical runs of the payload bus over the
       payload column, supply straps every 10.8 um and over each macro
       two of each rail every 4.32 um
   * - M8, M9
     - horizontal, vertical
     - supply mesh only, with the block's supply pins on M9

Repeater rule
-------------

At the slow corner a wire of 100 um on M6 has about 1.2 kOhm and 18 fF, and
a wire of 150 um on M7 about 1.9 kOhm and 22 fF (the kit's layer values).
Their own delay is under 25 ps, and a flop or buffer of the X2 to X4 sizes
drives them with a slew well inside the library limit. A bus net therefore
runs up to 150 um from its driver without a repeater. Where the repair at
placement finds a slew or timing miss on such a net, it sizes the driver
first, and a repeater can stand only in rows outside the macro stacks.

Payload bus
-----------

The payload bus carries 512 bits from the beat at the west pins, through the
parser's 8-byte rotator, to the payload column, and from the macros to the
east pins. It runs west to east through the rows of the macro stacks, on M6
over the macros and on M6 or M4 elsewhere, and turns onto M5 or M7 for its
vertical runs. The router keeps every bus net to its layers (M4 to M7 here),
apart from the way into each pin.

The write register's bits stand along the channel at the level of the slice
that they feed, so the run from the rotator climbs or falls up to 130 um on
its way to the channel, mostly over the west payload stack. M5 there carries
the macro straps every 2.16 um. With the bus held to M4, M5 and M6, that run
left 440 routing violations at the channel's west edge that the router
could not clear (run ``bus-1``), so it takes M7 for the climb, between the
macro grid's M7 straps, two of each rail every 4.32 um. The ring's M7 wires lie further west,
over the queue stacks.

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
     - Planned place (x, y)
     - Held by
   * - input skid buffer
     - ``u_tlp_rx``, edge 0
     - along the west pins
     - the placer, pulled by the pins
   * - rotator output
     - ``u_parser``, edge 2
     - west of the queue-bank stacks
     - the placer
   * - payload write register
     - ``u_payload``
     - 112.48, 101.79
     - a fence on the payload channel
   * - payload read register
     - ``u_egress``
     - 129.17, 101.79
     - a fence on the egress strip

The longest run is from the rotator output to the payload write register,
about 67 um from the west edge of the queue-bank band, over the stacks. The
write register's fan-out to the eight slices runs up to 67 um on M5 in the
channel, and the read data runs at most 20 um to the egress strip. All are
inside the repeater rule, so no repeater is planned. The budget is one
repeater a bit on the run over the queue stacks (512), in the rows west of
the stacks, for use only if repair needs it. The 512 wires take about 33 um
of M6 tracks in the 112.10 um of the queue stacks' height, under a third of
the free tracks.

The parser and its rotator output are placed by timing and have no station
that the as-built check holds. Fences that held the parser's and the hazard
table's registers in their bands of the floorplan cost about 190 ps of setup
slack in a trial placement, so neither unit is fenced.

Ring bus
--------

The ring's 256 data and 16 control bits enter on the north edge and leave on
the south edge, in the same order and at the same x, over the queue-bank
stacks. Even bits use M5 and odd bits M7, each at 0.192 um, on tracks that
no supply strap covers, so that every ring wire is straight. The pin
centres span x = 45.132 to 81.232 um (the integration notes' pin table of
release 1.1's layout, which release 1.2 keeps).

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
     - Planned place (x, y)
     - Held by
   * - station 0
     - ``u_ring_station_0``
     - 63.32, 171.72 (0.85 of the core height)
     - a fence of 26.11 x 6.48 um north of the queue stacks
   * - station 1
     - ``u_ring_station_1``
     - 63.32, 33.48 (0.15 of the core height)
     - a fence of 26.11 x 6.48 um south of the queue stacks

The run from station 0 to station 1 is about 138 um, on the ring's own
layers over the queue stacks, where no row can hold a repeater. It is inside
the repeater rule, so none is planned and the repair may size the station 0
flops up. The runs from the pins to the stations are about 32 um. The
stations lie in the standard-cell bands north and south of the stacks, so
neither sits in the rows that the payload bus crosses, and the two buses
cross at right angles on different layers. The ring takes 136 tracks on each
of M5 and M7 in a band of about 30 um, under a third of either layer there.

Header channels
---------------

The three header channels, with their entries, valids and readies, the
payload channel's control and the retire inputs (239 pins) leave on the east
edge between 0.42 and 0.58 of the core height. Headers are released from the
head buffers and the hazard table into the egress slices at the release
edge, and the slices drive the pins.

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
     - Planned place (x, y)
     - Held by
   * - head buffers and hazard table
     - ``u_queue_*``, ``u_hazard``, edge 5
     - between the queue-bank stacks and the payload column
     - the placer
   * - egress slices
     - ``u_egress``
     - 129.17, 101.79
     - a fence on the egress strip

From anywhere between the queue-bank stacks and the payload column, the run
to the egress slices is at most about 150 um, across the payload column, on
M6 over the payload stacks and on M4 or M6 in the channel and the strip. No
repeater is planned on the data. The release decision loads each slice, and
the repair may buffer that load enable, with a budget of three buffers a
class. The channels take about 240 M6 tracks (15 um) across the payload
column, beside the read data of the west payload stack, which crosses the
east stack on M6 as well.

As-built check
--------------

After routing, a script holds each bus to this plan:

* At least 90% of each bus's routed length lies on its layers: M4, M5, M6
  and M7 for the payload bus, M5 and M7 for the ring, and M4, M5 and M6 for
  the header channels. The M5 and M7 shares of the payload bus and the M5
  share of the header channels are for their vertical runs.
* The centre of the registers of each station that a fence holds (both ring
  stations, the payload write register and the egress strip) lies within
  10 um of its planned place.
* Ring pins of the same bit have the same x on both edges.

Narrow derivative
=================

``crx_ingress_narrow`` lays the 900 MHz block out in a die of 117.504 x
234.900 um. Its buses keep their layers and as-built bars, and their
stations move with the floorplan. Positions are in um from the lower left
corner of the die, from the floorplan stage of the derivative's first
placement (``flow/bus_plan_narrow.json`` holds the same stations).

.. list-table::
   :header-rows: 1

   * - Item
     - x
     - y
     - Width
     - Height
   * - die
     - 0
     - 0
     - 117.50
     - 234.90
   * - core
     - 2.16
     - 3.24
     - 113.18
     - 228.42
   * - request bank stack (MY)
     - 31.32
     - 60.48
     - 8.36
     - 112.24
   * - queue channel
     - 39.68
     - 60.48
     - 10.37
     - 112.24
   * - snoop bank stack (R0)
     - 50.05
     - 60.48
     - 8.36
     - 112.24
   * - response bank stack (MY)
     - 58.41
     - 60.48
     - 8.36
     - 112.24
   * - payload stack, slices 0, 2, 4, 6 (MY)
     - 83.75
     - 49.68
     - 8.36
     - 134.40
   * - payload channel
     - 92.11
     - 49.68
     - 6.92
     - 134.40
   * - payload stack, slices 1, 3, 5, 7 (R0)
     - 99.04
     - 49.68
     - 8.36
     - 134.40
   * - egress strip
     - 107.94
     - 3.24
     - 7.40
     - 228.42

Payload bus, narrow
-------------------

The beat's pins span y = 23.05 to 211.92 on the west edge, as tall a band
as in the 900 MHz block, centred on the middle of the core. The bus runs
west to east over about 113 um instead of 136 um, across the queue stacks
and the middle band on M6, and climbs to the channel on M7 over the west
payload stack as before. Every run is inside the repeater rule, so no
repeater is planned, and the budget of one repeater a bit on the run over
the queue stacks stands as in the 900 MHz block.

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
     - Planned place (x, y)
     - Held by
   * - payload write register
     - ``u_payload``
     - 95.58, 116.88
     - a fence on the payload channel
   * - payload read register
     - ``u_egress``
     - 111.64, 117.45
     - a fence on the egress strip

Ring bus, narrow
----------------

The ring's pins span x = 24.46 to 74.58 um on both edges, in release 1.2's
order, over the queue stacks (x = 31.32 to 66.77) and 7 to 8 um past them
on each side. Even bits use M5 and odd bits M7 as before.

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
     - Planned place (x, y)
     - Held by
   * - station 0
     - ``u_ring_station_0``
     - 49.05, 197.64 (0.85 of the core height)
     - a fence of 26.11 x 6.48 um north of the queue stacks
   * - station 1
     - ``u_ring_station_1``
     - 49.05, 37.80 (0.15 of the core height)
     - a fence of 26.11 x 6.48 um south of the queue stacks

.. list-table::
   :header-rows: 1

   * - Segment
     - Length
     - Repeaters
     - Budget at SS
   * - north pins to station 0
     - 34 to 41 um down, up to 24 um across
     - the input buffer at the pin
     - 0.45 ns, what the 0.610 ns input budget leaves of the cycle
   * - station 0 to station 1
     - 159.8 um, over the queue stacks
     - none, the INVx6 at station 0 drives it
     - 100 ps of wire, within one cycle
   * - station 1 to south pins
     - 34 to 41 um down, up to 24 um across
     - none
     - 0.45 ns, what the 0.610 ns output budget leaves of the cycle

The middle segment is 160 um, past the repeater rule's 150 um. Most of it
lies over the queue stacks; about 41 um of rows lie under it beyond the
stacks' ends, but none is planned for a repeater. At the slow corner its M5 wire has about 3.1
kOhm and 27 fF and its M7 wire about 2.0 kOhm and 24 fF, so its own delay
is under 45 ps, and the INVx6 drives it with a slew well inside the library
limit. The stations therefore stay at 0.85 and 0.15 of the height, clear of
the payload bus rows.

Header channels, narrow
-----------------------

The header channels leave on the east edge between y = 101.7 and 133.2
(0.431 to 0.569 of the core height, the 900 MHz block's distance from the
middle). The head buffers stand beside the queue stacks' lower half and the
hazard table in the rows south of the stacks, as the placer put them in
release 1.2, so the runs to the egress strip are at most about 110 um, on
M6 over the payload stacks and on M4 or M6 elsewhere. The repeater budget
is three buffers a class on the release enable, as in the 900 MHz block.

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
     - Planned place (x, y)
     - Held by
   * - head buffers and hazard table
     - ``u_queue_*``, ``u_hazard``, edge 5
     - beside and south of the queue-bank stacks
     - the placer
   * - egress slices
     - ``u_egress``
     - 111.64, 117.45
     - a fence on the egress strip

As-built check, narrow
----------------------

After routing, the derivative is held to the same bars:

* At least 90% of each bus's routed length lies on its layers: M4, M5, M6
  and M7 for the payload bus, M5 and M7 for the ring, and M4, M5 and M6 for
  the header channels.
* The centre of the registers of each fenced station lies within 10 um of
  its planned place.
* Ring pins of the same bit have the same x on both edges.
