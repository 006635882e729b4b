Design review
=============

The plan was reviewed against the requirements before design work began,
by reading and arithmetic with no flow run, looking for faults that could
be shown with a concrete case. A second reading of the plan added S1 and
S2, and the protocol models added P1 and P2, which changed the plan's
priority rule. C1 to C4 came from a reading of the constraints and the
verification after RTL freeze. H1 to H3 came from a reading of the hand-off
of release 1.0. The register-file clock gating and the power grid of
release 1.1 were reviewed the same way, from the requirements and the
changed specification only, which gave G1 to G4. The change of release 1.2
(poisoned TLPs) and the plan of its ECO were reviewed from the requirements,
the changed specification and the ECO plan only, which gave E1 to E5. The
plan of the 1.0 GHz grade (its limits and its order of work) was read
against the requirements and release 1.2's records, by reading and
arithmetic, which gave D1 to D3. The grade's own plan (the specification's
section on speed grades) was then reviewed from the requirements, the
specification and the interface description only, with no flow run, which
gave D4 to D8. The plan of release 1.4 (``DROP_TD`` as a metal-only ECO of
the grade) was read against the requirements, the specification, the RTL
of the receiver and register bridge and the records of releases 1.2 and
1.3, by reading and arithmetic, which gave K1 to K5. The ECO's own plan
(the specification's and interface description's rules for the bit, the
ECO section of ``doc/eco.rst`` and both patches) was then reviewed from
the requirements and that plan only, with no flow run, which gave R1 to
R5. The plan of the narrow derivative (release 1.5, the architecture's
section on the derivative for a narrow link column) was read against the
requirements, the rest of the plan, the flow scripts and the records of
releases 1.2 to 1.4, by reading and arithmetic with no flow run, which gave
N1 and N2. The derivative's own plan (the specification's and the bus
plan's sections "Narrow derivative", the level's settings and its first
two runs' reports) was then reviewed by a reader who had written none of
it, from the requirements, those sections and those reports only, which
gave V1 to V4 (table at the end). Each fault is fixed in the specification
or the plan, or its reason for no fix is given, and each row names the
testbench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With every input registered, an east ready seen one edge late loses or
       duplicates a header when ready falls. The AHB slave could not insert
       a wait state for the transfer just sampled, so a core-register read
       returned stale data and no two-cycle ERROR could be made.
     - Each east ready drives only its channel's two-entry register slice.
       The AHB address-phase decode feeds the ``ahb_hreadyout`` and
       ``ahb_hresp`` flip-flops.
     - bench runs ``backpressure`` (random ready on every east channel) and
       ``registers`` (core-register reads with wait states, ERROR cases)
   * - R2
     - high
     - A write's header waits on ``ce_req_ready`` while its payload waits on
       ``ce_pld_ready``. Entry 7 is retired and reallocated, and the old
       payload then leaves tagged 7, joined to the wrong header.
     - An entry is freed only when both its retire and its payload's
       handshake are done. The engine joins a payload to its header by
       entry index, in either order.
     - bench run ``payload`` (cases ``payload_late`` and ``payload_early``)
       with a scoreboard that joins by entry
   * - R3
     - medium
     - With 24 to 31 entries the release rate is at most entries/16, 1.5 to
       1.94 headers a cycle, below a fixed goal of 1.95.
     - The header-rate goal is 97.5% of the sustained rate that the entries
       allow. The implementation keeps 32 entries, where the goal is 1.95.
     - bench run ``workload``, figure ``header_rate``
   * - R4
     - medium
     - The hazard loop costed at the slow corner (compare, 32-way OR,
       priority, free-entry select, write-enable fan-out, setup, derate,
       uncertainty) came to about 1,141 ps against 1,111 ps, and a clock gate
       on the entries would cost 65 ps more.
     - Each head's address is written into its candidate free entry every
       cycle, so only the valid bits wait on the release. The entries have no
       clock gate, and the table sits next to the head buffers.
     - placed timing at the slow corner, then sign-off slack
   * - R5
     - high
     - Behind a two-stage synchronizer the core logic entered reset two to
       three edges after ``core_rst_n`` fell while ``tlp_ready`` stayed high,
       so a beat was taken at the edge at which its input register reset.
     - The port-facing flip-flops take the synchronized reset one edge before
       the core logic and leave it one edge after. Beats are dropped after a
       reset until the next ``tlp_sop``.
     - bench run ``core_reset``: reset with ``tlp_valid`` held high in
       mid-traffic, a beat in the first cycle after release
   * - R6
     - high
     - AHB releases its bus reset synchronously to the fabric clock. Behind a
       synchronizer the slave was still in reset for the first address phase,
       which then ended OKAY with no effect.
     - ``fab_rst_n`` is used directly in the fabric domain and timed there.
     - bench run ``fab_reset``: a write and a read in the first fabric
       cycle after release
   * - R7
     - high
     - A TLP header and fourteen 8-byte messages fill two beats with six and
       eight starts. A chain of four starts a beat with no hold loses six.
     - A beat with more than four starts takes a second cycle and holds the
       input skid buffer.
     - bench run ``formats``: eight starts in one beat and six after a TLP
       header
   * - R8
     - medium
     - The engine holds ``ce_pld_ready`` low until a snoop response frees a
       tracker. Sixty-five writes fill the 64-slot region, the input stalls
       and the snoop response never arrives.
     - The engine raises every ready and retires every entry within a bounded
       time that does not depend on later messages, and the link grants no
       more than the block holds. Both rules are in the integration notes.
     - bench run ``payload`` (case ``write_fill``): 80 writes and a snoop
       response behind them, engine keeping the rule
   * - R9
     - medium
     - A reset of the engine alone leaves entries that nothing retires, and
       messages to those lines wait for ever.
     - The engine's reset also asserts ``core_rst_n`` of the ingress, and
       ``ce_online`` tells the engine of an ingress reset alone.
     - bench run ``core_reset``: reset with entries outstanding, then traffic
       to the same lines
   * - R10
     - medium
     - The 1,576 macro inputs need about 7,900 hold buffers, which the cell
       estimate left out. The payload channel was 62% full, and buses were
       planned on M4 over macros that block M4.
     - The estimate includes the hold buffers. The payload read registers
       sit in the egress strip and the channel is sized at no more than 60%.
       Buses cross the macros on M6 and M7.
     - cell count at first placement, floorplan check, bus plan as-built check
   * - S1
     - high
     - A register write raises its request at fabric edge 0, and
       ``fab_rst_n`` is sampled low at 2.0 ns. If the crossing's address and
       data registers were reset, the core side would load the cleared
       values at 2.52 ns and write zero over the configuration.
     - The crossing's address, write-data and direction registers have no
       reset and load only when a crossing starts. After a fabric reset no
       new crossing starts until the old request and acknowledge have both
       been seen low.
     - bench run ``fab_reset``: fabric reset in the middle of a write at
       several phases
   * - S2
     - medium
     - Above 32 entries a goal of 97.5% of entries/16 (2.44 at 40 entries)
       cannot be met, because only two entries retire a cycle.
     - The sustained rate is the smaller of entries/16 and 2, and the goal
       is 97.5% of that. At 32 entries it stays 1.95.
     - bench run ``workload``, figure ``header_rate``
   * - P1
     - medium
     - A priority that rotates every cycle lets the engine time its retires
       so that a waiting response head is always behind when its line frees.
       The pipeline model passed one head over five times in a row.
     - The order is least recently released first: classes released at an
       edge move behind the others. A waiting head is passed over at most
       twice, which the pipeline model proves.
     - protocol models, bench run ``hazard``
   * - P2
     - medium
     - An erroneous retire of a free entry, sampled at the edge that
       allocates that entry, was seen as retire-pending one cycle later and
       freed the new holder.
     - A retire is judged against the table at its sampling edge, so it is
       counted as an error.
     - protocol models, bench run ``hazard``
   * - C1
     - medium
     - In ``shift`` mode ``scan_en`` was held at 1 by case analysis, so its
       buffer tree (528 buffers), the clock gates' test enables and the
       capture cycle with ``scan_en`` low were never timed.
     - ``scan_en`` is left free in ``shift`` mode and timed from its port with
       the tester's input delay, at the 100 MHz shift clock. The flow repairs
       hold on its paths in that mode.
     - sign-off timing in mode ``shift``, runs ``signoff-2`` and ``signoff-4``
   * - C2
     - low
     - A header-queue bank read enable held at 1 (response class, bank 2)
       changes no output, because a bank's read data is used only in the
       cycle after a real read of the same word. The mutant survived, no
       check at the ports can see it, and no rule said when a bank is read.
     - The microarchitecture states when a bank is read: each header written
       to a bank is read from it once, and no bank is read at any other edge.
       The macro models of the queue banks count every read of a word not
       written since its last read, and the testbench fails on any.
     - every bench run, sign-off mutants check
   * - C3
     - low
     - From a random start ``logic_reset`` can be low at the first edges, or
       high at one edge only, before any reset. The assertions of
       ``crx_egress``, ``crx_hazard_table``, ``crx_header_queue``,
       ``crx_payload_buffer`` and ``crx_tlp_rx`` then fired on unreset state,
       in 26 of 40 simulator runs of ``formats`` from random starts.
     - These assertions start once ``logic_reset`` has been high at two edges
       in a row, through flags that drive nothing else and that synthesis
       removes. The synthesized netlist is unchanged.
     - simulator runs of ``formats`` from random starts (seeds 1 to 40),
       synthesis of both versions, equivalence check
   * - C4
     - low
     - The interface did not say which free hazard-table entry a header is
       given, so an engine could come to rely on the order, and the
       testbench's entry checks followed no stated rule.
     - The interface states that the choice is free, and what holds at the
       ports: every index is below ``HAZARD_ENTRIES``, no index is held by two
       headers at once, and with no retires every index is given out. The
       testbench checks these at the ports.
     - every bench run (index range and reuse at each header), bench run
       ``credits`` (case ``table_fill``)
   * - H1
     - medium
     - The LEF abstract of release 1.0 obstructed M1 to M7 only. A top
       router reading it could lay M8 over the block's own M8 straps, and
       only a sentence of the integration notes kept it off.
     - The abstract obstructs M1 to M8 over the whole outline, and M9
       holds only the supply pins.
     - ``make views``: the abstract is read back and fails unless every
       routing layer under the M9 pins is obstructed over the die
   * - H2
     - medium
     - Release 1.0 had timing models of ``func`` only, so a top could time
       scan shift only on the block's netlist and SPEF.
     - Liberty of ``shift`` at SS and FF, each written in a session of its
       own from the shift SDC without driving cells.
     - ``make views``: both shift models are read back and checked for
       every port, a clock arc at each output and the inputs they leave
       unchecked
   * - H3
     - medium
     - The integration notes of release 1.0 gave the macro power as the
       specification's 3.0 and 2.0 mW, while the drop analysis added those
       to each macro's Liberty power (about 8.0 and 7.0 mW in all), and they
       left 0.18% of VDD's 3% to the top's grid, which no grid can meet.
     - The specification splits the 3% evenly between the levels, sign-off
       holds the block to 1.5% as a goal, and the integration notes give
       the power and drop as the sign-off run charged them.
     - sign-off goal on ``ir_drop_pct``, run record ``power-1``
   * - G1
     - low
     - The specification did not say how the drop analysis charges a
       register file. Read as 3.0 and 2.0 mW in all, the macros would draw
       48 mW, while the locked configuration adds those figures to each
       macro's Liberty power. (The failing case as given counted the 48 mW
       twice and asked for 165 mA a rail; the analysis charges 79.3 mW in
       all, 113 mA a rail, which is more than the 67.5 mW that 3.0 and
       2.0 mW alone would give.)
     - The specification states that each macro is charged its Liberty
       power at the workload's activity plus 3.0 or 2.0 mW, and the run
       record gives the power by class as sign-off charged it.
     - run record ``power-1`` (power by class from the sign-off report)
   * - G2
     - high
     - The block's analysis holds its M9 straps at one potential over their
       whole length, and the chip's share ended at those pins, so the drop
       along the M9 straps between the chip's contacts was in neither
       share. At 9.4 mA a strap and contacts 100 um apart it is 15 mV,
       more than either share.
     - The chip's share includes the drop along the block's M9 straps. The
       specification derives it and requires a contact on every M9 strap
       at least every 25 um (0.9 mV), which leaves the chip's grid about
       9.6 mV. The integration notes repeat the rule and the current.
     - arithmetic from the current of the run of record, in the
       specification's power section
   * - G3
     - medium
     - The gating changed the RTL after the freeze and the layout was
       rebuilt, while the specification still named ``2e8b2dd`` as the
       frozen RTL and said that later changes are ECOs. An equivalence
       check of the frozen RTL against the new layout fails at the forty
       macro clock pins.
     - The RTL is frozen again at ``95b1814`` with the outline unchanged,
       and the run of record of release 1.1 is the new baseline for later
       ECOs.
     - equivalence and RTL checks of the run of record against the current
       RTL
   * - G4
     - low
     - The core's M6 straps of the two rails lie 3.2 um apart under their
       M8 straps, so a 28 um queue bank meets three M6 straps of one rail
       and two of the other at some heights. Nine of the twelve banks do,
       and the grid stage's check counted only M5 and M7.
     - No grid change. The grid stage reports the M6 straps of each rail
       over every macro, and the drop analysis judges the effect, because
       M6 straps of the macro grid would take the tracks on which the buses
       cross the macro stacks. In run ``signoff-5`` the rail with two
       straps drops 0.39% to 0.45% at those banks and the other 0.28% to
       0.33%, against 1.07% at the worst point.
     - grid stage report, run record ``power-1`` (drop per rail at each
       bank)
   * - E1
     - high
     - The plan mended the TLP receive unit's start flag at the head of the
       input buffer as "start and not a poisoned matching first beat". A
       poisoned first beat that arrives before ``tlp_eop`` of an accepted
       TLP would then read as that TLP's next beat: the accepted TLP would
       not end there, and the poisoned TLP's header and messages would
       leave on the east channels.
     - The ECO no longer rests on a mend at one net that random patterns
       select. Every register, clock-gate and macro input whose function
       differs from the netlist of the patched RTL takes that netlist's own
       cone, and the equivalence checker finds those inputs round by round
       until it proves the two netlists equal, register by register. The
       patched RTL keeps the open TLP out of the poisoned condition.
     - ``make eco-points`` and ``make eco-check`` (proof of the ECO's
       netlist against the new netlist), sign-off ``equiv`` and ``rtl``,
       bench run ``poisoned`` (a poisoned first beat inside an accepted
       TLP), which fails on an RTL that ignores EP
   * - E2
     - high
     - The plan's checks compared the ECO only with the patched RTL, so an
       RTL that read TD in place of EP, missed the enable term or mapped
       0x048 would pass every one of them.
     - The reference model and generator, the cases and the testbench were
       changed with the specification: EP and TD clear unless a case sets
       them, poisoned single and multi-beat TLPs, while disabled, with a
       mismatch, inside accepted and poisoned TLPs, short first beats,
       poisoned and accepted TLPs back to back at full rate, a TLP with TD
       set and EP clear, ``TLP_POISONED`` read, clear and clear against
       events, and ERROR at 0x048.
     - bench run ``poisoned`` and the updated ``registers`` run, on the
       patched RTL (bench) and on the routed netlist (sign-off
       ``gatesim``), mutants
   * - E3
     - medium
     - Mapping 0x044 changes the address-phase decode of the AHB slave in
       the fabric domain. The first patch left it, so a read of 0x044 ended
       with ERROR, and a mend behind the TLP start flag could not reach it.
     - ``crx_ahb_regs`` decodes offsets up to ``TLP_POISONED`` in the
       patch, and the ECO's rounds mend the ``ahb_hresp`` and phase inputs
       with the new netlist's cones.
     - bench runs ``registers`` and ``poisoned`` (reads and clears of
       0x044, ERROR at 0x048), ``make eco-check``
   * - E4
     - medium
     - "Nearest leaf buffer" could pick a leaf below a clock gate, so a
       new counter bit would miss the clock in idle cycles, and a clear or
       reset would not reach it. Each leaf that gains a register also gives
       the base registers on it a new arrival.
     - New registers take only leaf buffers of the ``core_clk`` tree, four
       at most on one leaf, and the ECO stage fails unless the clock pin of
       each reaches the ``core_clk`` port through buffers alone. The base
       registers on those leaves are judged with the rest.
     - ECO stage check of each new register's clock path, sign-off
       ``slack`` in both modes at SS, TT and FF, clock report, bench run
       ``poisoned`` on the routed netlist (clear while idle)
   * - E5
     - medium
     - A new register joined after an existing one behind that link's hold
       buffers leaves its own link to the next register without padding,
       so shift-mode hold at FF could fail there.
     - The hold repair of the ECO runs with both modes loaded, so the new
       scan links get hold cells where shift mode needs them.
     - sign-off ``slack`` of ``shift`` at FF, the scan shift simulation
       through every chain at its new length
   * - D1
     - high
     - One TLP starts a beat, so a TLP of 16 header bytes and 256 payload
       bytes takes 5 beats, 5.00 ns at 1.0 GHz, while a 32 GT/s x16 link
       delivers it with its framing token and LCRC (280 bytes) in 4.44 ns.
       The grade carries 89% of the link for such TLPs, although its beats
       (64.0 GB/s) exceed the link's 63.0 GB/s. A goal on beats counts
       part-filled beats as full.
     - The bandwidth goal is named for what it counts
       (``beat_bandwidth_gbytes_per_s``). The specification states one TLP
       start a beat, the share of a 25 and a 32 GT/s link that each grade
       carries for the sustained workload (89.3% and 99.2% at 32 GT/s) and
       for 256-byte payloads (80.0% and 88.9%), and that the transaction
       layer's credits pace the link. A second TLP start a beat is left to
       a later derivative.
     - ``python3 model/crx_model.py --bandwidth`` on the generated cases (CI
       step ``cases``), specification section Speed grades, sign-off goal
       ``beat_bandwidth_gbytes_per_s``
   * - D2
     - medium
     - Uncertainty, derates and port budgets are fixed in ps, so every
       core-clock path loses 111.1 ps: release 1.2's layout would read
       +3.6 ps at SS at 1.000 ns, and a placement accepted at -50 ps would
       end near -59 ps at sign-off.
     - The grade is synthesized again at its own period and laid out
       anew (at 0.999 ns, 1 ps inside 1.000 ns, so that every run of the
       testbench completes; specification section Speed grades).
       Placed timing at SS, with scan flops, clock gates, OCV and
       uncertainty in, must be at least +10 ps, and a path class more than
       50 ps short is fixed in the RTL or the floorplan, not by repair.
     - placement run record of the grade (``runs/place-1ghz.rst``: +67.9 ps
       placed at 1.000 ns in ``flow-1g-3``, +108.6 ps at 0.999 ns in
       ``flow-1g-4``, every class within the plan), sign-off ``slack`` of
       ``crx_ingress_1ghz``
   * - D3
     - medium
     - The outline is locked, release 1.2 started at 45.9%, spare cells and
       synthesis at a 10% shorter period add cells, so the grade cannot
       start at 46%.
     - The grade starts at what its cells need in the fixed outline, at
       most 48%, with the parser band and the payload channel (at most 60%)
       at release 1.2's densities.
     - floorplan stage (fails above 48%) and floorplan check of the grade:
       46.1% at the start in ``flow-1g-3`` and 46.2% in ``flow-1g-4``,
       parser band 24% and 23% (23% in release 1.2), payload channel 27%
       (27%)
   * - D4
     - high
     - The chip's share of the drop was agreed for the 900 MHz current. At
       1.0 GHz each rail carries more current, so the same contact spacing
       and chip grid resistance give the chip more than its 1.5%, and the
       block's own drop grows by about 1.1 as well.
     - The grade's drop is judged on its own sustained-workload power at
       1.0 GHz, with the limits' scaled macro powers (3.4 and 2.3 mW), and
       the integration notes give each grade's current per rail and the
       chip's grid resistance that keeps its share within 1.5%.
     - sign-off ``ir`` of ``crx_ingress_1ghz`` with the goal
       ``ir_drop_pct`` at most 1.5, integration notes section Power
   * - D5
     - medium
     - The plan did not say which RTL the grade is built from. Built from
       release 1.1's ``rtl/`` without the patch, the grade would pass a
       poisoned TLP to the east channels, and a fix in ``rtl/`` would break
       the rebuild of release 1.1's layout.
     - ``rtl/`` holds release 1.2's function (the patch folded in, file by
       file equal to release 1.2's patched copy). The 900 MHz block is
       rebuilt from release 1.2's commit in a worktree, and its routed DEF
       is held to that release's digest.
     - bench run ``poisoned`` on ``rtl/`` and on the grade's routed netlist
       (sign-off ``bench``, ``gatesim``), sign-off ``equiv`` and ``rtl`` of
       the grade, ``make release-900`` (digest check)
   * - D6
     - medium
     - Nothing in the grade's limits bounds SLVT cells, and at 1.000 ns
       synthesis and repair reach for SLVT first.
     - Synthesis fails above 25% SLVT, and the own check ``slvt-share``
       judges the grade's routed layout against 25%.
     - ``make slvt-share`` in the own checks of the grade
   * - D7
     - low
     - Spare cells serve no function of the RTL, take room under the
       utilization ceiling, and the plan did not say how they are tied or
       whether their flops join the scan chains.
     - The spares are placed after placement (utilization is counted
       before them), 1% of the standard cells in clusters of twelve, every
       input tied low, outputs open, flops clocked by ``core_clk`` and kept
       off the chains; the integration notes give the count, mix, spacing
       and ties, and the hand-off lists every spare with its place.
     - spare stage of the flow (fails on a short count or a timing
       change), sign-off ``equiv``, ``rtl`` and ``structure`` of the grade,
       scan shift simulation through every chain
   * - D8
     - low
     - The link-share table of the plan held no figures for the sustained
       workload.
     - The workload's rows are computed by the reference model from the
       generated cases.
     - ``python3 model/crx_model.py --bandwidth``, specification section
       Speed grades
   * - K1
     - high
     - Release 1.2's patch method (the changed registers' fan-in cones) gave
       715 gates for a term on the same start decision, and the die holds
       429 combinational spares of seven types. A single cut chosen by
       random patterns had passed 4,096 patterns and was still wrong.
     - The patch is written at named nets of the base netlist, from the RTL
       difference (``eco/drop_td_netlist.txt``): 6 combinational spares and
       one flip-flop, budgeted by type and cluster before routing, and
       proved by the equivalence checker.
     - ``make eco-check`` (strict, register by register), sign-off
       ``equiv`` and ``rtl`` of the grade, the budget in the ECO record
   * - K2
     - high
     - TD taken from ``tlp_data[23]`` judges a one-beat TLP at the head by
       the TD of the beat on the pins, and starts 390 ps into the cycle.
     - TD and EP are read at the head, after the ``held_valid`` select
       (``_033129_``, ``_020389_``), and the term joins the match after its
       AND5, where release 1.3's routed timing at 1.000 ns leaves 142 ps
       against 62 at ``cfg_enable``'s input.
     - bench run ``drop_td`` (back-to-back one-beat TLPs with alternating
       TD, also with a beat held in the buffer) and the planted fault
       ``drop_td_pin_td``; sign-off ``slack``, new paths in the ECO record
   * - K3
     - medium
     - The router moves neighbours and clock trunks when an ECO routes, and
       with nothing to size a moved wire can take hold at FF, the
       port-register skew or the receiver's class.
     - The patch nets are routed in a scratch session with every other net
       held as special wiring, and spliced into the DEF; the splice fails
       unless every other net's entry is the base's, byte for byte.
     - the splice check (seen failing on a wrong base and on a short net
       list), sign-off ``frozen`` (nets rerouted equal to the patch nets),
       sign-off ``slack`` and ``clocks``
   * - K4
     - medium
     - With TD "any, not read", a transaction layer that removes a checked
       digest and leaves TD set has every TLP dropped once ``DROP_TD`` is
       set.
     - The specification (TLP header) and integration notes require the
       transaction layer to clear TD on every TLP whose digest it checked
       and removed, where ``DROP_TD`` is set; the bit tests TD, not a
       digest.
     - bench run ``drop_td``: TD set with exactly Length dwords, accepted
       with the bit clear and dropped with it set
   * - K5
     - medium
     - One design description and one ``func`` SDC served the base at
       0.999 ns and the sign-off, so either the base lost its digest or the
       grade was never judged at 1.000 ns with the mended bench.
     - The base keeps ``design_1ghz.json`` and its SDCs at 0.999 ns; the
       ECO has ``design_1ghz_eco.json`` and SDCs of both modes at exactly
       1.000 ns naming the patched RTL and testbench copies.
     - base digest check in ``flow/eco.mk``; sign-off ``sdc`` and ``bench``
       of the grade at 1.000 ns; ``make bench-exact-period``
   * - R1
     - high
     - Joining after the AND5 puts two new cells (INV, AOI21) in series on
       the header-match path, whose slack the plan did not give; at a
       nominal 30 ps a cell the margin could vanish.
     - The ECO stage now times the worst setup and hold path through every
       new cell in both modes at both corners and fails on a negative
       slack. The match path through the new cells was measured (the ECO
       record gives each figure). The join at ``cfg_enable``'s input was
       set aside, since TD would have 62 ps there before wires.
     - ``eco_paths.rpt`` of the ECO stage, sign-off ``slack`` at SS
   * - R2
     - medium
     - The new register is outside the scan chains, loads arbitrary values
       in shift, and is an unknown source at capture, so the bit and the
       term it drives are not covered by scan test.
     - No change: the register sits on a spare flip-flop whose ``SE`` is
       its load select, so that the chains and their lengths stay those of
       release 1.3. It is listed as the one register that scan does not
       reach, and the integration notes tell a pattern generator to treat
       it as an unknown source at ``reg_read_data[1]`` and the match.
     - scan shift simulation through every chain at release 1.3's lengths;
       listed in the integration notes and README
   * - R3
     - medium
     - The interface's ``TLP_ACCEPTED`` rule (match, EP clear, enabled) and
       its row for fewer than four valid dwords (accepted and malformed)
       contradicted a TLP dropped for TD.
     - The rule names TD clear under ``DROP_TD``; a row gives a TD drop
       with fewer than four valid dwords (``TLP_DROPPED`` alone); TD is
       read whatever ``tlp_dw_valid`` says.
     - bench run ``drop_td``: a TD drop whose first beat has three valid
       dwords, every counter checked
   * - R4
     - medium
     - A core reset alone clears ``DROP_TD``, and the first TLP after it
       with TD set is accepted with nothing to tell software.
     - The specification (Resets, Core domain) and integration notes say
       that a core reset clears the bit like every core register, and that
       a system that depends on it writes ``CTRL`` again before traffic
       resumes; a fabric reset leaves it.
     - bench run ``drop_td``: ``CTRL`` reads 3 after a fabric reset alone
       and a TD TLP is still dropped; it reads 1 after a core reset alone
       and TD TLPs are accepted
   * - R5
     - low
     - The used spare keeps its instance name, so a sign-off equivalence
       that pairs registers by name might find ``cfg_drop_td`` unpaired.
     - No change: the sign-off's ``equiv`` and ``rtl`` pair the renamed
       register on their own; only the project's ``make eco-check`` names
       it in its checked copy.
     - sign-off ``equiv`` and ``rtl`` of the grade on the netlist as built

