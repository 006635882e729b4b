Bus layers as built
===================

The first whole sign-off run (``signoff-1``) failed the bus plan's as-built
check. The routed length on the planned layers was 62.4% for the payload
bus, 73.6% for the ring and 60.1% for the header channels, against 90%. The
router had no layer preference for the buses. A breakdown of the routed
layout of commit ``39c06ab`` by run and by net length showed where the rest
lay:

* Long nets (over 60 um) put 30% to 50% of their length on M3 and M7. The
  run from the rotator to the payload write register alone had 10,057 um on
  M7 and 5,244 um on M3.
* Short nets, mostly the hold chains into the register files' write inputs
  and the port buffers, ran on M2 and M3.
* The ring's runs between the stations had 6,148 um on M3.

The nets of each bus, found by the check's own rules from the DEF after the
clock tree (``scripts/bus_nets.py``), are now held to the range of their
planned layers by the router, apart from the way into each pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Layer ranges
     - Payload
     - Ring
     - Header channels
     - Router violations
   * - ``signoff-1``
     - none
     - 62.4%
     - 73.6%
     - 60.1%
     - 0
   * - ``bus-1``
     - M4 to M6, M5 to M7, M4 to M6
     - 99.5%
     - 90.5%
     - 99.6%
     - 440, route stopped
   * - ``bus-2``
     - as ``bus-1``, M4 to M7 for the run into the write register
     - 85.5%
     - 90.6%
     - 99.5%
     - 0
   * - ``flow-3``
     - plan with M7 for the payload bus, ring runs driven from station 0
     - 99.7%
     - 93.5%
     - 99.5%
     - 0

In ``bus-1`` the router stopped after four rounds with 440 violations
(DRT-9910), 252 of them on the run from the rotator to the payload write
register, at the west edge of the payload channel on M5 and M6. That run
climbs or falls up to 130 um to reach the write register's bits, which
stand along the channel at the level of their slices, and M5 over the west
payload stack carries the macro straps every 2.16 um. The plan had put that
climb on M5 inside the channel, which has no room for it. Given M7 for that
run (``bus-2``), the route closed, with 15,385 um of the payload bus on M7.
The plan in the bus plan document now gives the payload bus M7 for its
vertical runs over the payload column.

The ring's share stayed near 90% because repair had put slew buffers on
the 138 um runs between the stations, in the rows beside the queue stacks,
and the runs bent on M6 to reach them (up to 37 um of M6 on one net). Each
run is now driven from station 0 by an X6 inverter, which the run and the
inverter keep from repair, and station 1 takes station 0's arrangement. The
ring's share rose to 93.5%, with 3,670 um left on M6 at the pins and
stations.

All ranges are set in the routing stage through the layout tool's hook in
``tools/``. The check's measure is unchanged. Runs ``bus-1`` and ``bus-2``
started from the clock tree of ``hold-1b`` (see the hold-cell record), and
``flow-3`` is the flow's own run on commit ``6e50b9e``.
