Microarchitecture
=================

The units and the signals between them. Names are those of the RTL. All
unit signals are on ``core_clk`` unless marked fabric. ``port_reset`` and
``logic_reset`` are the two active-high synchronous resets from
``crx_reset_sync``; only the port-facing flip-flops take ``port_reset``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Job
   * - ``crx_ingress``
     - top
     - connects the units; no logic of its own
   * - ``crx_tlp_rx``
     - ``u_tlp_rx``
     - input skid buffer, TLP header match and EP check, drop and malformed
       checks
   * - ``crx_parser``
     - ``u_parser``
     - message start chain, two-beat window, header extraction, payload rotator
   * - ``crx_classifier``
     - ``u_classifier``
     - normalization and steering by class
   * - ``crx_header_queue``
     - ``u_queue_req``, ``u_queue_snp``, ``u_queue_rsp``
     - four banks and a head buffer per class
   * - ``crx_payload_buffer``
     - ``u_payload``
     - eight macros, two regions, write and read pointers
   * - ``crx_hazard_table``
     - ``u_hazard``
     - check, release, allocation, retire and free
   * - ``crx_egress``
     - ``u_egress``
     - east register slices, payload buffer, retire input registers
   * - ``crx_ring_station``
     - ``u_ring_station_0``, ``u_ring_station_1``
     - 272-bit ring registers
   * - ``crx_ahb_regs``
     - ``u_ahb_regs``
     - AHB-Lite slave, ``ID``, fabric half of the crossing (fabric)
   * - ``crx_reg_bridge``
     - ``u_reg_bridge``
     - core half of the crossing, configuration registers, read mux
   * - ``crx_counters``
     - ``u_counters``
     - ten event counters
   * - ``crx_sram_64x64``
     - 12, in the header queues
     - wraps ``fakeregfile_64x64`` and the gates of its two clocks
   * - ``crx_sram_128x64``
     - 8, in the payload buffer
     - wraps ``fakeregfile_128x64`` and the gates of its two clocks
   * - ``crx_clock_gate``
     - 40, two in each register-file wrapper
     - ICG cell, enable and test enable
   * - ``crx_sync``
     - several
     - two-stage synchronizer
   * - ``crx_reset_sync``
     - ``u_core_reset``
     - core reset synchronizer and the port and logic resets

Unit signals
------------

TLP ingress to parser
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rx_valid``, ``rx_ready``
     - 1, 1
     - beat handshake; ``rx_ready`` is the parser's
   * - ``rx_data``
     - 512
     - beat as received
   * - ``rx_qw_valid``
     - 8
     - qword lanes that hold message bytes: lanes 2 to 7 at most on a first
       beat, a prefix of lanes on other beats, none on an aborting beat
   * - ``rx_first``
     - 1
     - first beat of an accepted TLP
   * - ``rx_last``
     - 1
     - last beat of an accepted TLP, also on a beat that aborts it

Parser to classifier
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``msg_valid``
     - 4
     - lane ``i`` holds a whole message's header; lanes are filled from 0 in
       message order
   * - ``msg_word0``, ``msg_word1``
     - 4 x 64, 4 x 64
     - W0 and W1 of lane ``i`` (W1 unused for 8-byte headers)
   * - ``downstream_ready``
     - 1
     - from the classifier, the AND of every ``queue_C_room`` and
       ``pld_write_room``; the parser moves only when it is high
   * - ``ev_msg_discarded``
     - 1
     - one message discarded this cycle

Parser to payload buffer
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pld_write``
     - 1
     - a payload is whole this cycle; its header is in ``msg_valid`` in the
       same cycle or later, never earlier
   * - ``pld_write_region``
     - 1
     - 0 for ``WriteBack``, 1 for ``SnpRespData``
   * - ``pld_write_data``
     - 512
     - payload, byte 0 in bits 7:0

