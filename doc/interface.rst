Interface
=========

This is what the ingress shows at its ports and registers. Message formats,
the pipeline and the reset sequence are in the specification. A transfer on
any valid/ready port takes place at a ``core_clk`` edge at which both valid
and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``tlp_valid``
     - in
     - 1
     - core
     - west
     - a beat is offered
   * - ``tlp_ready``
     - out
     - 1
     - core
     - west
     - the ingress takes the beat at the next edge; driven by a flip-flop
   * - ``tlp_data``
     - in
     - 512
     - core
     - west
     - beat, byte 0 in bits 7:0
   * - ``tlp_sop``
     - in
     - 1
     - core
     - west
     - first beat of a TLP
   * - ``tlp_eop``
     - in
     - 1
     - core
     - west
     - last beat of a TLP
   * - ``tlp_dw_valid``
     - in
     - 16
     - core
     - west
     - dword ``i`` of the beat holds TLP data
   * - ``ce_req_valid``, ``ce_snp_valid``, ``ce_rsp_valid``
     - out
     - 1
     - core
     - east
     - a normalized header is offered on the class's channel
   * - ``ce_req_ready``, ``ce_snp_ready``, ``ce_rsp_ready``
     - in
     - 1
     - core
     - east
     - the engine takes the header at the next edge
   * - ``ce_req_header``, ``ce_snp_header``, ``ce_rsp_header``
     - out
     - 64
     - core
     - east
     - normalized header
   * - ``ce_req_entry``, ``ce_snp_entry``, ``ce_rsp_entry``
     - out
     - 6
     - core
     - east
     - hazard-table entry of the header, to be retired
   * - ``ce_pld_valid``
     - out
     - 1
     - core
     - east
     - a 64-byte payload is offered
   * - ``ce_pld_ready``
     - in
     - 1
     - core
     - east
     - the engine takes the payload at the next edge
   * - ``ce_pld_data``
     - out
     - 512
     - core
     - east
     - payload, byte 0 in bits 7:0
   * - ``ce_pld_entry``
     - out
     - 6
     - core
     - east
     - entry of the payload's header
   * - ``ce_ret_valid``
     - in
     - 2
     - core
     - east
     - retire lane ``j`` is used this cycle
   * - ``ce_ret_entry``
     - in
     - 12
     - core
     - east
     - lane ``j``'s entry index in bits ``6j+5:6j``
   * - ``ce_online``
     - out
     - 1
     - core
     - east
     - the core domain is out of reset
   * - ``ring_in_data``, ``ring_in_ctrl``
     - in
     - 256, 16
     - core
     - north
     - memory ring input, no handshake
   * - ``ring_out_data``, ``ring_out_ctrl``
     - out
     - 256, 16
     - core
     - south
     - memory ring output, two cycles after the input
   * - ``ahb_hsel`` to ``ahb_hready``
     - in
     - AHB-Lite
     - fabric
     - south
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - fabric
     - south
     - AHB-Lite slave response
   * - ``core_clk``, ``fab_clk``
     - in
     - 1
     -
     - south
     - clocks
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1
     -
     - south
     - resets, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - south
     - scan shift enable, scan mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - south
     - scan chains

Every output port is driven by a flip-flop. Every input goes to a
flip-flop before any logic, except each east ready, which drives only the
load enables and skid select of its channel's two-entry slice, and the AHB
address-phase signals, which feed the ``ahb_hreadyout`` and ``ahb_hresp``
flip-flops.

West input
----------