Narrow derivative
-----------------

N1 and N2 come from the reading of the plan; V1 to V4 from the review of
the derivative's own plan and its runs ``narrow-1`` and ``narrow-2``
(``runs/place-narrow.rst``). The review found no failing case for the
macro columns, the bands' densities against their fences, the ring's three
segments or the outline's arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - high
     - The ring pins of release 1.2 skip the tracks within 0.07 um of a
       supply strap, M5 and M7 each on its own, so their order along the
       edge is not bit order (31 runs in the ring pin table,
       ``ring_in_data[9]`` west of ``[10]``). In the narrow core the queue
       stacks move 6 to 28 um west while the core straps stay tied to the
       core edge, the pattern repeats only every 43.2 um, and no shift in
       that range gives release 1.2's order, so the frozen ``pin_order``
       check against release 1.2's layout fails on the north and south
       edges. Run ``narrow-1``, with the generic pin stage, failed it with
       428 changes of order.
     - The derivative's pin stage takes the order along each edge from
       ``flow/pin_order_1.2.txt``, generated from release 1.2's routed DEF
       by ``scripts/pin_order.py`` (``make pin-order``, checked against
       that DEF by ``make pin-order-check``), keeps each pin's layer, puts
       each pin on the first free track of its layer past the previous one
       and gives each ring bit the same x on both edges. The grade keeps
       its own pin code path.
     - sign-off ``frozen`` (``ports``, ``pin_order``) of
       ``crx_ingress_narrow`` against release 1.2's routed DEF (0 changes
       on run ``narrow-2``); the grade's base DEF digest check in ``make
       eco``
   * - N2
     - medium
     - With only die area 27,250 to 27,900 um2 and aspect 1.995 to 2.005
       held, and no outline in the frozen check (whose start has the 900
       MHz outline), 27 outlines on the site and row grid pass, from
       116.640 x 233.820 to 118.152 x 235.980 um, so an outline moved after
       it was fixed would still be signed off. The window was also 45.4% to
       46.6% utilization, not the stated half point.
     - The outline is fixed: die 117.504 x 234.900 um, core 113.184 x
       228.420 um with the 900 MHz block's margins (specification, Narrow
       derivative, Outline). The limits hold die width, height and area to
       it, and the floorplan check holds the die, the core and the aspect
       to the level's settings.
     - sign-off goals ``die_width_um``, ``die_height_um``,
       ``die_area_um2`` and ``die_aspect`` of ``crx_ingress_narrow``;
       ``make check-floorplan`` of the level (35 of 35 on run
       ``narrow-2``)
   * - V1
     - high
     - The plan gives the port-register skew no budget and the flow no
       repair that can act on it. The tree reaches about 31 um further
       north, and the flow's own measure of the skew among the registers
       behind the ports, which counts the clock gates of the early egress
       slices with the flip-flops, was 56.3 ps on run ``narrow-1`` and
       62.0 ps on run ``narrow-2``, over the clock stage's 50 ps aim. Its
       clock ECO moves late sinks only, and those gates hang on leaves fed
       from a second-level buffer.
     - No change of the tree so far. The limit is the specification's 5%
       of the period (55.55 ps) on the registers behind the ports, which
       the sign-off measures on flip-flops only: 39.6 ps at SS (1,848
       registers) and 34.6 ps at TT on run ``narrow-2``. The flow's wider
       measure stays over its aim, and this is listed as an open point in
       the README.
     - sign-off ``clocks`` of ``crx_ingress_narrow``; the flow's clock
       report (``make clock-report``)
   * - V2
     - medium
     - The spare clusters on the grade's grid spacing left the narrow
       core's middle band, between the queue stacks and the payload stacks,
       without a cluster, so an ECO there would have to reach across a
       macro column for a spare; none of the fences holds a cluster
       either.
     - The spare stage takes a column count from the level's settings
       (seven for the derivative, a 7 by 12 grid of 16.17 by 19.04 um);
       run ``narrow-2`` placed 38 clusters on its 50 free points. The
       fences still hold none, since their density bars
       are the specification's; an ECO in a fence takes its spares from
       the nearest cluster beside it.
     - the flow's spare report of run ``narrow-2``; the spare list in the
       hand-off
   * - V3
     - low
     - The plan's bar on the hazard loop (no longer than release 1.2's
       211.5 um) was a script that no target ran, so a placement that
       broke it would pass.
     - ``make narrow-place`` runs ``make hazard-loop`` after the
       placement; the script was seen failing at a bar of 200 um on run
       ``narrow-1`` (210.5 um).
     - ``make hazard-loop`` in CI's ``narrow-place`` step (178.9 um on
       run ``narrow-2``)
   * - V4
     - low
     - The integration notes gave a top nothing of the derivative: its
       outline, pins, M9 straps (ten a rail, 228.42 um long), the current a
       strap carries and the contact rule over the taller die.
     - The integration notes gain a section on the derivative with its
       outline, origin grid, pin table, straps, drop and contact rule, and
       what differs from the 900 MHz block.
     - integration notes, Narrow derivative; its pin table from
       ``scripts/pin_table.py`` on the level's routed DEF

The review also noted four weaknesses that it did not count as faults.
Two are mended in the text: the bus plan and the specification said that
no row lies under the ring's middle segment, where about 41 um of rows do
beyond the queue stacks' ends; and the bus plan gave the 900 MHz block's
ring pin span as 48.40 to 78.25 um, where its routed layout has pin
centres from 45.132 to 81.232 um. Two stay open: the flow's wire
resistance and capacitance per layer are one set for every corner, not
the slow corner's; and the densities planned for the bands differ from
what the placer put in them, which no check compares.