Classifier to header queues (one set per class C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``enq_C_count``
     - 3
     - headers enqueued this cycle, 0 to 4
   * - ``enq_C_header``
     - 4 x 64
     - normalized headers, oldest in slot 0
   * - ``queue_C_room``
     - 1
     - the queue has at least twelve free places beyond the headers on
       ``enq_C``, because three parser cycles of messages can be in flight
   * - ``pld_write_room``
     - 1
     - from the payload buffer: each region has at least two free slots

Header queue to hazard table (one set per class C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``head_C_valid``
     - 1
     - the head buffer holds a header; driven from flip-flops
   * - ``head_C_header``
     - 64
     - the oldest header; driven from flip-flops
   * - ``head_C_pop``
     - 1
     - released this cycle

Hazard table, payload buffer and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``release_C_valid``, ``release_C_header``, ``release_C_entry``
     - 1, 64, 6
     - header released to class C's egress slice, loaded at the same edge
   * - ``egress_C_room``
     - 1
     - from egress: class C's slice holds at most one header (registered)
   * - ``pld_read``, ``pld_read_region``, ``pld_read_entry``
     - 1, 1, 6
     - read the oldest payload of the region for the given entry
   * - ``pld_room``
     - 1
     - from egress: the payload buffer can take one more read (registered)
   * - ``pld_out_valid``, ``pld_out_data``, ``pld_out_entry``
     - 1, 512, 6
     - payload read data into the egress payload buffer
   * - ``pld_done``, ``pld_done_entry``
     - 1, 6
     - a payload handshake took place at the east pins
   * - ``retire_valid``, ``retire_entry``
     - 2, 12
     - registered copies of ``ce_ret_valid`` and ``ce_ret_entry``

Configuration and events
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
   * - ``cfg_enable``
     - 1
     - bridge to TLP ingress
   * - ``cfg_vendor_id``, ``cfg_msg_code``
     - 16, 8
     - bridge to TLP ingress
   * - ``cfg_credit_req``, ``cfg_credit_snp``, ``cfg_credit_rsp``
     - 6 each
     - bridge to hazard table
   * - ``status_entries``
     - 6
     - hazard table to bridge
   * - ``ev_tlp_accepted``, ``ev_tlp_dropped``, ``ev_tlp_malformed``,
       ``ev_tlp_poisoned``
     - 1 each
     - TLP ingress to counters
   * - ``ev_msg_discarded``
     - 1
     - parser to counters
   * - ``ev_msg_req``, ``ev_msg_snp``, ``ev_msg_rsp``
     - 3 each, 0 to 4
     - classifier to counters
   * - ``ev_retire_errors``
     - 2, 0 to 2
     - hazard table to counters
   * - ``ev_hazard_wait``
     - 1
     - hazard table to counters

The TLP ingress judges a first beat at the head of its input buffer.
``header_match`` compares Fmt, Type, message code and vendor ID and
includes ``cfg_enable``, and ``header_poisoned`` is the EP bit
(``head_data[22]``). A first beat with both set starts a poisoned TLP. Its
beats are discarded like those of a dropped TLP and never offered to the
parser, and ``ev_tlp_poisoned`` rises at the next edge, as
``ev_tlp_dropped`` does for a dropped TLP.

On the 1.0 GHz grade from release 1.4 (the patched RTL in ``build/eco``),
``crx_reg_bridge`` holds ``cfg_drop_td``, loaded with ``cfg_enable`` by the
``CTRL`` write from write-data bit 1 and cleared by ``logic_reset``, and
reads it back as bit 1. ``crx_tlp_rx`` gives the match ``match_enable``
in place of ``cfg_enable``: ``cfg_enable`` and not (``cfg_drop_td`` and TD
and not EP), with TD and EP from ``head_data``. Since only the match reads
the enable, such a TLP takes the path of a mismatch: it is dropped whole
and ``ev_tlp_dropped`` rises, while a poisoned one still starts a poisoned
TLP. In the grade's layout the term joins after the match's AND5, the
register is a spare flip-flop, and the read bit is an OAI21 before
``reg_read_data[1]`` (``doc/eco.rst``).

``crx_counters`` holds one counter for each event signal in the table,
counter ``i`` at offset 0x020 + 4i, so ``TLP_POISONED`` at 0x044 is
counter 9, the tenth.

Register crossing
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``reg_request``
     - 1
     - fabric to core, four-phase request
   * - ``reg_address``
     - 5
     - register offset bits 6:2, held while the request is high, no reset
   * - ``reg_write``, ``reg_write_data``
     - 1, 24
     - direction and write data, held while the request is high, no reset;
       no core register uses bits 31:24
   * - ``reg_ack``
     - 1
     - core to fabric, four-phase acknowledge
   * - ``reg_read_data``
     - 32
     - read data, held while the acknowledge is high
   * - ``core_in_reset``
     - 1
     - core to fabric, the core logic's reset, held until the core has seen
       the request low
   * - ``counter_values``, ``counter_clear``
     - 10 x 32, 10
     - between the bridge and the counters

Header queue banks
------------------

A header of class C bypasses the banks only while the banks hold no header
and no bank read is in flight. Up to two headers of such a cycle then go
straight into the head buffer, as far as it has room, and the rest are
written to the banks. Headers written to the banks take consecutive queue
places in arrival order, place ``p`` being word ``(p / 4) mod 64`` of bank
``p mod 4``.

At most one bank of a queue is read at an edge. The bank that holds the
oldest header not yet read is read at an edge exactly when the banks hold at
least one unread header and the head buffer holds fewer than four headers,
where a read from the edge before counts as held and a header that leaves at
the same edge still counts. The word enters the head buffer at the next
edge. Each header written to a bank is therefore read from it once, unless
a core reset empties the queue first, and no bank is read at any other edge.
The testbench checks this at the macro models, which count every read of a
word that was not written since its last read.

Each register-file wrapper gates the macro's read clock with the read
enable and its write clock with the write enable, and still drives
``ren_in`` and ``wen_in`` with the same enables. With ``scan_en`` high both
clocks run at every edge, and the macro's own enables then decide alone
what it reads and writes, as with the free-running clocks of release 1.0.
The second bench top in ``verif/`` runs the testbench that way and counts
each macro's clock edges.

Speed grades
------------

The 1.0 GHz grade uses this microarchitecture unchanged. Every pipeline
stage, bypass and cycle count above holds at both periods, and no stage was
added or moved for the grade. The plan allowed an RTL change only where a
placed timing report at the grade's period showed a class of paths more
than 50 ps short. None was: at 1.000 ns the tightest classes at placement
were the parser's first stage from ``u_tlp_rx.held_valid`` (+67.9 ps), the
queue heads into the hazard table (+69.7 ps) and the counter increments
(+71.7 ps), which leaves the hazard loop its one cycle (run record
``runs/place-1ghz.rst``, run ``flow-1g-3``). At 0.999 ns, the period at
which release 1.3's layout of the grade is built (specification, Speed
grades), the tightest
were the hazard table into the egress (+108.6 ps) and the parser's first
stage (+118.3 ps) (run ``flow-1g-4``).