``tlp_ready`` may be low at any time: while the core domain is in reset,
while the parser takes a second cycle on a beat with more than four message
starts, and while a class queue or payload region is full. Beats are
accepted as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - first beat matches Fmt, Type, message code and vendor ID, EP
       (``tlp_data[22]``) clear, ingress enabled
     - messages unpacked
     - ``TLP_ACCEPTED``
   * - first beat does not match, or the ingress is disabled
     - whole TLP dropped
     - ``TLP_DROPPED``
   * - first beat matches, EP clear, TD (``tlp_data[23]``) set, ingress
       enabled, ``DROP_TD`` set (1.0 GHz grade)
     - whole TLP dropped, and none of its messages or payloads leave on the
       east channels
     - ``TLP_DROPPED``
   * - first beat matches, EP set, ingress enabled, whatever TD and
       ``DROP_TD``
     - whole TLP dropped, and none of its messages or payloads leave on the
       east channels
     - ``TLP_POISONED``
   * - first beat with EP set that does not match, or arrives while the
       ingress is disabled
     - whole TLP dropped
     - ``TLP_DROPPED``
   * - accepted TLP whose dword count differs from its Length
     - whole messages before the end are delivered, an incomplete one is
       discarded
     - ``TLP_MALFORMED``, and ``MSG_DISCARDED`` for an incomplete message
   * - accepted TLP with a beat whose dwords are not valid from lane 0, or
       not all valid on a beat other than the last
     - the TLP ends at that beat; an incomplete message is discarded and the
       rest of the TLP dropped
     - ``TLP_MALFORMED``, and ``MSG_DISCARDED`` for an incomplete message
   * - a first beat that arrives before ``tlp_eop`` of an accepted TLP
     - the accepted TLP ends there; an incomplete message is discarded
     - ``TLP_MALFORMED`` for the earlier TLP, unless it was already counted
   * - a matching first beat with EP set that arrives before ``tlp_eop`` of
       an accepted TLP
     - the accepted TLP ends there and an incomplete message is discarded,
       then the poisoned TLP is dropped whole
     - ``TLP_MALFORMED`` for the earlier TLP, unless it was already counted,
       and ``TLP_POISONED``
   * - a first beat that arrives before ``tlp_eop`` of a poisoned TLP
     - starts a new TLP, judged on its own
     - none more for the poisoned TLP
   * - matching first beat with fewer than four valid dwords
     - no messages
     - ``TLP_ACCEPTED`` and ``TLP_MALFORMED``
   * - matching first beat with EP set and fewer than four valid dwords
     - whole TLP dropped
     - ``TLP_POISONED``
   * - matching first beat with EP clear, TD set and fewer than four valid
       dwords, ``DROP_TD`` set (1.0 GHz grade)
     - whole TLP dropped
     - ``TLP_DROPPED``
   * - poisoned TLP with a beat whose dwords are not valid from lane 0, or not
       all valid on a beat other than the last, or whose dword count differs
       from its Length
     - ignored, and the TLP is dropped up to its ``tlp_eop``
     - none more
   * - a beat outside any TLP (no ``tlp_sop``), also after a core reset
     - dropped
     - none
   * - message with a reserved opcode
     - it and the rest of its TLP discarded
     - ``MSG_DISCARDED``
   * - a dword at the end of a TLP that does not fill a qword
     - ignored
     - none

A TLP with a single beat has ``tlp_sop`` and ``tlp_eop`` high together.
``TLP_ACCEPTED`` counts every TLP whose first beat matches with EP clear
while the ingress is enabled (and, on the 1.0 GHz grade while ``DROP_TD``
is set, with TD clear), so a malformed TLP counts there and in
``TLP_MALFORMED``, which counts each TLP at most once. A Length mismatch
changes only the counter: messages are delivered up to the real end of the
TLP. A poisoned TLP (a matching first beat with EP set, ingress enabled) is
never accepted. It counts once in ``TLP_POISONED`` and in no other counter,
and the dword pattern and Length checks do not apply to it. Once the beats
ahead of it have gone to the parser, a dropped or poisoned TLP is taken
at one beat a cycle, whatever the parser's ready. Counter events
reach the counters one or two cycles after their beat.

East channels
-------------

Each header channel carries the normalized header and its entry. Within a
class, headers leave in arrival order. Between classes the order is free,
except that two messages with the same line address are never outstanding
together: a message waits while an entry with its line address is valid,
and of two heads with the same line address in one cycle the one earlier in
the priority order (least recently released first) goes first.

The payload channel carries each payload of ``WriteBack`` and
``SnpRespData`` with the entry of its header, in the order of release of
those headers. A payload may arrive before or after its header.

Which free entry a header is given is not specified, and the engine must
use the index that comes with the header. The choice depends on which
queue heads are valid inside the block, which the ports do not show. At the
ports the following holds:

* Every entry index on a header channel or on the payload channel is below
  ``HAZARD_ENTRIES``.
* An index is held from the edge that makes its header valid on its
  channel until the edge that samples its retire or, for a header with a
  payload, until the later of that edge and the edge of the payload's
  handshake (edge F). A new header with the same index is valid after edge
  F+2 at the earliest, so no index is held by two headers at once.
* When the engine retires nothing and no other rule holds the heads back,
  exactly ``HAZARD_ENTRIES`` headers are released, one on each index.

The engine must meet these rules, which the block relies on:

* It retires every entry that it receives, and raises each east ready, within
  a bounded time that does not depend on any later message of this ingress.
* It retires each entry exactly once, and only after taking its header.
* It drops all entries of this ingress when ``ce_online`` falls.

Retire errors (index at or above ``HAZARD_ENTRIES``, entry not awaiting a
retire, lane 1 repeating lane 0) free nothing and count in
``RETIRE_ERRORS``, one for each erroneous lane.

Ring
----

``ring_out_data`` and ``ring_out_ctrl`` repeat ``ring_in_data`` and
``ring_in_ctrl`` two ``core_clk`` cycles later, in every state of the block,
resets included. The bits are passed unchanged and in the same order.

Registers
---------

The slave decodes ``ahb_haddr[11:0]``. Only aligned 32-bit transfers are
supported. A transfer with ``ahb_hsize`` other than word, with
``ahb_haddr[1:0]`` not zero, to an unmapped address, or to a core register
while the core domain is in reset ends with a two-cycle ERROR response and
has no effect. IDLE and BUSY transfers get a zero-wait OKAY. Bursts are
served as single transfers, and ``ahb_hprot`` is ignored. A write to a
read-only register is ignored with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x435258nn
     - [31:8] 0x435258, [7:0] ``HAZARD_ENTRIES``
   * - 0x004
     - ``CTRL``
     - core
     - RW
     - 0x1
     - [0] ``ENABLE``, [1] ``DROP_TD`` (1.0 GHz grade only; 0 on the 900 MHz
       block, where writes to it are ignored)
   * - 0x008
     - ``MATCH``
     - core
     - RW
     - 0x007F1E2C
     - [15:0] vendor ID, [23:16] message code
   * - 0x00C
     - ``CREDIT_REQ``
     - core
     - RW
     - ``HAZARD_ENTRIES``
     - [5:0] most entries the request class may hold
   * - 0x010
     - ``CREDIT_SNP``
     - core
     - RW
     - ``HAZARD_ENTRIES``
     - [5:0] the same for snoops
   * - 0x014
     - ``CREDIT_RSP``
     - core
     - RW
     - ``HAZARD_ENTRIES``
     - [5:0] the same for responses
   * - 0x018
     - ``STATUS``
     - core
     - RO
     - 0
     - [5:0] valid entries in the hazard table
   * - 0x020
     - ``TLP_ACCEPTED``
     - core
     - counter
     - 0
     - TLPs whose messages are unpacked
   * - 0x024
     - ``TLP_DROPPED``
     - core
     - counter
     - 0
     - TLPs dropped for a mismatch or while disabled, and on the 1.0 GHz
       grade matching TLPs with TD set and EP clear while ``DROP_TD`` is set
   * - 0x028
     - ``TLP_MALFORMED``
     - core
     - counter
     - 0
     - accepted TLPs with a bad dword count or pattern, or a missing end
   * - 0x02C
     - ``MSG_DISCARDED``
     - core
     - counter
     - 0
     - messages with a reserved opcode, or incomplete at a TLP's end
   * - 0x030
     - ``MSG_REQ``
     - core
     - counter
     - 0
     - request messages enqueued
   * - 0x034
     - ``MSG_SNP``
     - core
     - counter
     - 0
     - snoop messages enqueued
   * - 0x038
     - ``MSG_RSP``
     - core
     - counter
     - 0
     - response messages enqueued
   * - 0x03C
     - ``RETIRE_ERRORS``
     - core
     - counter
     - 0
     - erroneous retire lanes
   * - 0x040
     - ``HAZARD_WAITS``
     - core
     - counter
     - 0
     - cycles in which a head waited on an address match
   * - 0x044
     - ``TLP_POISONED``
     - core
     - counter
     - 0
     - matching TLPs dropped for a set EP bit

Offset 0x01C and offsets above 0x044 are unmapped. Unused bits read as zero
and ignore writes.

A credit write is clamped to the range 1 to ``HAZARD_ENTRIES``. Lowering a
credit below the entries that a class holds frees nothing: the class
releases nothing more until it holds fewer than its new limit.

Counters are 32 bits wide and wrap. A write of any value clears a counter.
When a clear and events meet in one cycle, the clear wins and the counter
reads zero.

Every transfer other than IDLE or BUSY takes at least one wait state, so
that only the ``ahb_hreadyout`` and ``ahb_hresp`` flip-flops see the
address-phase decode. ``ID`` answers after one wait state. A core register
access takes wait states until the crossing completes. At the rated clocks
these are five or six for a single access, seven or eight for one that
follows another at once, because the previous request and acknowledge must
first return to zero, and eleven to thirteen for an access in the first
cycle after a fabric reset, depending on the phase of the two clocks.
``ahb_hrdata`` is valid in the
cycle in which ``ahb_hreadyout`` is high. A credit write is clamped from
its field [5:0], so a write of 0x40 sets the limit to 1. A write to
``STATUS`` is ignored with an OKAY response.
