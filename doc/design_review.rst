Design review
=============

The plan was reviewed against the requirements before design work began. Concrete cases
were worked through it step by step, and its budgets were recomputed: area and pins
against the floorplan, timing across boundaries and corners, the clock and power plans,
and the design's own hazards. That gave R1 to R10. A second review added C1 to C6, and
the review of the plan for ECO 1 (release 1.1) added E1 to E5. Release 1.1 as first
built gave F1 and F2, from its constraints and its sign-off, and the review of the
revised plan for release 1.1 added E6 to E9. The reviews of releases 2.0, 2.1 and 3.0
added P1 to P4, Q1 to Q10 and S1 to S5, in sections of their own at the end. The fixes
below are the ones that the specification and the plan now carry. The status column
gives the result of each test or run at the commit that the README names, and the
protocol models' results are in the models note.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The far side acks WB(X) on receipt while its ring withholds writeback credits,
       so WB(X) waits in the far receive buffer behind 40 flits. If the ack released
       entry X, S(X) would cross the link and reach the far ring tens of cycles before
       WB(X).
     - serious
     - An entry is released only when the peer's credit count for the writeback
       channel covers the writeback's last flit. The peer returns that credit when the
       beat leaves for its ring. A link ack frees only the replay buffer.
     - Bench ``test=hazard``: the far writeback ring held, WB(X) then S(X), the snoop must
       not leave the far side first; also every entry in turn. Protocol model
       ``formal/link.m``. Planted fault ``tests/cases/r1_release_on_ack.patch``
       (entries released on the link ack), caught by ``test=hazard``.
     - bench and model pass
   * - R2
     - S1(X) is staged, then WB(X). At the snoop head S1 matches the newer entry and
       waits a whole round trip for a writeback that came after it.
     - minor
     - A snoop is searched only against the entries that were valid when it was
       staged (its mask, see C6).
     - Bench ``test=hazard``: snoop then writeback to one line, the snoop is not held and
       the hold counter stays 0. Pipeline model ``formal/hazard_pipeline.m``.
     - bench and model pass
   * - R3
     - Dividers that run through reset and can only be lengthened never leave X in a
       four-state simulation, so every flit and sideband output stays X. Two
       free-running dividers can also start out of phase.
     - serious
     - While ``core_rst_n`` is asserted the enable counter is held at a fixed phase and
       both divided clocks run at the core rate. Afterwards it runs freely, and the
       core logic takes its flit-edge enable from it.
     - ``make reset-x`` (RTL) and ``make reset-x-netlist`` (placed and final netlists),
       four-state. Bench ``test=div_align`` with the pulse at every phase.
     - pass
   * - R4
     - The peer returns 64 credits in ack-only flits, and all of them are lost. Neither
       side then has an unacknowledged flit or a changed count, so the channel stalls
       for good. A lost ack after a replayed writeback likewise keeps its hazard entry.
     - serious
     - An ack-only flit is sent after ``IDLE_ACK_INTERVAL`` flit cycles without a flit
       (32 from reset, well under the replay timeout of 256) and in answer to every
       duplicate.
     - Bench ``test=errors``: every ack-only flit of a burst dropped, in both directions.
       Protocol model ``formal/link.m``. Planted fault ``tests/cases/r4_no_idle_ack.patch``
       (no idle ack-only flit), caught by ``test=errors``.
     - bench and model pass
   * - R5
     - A core reset of one side alone: the ring stop may send credited beats into a
       block in reset, held egress credits are lost or counted twice, and the peer keeps
       its counts, so the block's restarted count of 0 reads as 88 new credits and
       overruns a 64-flit buffer.
     - serious
     - ``core_rst_n`` also resets the ring stop's port and the adapter's port, ring
       credits start at zero on both sides, and the link stays down until a link-reset
       exchange restarts both ends at zero. The specification lists what is lost.
     - Bench ``test=core_reset``: three core resets in mid-traffic, the ring stop released
       15 cycles early or late, a transfer in the first cycle after each. Protocol
       model ``formal/link.m``. Planted fault
       ``tests/cases/r5_first_egress_credit_dropped.patch`` (the first egress credit
       after reset lost), caught by ``test=core_reset``.
     - bench and model pass
   * - R6
     - With two copies of the configuration, an APB reset alone returns the APB copy to
       its defaults while the live copy keeps the written value, and a
       read-modify-write then writes a default into the link. An access during a core
       reset waits for ``apb_pready`` forever.
     - serious
     - One copy, in the core domain, reached by a four-phase handshake. While the core
       domain is in reset an access ends in its first cycle with ``apb_pslverr``.
     - Bench ``test=apb_reset``: APB reset alone mid-traffic, mid-write and mid-read, an
       access in the first cycle after it. Bench ``test=core_reset``: an access
       during a core reset.
     - bench passes
   * - R7
     - Counters on ``apb_clk`` see CRC errors through a synchronizer, so 20 errors in
       50 ns are counted as two.
     - minor
     - Each counter counts in the domain of its event, saturates at 0xFFFF and is read
       through the handshake.
     - Bench ``test=errors``: 20 CRC errors in a row counted exactly in ``CRC_ERROR_COUNT``.
     - bench passes
   * - R8
     - With 20 um channels the lowest row needs about 1,054 vertical signals against
       885 usable tracks on M3, M5 and two thirds of M7. M4 is blocked over the macros
       and M8 is power, so only M6 can cross a column.
     - serious
     - 40 um channels (about 1,770 usable tracks), a read mux at every row, and buses
       across columns on M6 only. The logic region is 77 um wide.
     - Global route of the placed floorplan, overflow and congestion (runs 004 and 005).
     - no overflow
   * - R9
     - The divided clocks trailed the core clock by 81 to 146 ps at SS, because only
       their branch carried the divider flop, a generated-clock buffer and the bypass
       mux. That breaks the 80 ps skew target and the hand-off condition, and costs
       about 130 ps of hold padding on every core-to-flit bit.
     - serious
     - All three clocks leave one root through matched clock gates. Division is by
       enable, and ``scan_mode`` drives the gates' test enables in place of a mux.
     - Clock report (``make clock-report``) and latency file (``make latency``) at SS and
       FF.
     - pass (run 005)
   * - R10
     - ``div_align`` ended on registers clocked at the root, about 200 ps ahead of the
       leaf mean, outside sign-off's port-register window of 5% of the period.
     - minor
     - ``div_align`` is captured first in a leaf register and constrained like a ring
       input.
     - Sign-off's clocks check, port registers within 5% of the period.
     - pass (runs 004 and 005)
   * - C1
     - A flit replayed after the counts have moved on carries its old ack and credit
       counts. The counts are 7 bits wide, so a flit lost and replayed after they have
       moved by more than half the space reads as a huge credit and overruns the far
       buffer.
     - serious
     - The replay buffer keeps only beat, channel, sequence number and last flag. The
       current counts and the CRC are inserted after the replay multiplexer, for new
       and replayed flits alike.
     - Bench ``test=errors``: replays in mid-traffic in both directions, with the counts of
       every flit checked never to go backwards. Protocol model ``formal/link.m``.
       Planted fault ``tests/cases/c1_stale_counts_replayed.patch`` (counts stored in
       the replay buffer), caught by ``test=errors``.
     - bench and model pass
   * - C2
     - The divided clocks were realigned only after reset, while the sideband was
       already in use. The first link-reset word could be sampled at the wrong phase and
       lost, and the exchange has no repeats.
     - serious
     - The flit and sideband domains stay in reset until ``div_align`` has been applied
       after the core reset. During the core reset the counter is held at a fixed phase
       with both divided clocks at the core rate, so no register is left unknown.
     - Bench ``test=div_align``: pulses during reset ignored, then the link comes up only
       after a proper pulse, at every phase. ``make reset-x``.
     - bench passes
   * - C3
     - A link reset restarts the counts while the peer's receive buffers still hold
       beats, so beats with restarted sequence numbers overwrite undrained ones.
       Clearing the buffer instead cuts a two-beat message in half on the ring.
     - serious
     - In clearing, the surviving side drains its receive buffers to its ring, closes a
       message cut in half with an error beat (header all ones, data zero, last set),
       and only then restarts its counts.
     - Bench ``test=link_reset``: peer restart with undrained beats in all four receive
       buffers and cut messages; every beat delivered, four error beats, the answer
       only after draining.
     - bench passes
   * - C4
     - A link reset cleared the hazard entries of writebacks still waiting in staging,
       so a held snoop could overtake them once the link was up again.
     - serious
     - Only the entries of writebacks whose last beat was sent, and so lost with the
       replay buffer, are released. Unsent writebacks keep their entries and are sent
       with new sequence numbers. A message half sent is discarded from staging, and
       its entry is released when its last beat is dropped.
     - Bench ``test=link_reset``: peer restart while writebacks wait unsent in staging with
       a snoop to one of them behind; the snoop never overtakes. Planted fault
       ``tests/cases/c4_clear_releases_unsent.patch`` (clearing releases every entry),
       caught by ``test=link_reset``.
     - bench passes
   * - C5
     - The ring stop and the block leave reset in different cycles, and the first ring
       credit pulses of the side released first are lost, so that channel never gets
       credits.
     - serious
     - Each side accepts credits from its reset release and sends its first credits 16
       core cycles later. The two releases must differ by less than 16 core cycles
       (integration rule).
     - Bench ``test=core_reset``: the ring stop released 15 cycles before and after the
       block; the first ingress credits exactly 18 edges after the reset ends. Planted
       fault ``tests/cases/r5_first_egress_credit_dropped.patch``, caught by
       ``test=core_reset``.
     - bench passes
   * - C6
     - A snoop that records the allocation pointer cannot tell a full table from an
       empty one, when the table is full at its staging or wraps while it waits. It
       then either passes a pending writeback to its line or waits for later ones.
     - serious
     - Each staged snoop first beat carries a mask of the entries valid at its staging
       write. Releasing an entry clears its bit, and the search uses only the set bits.
     - Bench ``test=hazard``: a full table with the snoop held; and a snoop stalled on link
       credit while 160 later writebacks pass and finally fill the table with entries
       to its line, which must not hold it. Planted fault
       ``tests/cases/c6_snoop_allocation_pointer.patch`` (the snoop records the
       allocation pointer), caught by ``test=hazard``.
     - bench passes
   * - E1
     - Release 1.1 drives ``flit_tx_valid`` from one flit_clk register, which after every
       flit edge equals the flit output register's valid AND ``link_up``. A planted fault
       that brings 1.0's AND back gives the port the same values, so no bench run can
       catch it.
     - serious
     - The port valid is one register, and an immediate assertion in the patched RTL
       checks it against the AND (E7). The AND itself is caught by a netlist check.
       ``make eco1-port-check`` requires every flit and sideband output to leave a
       register of its own clock through buffers and an output inverter, and
       ``flit_tx_valid`` through buffers alone. In release 2.0, ``make port-check``
       makes the same check on 2.0's final layout and allows ``flit_tx_valid`` the one
       inverter of its scan flop (P3).
     - Planted fault ``eco1_valid_from_and`` (1.0's layout in place of 1.1's), caught by
       ``make eco1-port-check``, which stands at commit f0c510f. In release 2.0 the
       fault puts 1.0's layout in place of 2.0's and is caught by ``make port-check``.
       ``make test-port-check`` fails 1.0's AND and a second inverter.
     - port check passes, fault caught (run 017). Release 2.0: the same (run 020)
   * - E2
     - Old flits 5 and 6 of one channel arrive out of window, 5 expected. If only the
       beat is dropped, 5 leaves the expected number at 5, the link is still up when 6
       is checked because the restart takes a few cycles, and 6 reads as a gap: it is
       counted as a sequence error and a nak can leave before the restart.
     - serious
     - The window result gates all three sequence checks (in order, duplicate, gap),
       not only the write.
     - Bench ``test=link_rules``, case (f): both flits dropped, no sequence error, no
       nak, one protocol error. Planted fault ``eco1_window_gate_removed``, caught by
       the bench.
     - bench passes, fault caught (run 017)
   * - E3
     - The ECO's sign-off keeps 1.0's placement frozen, but the default repair resizes
       and moves start cells and removes buffers, which fails the frozen placement.
     - serious
     - Every start cell is don't-touch before repair. Repair adds buffers in free sites
       and swaps only new cells between threshold voltages of one footprint, and
       removes no buffer. Start cells that repair shifts for room are put back before
       the new cells are legalized.
     - ``[frozen]`` in the ECO's sign-off (ports, pins, pin order, outline, placement)
       and its goals: no cell moved, removed or resized. The ECO's configuration stands
       at commit f0c510f. Release 2.0 is a new layout, and its frozen check keeps only
       ports, pins, pin order and outline.
     - frozen and goals pass (run 017)
   * - E4
     - One allowance for ``flit_tx_valid`` in the model accuracy check cannot serve both
       layouts. Kept, it would hide a regression in 1.1. Dropped, 1.0 fails.
     - minor
     - The allowance is an argument of the 1.0 target only. 1.1's target gives none.
     - ``make model-accuracy`` (1.0) and ``make eco1-model-accuracy`` (1.1), which
       stand at commit f0c510f. In release 2.0, ``make model-accuracy`` on 2.0's views,
       with no allowance.
     - both pass (run 017). Release 2.0: passes with no allowance (run 020)
   * - E5
     - Two of the cases asked for cannot be built: the block has no link reset pin, and
       no message has a middle beat.
     - minor
     - ``link_enable`` cleared in mid-traffic stands in for a link reset, and the
       window cases use a one-beat message and both beats of a two-beat message.
     - Bench cases (c) and (e).
     - bench passes (run 017)
   * - F1
     - Release 1.1 added a timing exception between ``sb_clk`` and ``flit_clk``, a
       multicycle of two flit periods from ``sb_rx_valid`` and ``sb_rx_data`` into the
       port valid register and a raised setup uncertainty, because a received sideband
       word drove the next state of ``link_up`` within the same sideband cycle. The plan
       (Clocks and modes) and the specification (Clocks and resets) time every path
       among ``core_clk``, ``flit_clk`` and ``sb_clk`` as synchronous, with no
       exception.
     - serious
     - Link control registers the sideband inputs that it reads, so the next state of
       ``link_up`` depends on registers alone. The multicycle and the raised uncertainty
       are dropped.
     - Sign-off's exceptions and timing checks of the ECO's configuration, whose
       ``func`` mode reads the released constraints alone, with no exception among
       those clocks. In release 2.0, the same checks of 2.0's configuration, which reads
       the same constraints.
     - exceptions and slack pass (run 017). Release 2.0: the same (run 020)
   * - F2
     - Sign-off's equivalence check of release 1.1 left 445 registers of the CRC cones
       undecided. Its reference netlist was a full resynthesis of the patched RTL, whose
       CRC trees are built differently from the layout's.
     - serious
     - The ECO's reference netlist is 1.0's synthesized netlist with the ECO's own units
       joined in by the same netlist edit as the layout's (``make eco1-synth``).
       ``make eco1-equiv`` proves it equal to the patched RTL.
     - Sign-off's equiv check of the ECO's configuration. ``make eco1-synth`` and
       ``make eco1-equiv`` stand at commit f0c510f. Release 2.0 has no netlist edit.
       Sign-off's equiv check compares its layout with its own synthesized netlist, and
       ``make equiv`` proves the placed netlist equal to the RTL.
     - equiv passes (run 017). Release 2.0: equiv passes (run 020)
   * - E6
     - With registered sideband inputs, the receive side would come up a sideband cycle
       late if it took ``link_up``. The block samples the peer's ``LINK_ACK`` and the
       peer's first flit at the same edge E, and ``link_up`` rises only at E + 4. The
       flits sampled at E and E + 2 are dropped uncounted, and the third (sequence 2)
       reads as a gap and is naked. This happens at every link-up with traffic waiting,
       with a peer of either release.
     - serious
     - The receive check takes its link state from link control's next state, the value
       that ``link_up`` takes at the coming sideband edge. This keeps 1.0's rule and L1.
     - Bench ``test=link_reset``: the exchange completes with traffic queued on every
       channel, ``SEQUENCE_ERROR_COUNT`` stays 0 and no flit is lost.
     - bench passes (run 017)
   * - E7
     - A bench assertion that ``flit_tx_valid`` equals the output valid AND ``link_up``
       cannot run on the netlist runs, which read a flat netlist without those names, so
       the ECO's bench would fail on its netlists.
     - serious
     - An immediate assertion in the patched RTL (``flit_packer``), which only the RTL
       runs compile.
     - Planted fault ``eco1_valid_every_flit_edge`` (the port register takes the next
       state of ``link_up`` at every flit edge), which fails the bench on RTL
       (``[[fault]]`` with ``fails = "bench"`` in the ECO's sign-off configuration). In
       release 2.0 the patch applies to the RTL itself, in 2.0's configuration (P3).
     - fault caught by test=core_reset (run 017). Release 2.0: the same (run 020)
   * - E8
     - L2 cannot be run at its new limit with the bench's old peer, which answers at the
       edge that samples a word, and ``test=link_rules`` checked a round trip of 2L + 4.
     - serious
     - The bench's peer answers one sideband cycle after sampling a word, and
       ``test=link_rules`` runs with a round trip of 2L + 8 and a reset of 2L + 9.
     - Bench ``test=link_rules``.
     - bench passes (run 017)
   * - E9
     - ``make final-equiv`` was the only full proof of 1.0's final netlist against its
       RTL for the CRC cones, where sign-off's rtl check leaves 446 points to random
       runs.
     - minor
     - Not adopted. The project keeps no copy of a comparison that sign-off makes, and
       the rtl check's own note says which points rest on random runs. The README
       reports that note.
     - The rtl check's note, reported in the README.
     - not adopted

Release 2.0
-----------

Release 2.0 gates the clock of each macro pair (plan, Memory clock gates). The review of
its plan worked through the gates' drive and enable timing, and the checks that carry
release 1.1's function and layout into the new release. That gave P1 to P4.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - An ``ICGx2`` cannot drive its macro pair. Two clock pins of 25 fF give about
       358 ps of rise transition at SS, over the cell's 320 ps and the macro's 227 ps
       limits, and about 183 ps of delay, for which release 1.1's branches have no room
       (core insertion 332 ps of the 350 ps target).
     - serious
     - A ``BUFx12`` tap after each gate drives the pair's clock pins, and the enable
       budget counts gate and tap (plan, Memory clock gate enables).
     - Sign-off's electrical and slack checks. The clock report's insertion and skew,
       with the macro clock pins included.
     - electrical, slack and clock report pass (run 020)
   * - P2
     - A replay pair's enable cannot be registered a cycle ahead, because it holds
       ``flit_tx_ready``, which arrives 1.25 ns into the flit cycle. A ``core_clk``
       register would have about -68 ps of slack, and a ``flit_clk`` register would
       sample it before the adapter drives it. A gate shut while ``ce_in`` is 1 sends a
       flit that is never stored, and a later nak replays a stale entry forever.
     - minor (serious wherever applied)
     - Only a receive pair may take an enable registered a cycle ahead. A replay gate
       may take a superset of its enable without ``flit_tx_ready``, and the macro keeps
       its exact enable. In this release no enable is registered, because every enable
       has the slack for its gate (plan, Memory clock gate enables).
     - The bench's replay runs on the RTL and on both netlists. Sign-off's equiv and
       rtl checks.
     - bench passes on RTL and both netlists, equiv and rtl pass (run 020)
   * - P3
     - ECO 1's planted faults were patches on the copy of the sources under the ECO's
       build folder, which main no longer makes now that release 1.1 is folded into its
       RTL. The port check also allowed only buffers on ``flit_tx_valid``, while a scan
       flop that has only QN brings an output inverter.
     - minor
     - The patches are rebased onto the folded RTL. The port check allows one output
       inverter and still fails an AND.
     - Sign-off's faults check of release 2.0's configuration. ``make port-check``
       and ``make test-port-check``.
     - faults pass, 9 of 9 with ECO 1's three, and port check and its test pass
       (run 020)
   * - P4
     - No checksum of release 1.1's routed DEF was recorded, so a rebuild of 1.1 could
       not be shown equal to the layout that was signed off.
     - minor
     - The frozen check starts from 1.0's checksummed DEF. 1.1's checksum is recorded
       from run 017's DEF (``runs/release-1.1.sha256``), and ``make release-1.0`` and
       ``make release-1.1`` compare their rebuilds with the recorded checksums.
     - ``make release-1.0``, ``make release-1.1`` and ``make test-release-checksum``.
       Sign-off's frozen check.
     - both releases match their checksums (run 018), checksum test and frozen pass
       (run 020)

Release 2.1
-----------

Release 2.1 closes the functional weaknesses that releases 1.1 and 2.0 listed and adds
spare cells (plan, Spare cells). The review of its plan worked through the reset and
alignment edges, the count check, the spare cells' place in the flow and the sideband
branch balance. That gave Q1 to Q10.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - Q1
     - A spare flop with its clock tied stops the scan stitch at a tie-driven clock net,
       and the timing checks report unclocked registers. With ``dont_touch`` on a tree
       leaf the stitch's scan-in connection (ODB-0369) or the tree builder (ODB-0370)
       stops. Off the chains the chain count fails, and global_connect skips
       ``dont_touch`` cells, so their supplies float.
     - serious
     - Spare flops are clocked from a leaf of their region's branch, with D, SI and SE
       tied, and stay out of the stitch and the chain count by name (``spare_*``).
       The spares go in as fixed cells after global placement, global_connect runs
       before any ``dont_touch``, the gates are ``dont_touch`` and kept out of repair,
       and the flops get ``dont_touch`` only after the tree.
     - The flow's placed-stage checks and chain count, sign-off's grid, constrained
       and structure checks on the routed layout, ``make spare-report``.
     - flow checks and chain count pass in CI, grid, constrained and structure pass, spare report passes (run 024)
   * - Q2
     - With the receive window taken to include the flit W stored in the same cycle, a
       count of W+1 is in window, so the replay buffer takes an ack for W while W still
       sits in the flit output register. If W is then lost on the link it is never
       resent. That form also puts ``flit_tx_ready`` ahead of the window compare.
     - serious
     - The receive check keeps its window, which ends at the flits stored before that
       cycle, and its result is registered with the counts. The replay buffer refuses
       and flags the count on that result and never judges it against its own later
       window (specification, Sequence numbers, acks and replay).
     - Bench case with such a count: protocol error counted, no ack taken, link
       restarted. Planted fault ``tests/cases/q2_count_judged_own_window.patch``
       (2.0's check).
     - bench passes and catches the fault (run 024)
   * - Q3
     - Once the packer and the flit domain are reset at the same edge, the
       ``taken_phase`` mutant can no longer change ``flit_tx_valid``, so no bench check
       on the reset edges can catch it.
     - minor
     - The proof runs on 2.1's RTL with its late bound cut to four edges, and the
       record says what it shows.
     - ``make taken-phase-proof`` on release 2.1's RTL.
     - equivalent (run 022)
   * - Q4
     - An integration rule that the adapter takes no beat while ``core_rst_n`` is low is
       a level that a synchronized adapter cannot follow at the falling edge, and
       resetting the adapter with the block is the rule that left the window open.
     - minor
     - The rule is given in edges: no flit or sideband word from the third
       ``core_clk`` edge that samples ``core_rst_n`` low (integration notes, Reset
       contract), from the edge-by-edge table in the specification (Reset).
     - Bench check of ``flit_tx_valid`` at every edge of a core reset. Planted fault
       ``tests/cases/divided_reset_registered.patch`` (2.0's reset a divided edge
       later).
     - bench passes and catches the fault (run 024)
   * - Q5
     - A check of ``flit_tx_valid`` at every edge of a core reset fails on the power-on
       reset of the netlist runs, which start from random and all-ones states.
     - minor
     - The check covers every core reset after the first.
     - The bench on the RTL and on both netlists.
     - bench passes on RTL and both netlists (run 024)
   * - Q6
     - A ``div_align`` pulse that moves the phase means that the block and the adapter
       found different phases, so the adapter cannot know the block's edges between
       edge 0 and edge 8. A note that promised exact edges there could not be kept, and
       the case with transfers in the window was missing.
     - minor
     - The interface note defines no transfer in the window, gives what the ports do
       there and how a lost flit is recovered (Divided clocks at the boundary).
     - Bench case: a phase-moving pulse in mid-traffic, every message delivered once
       and in order.
     - bench passes (run 024)
   * - Q7
     - Once ``link_up`` falls every flit is dropped, so a bound of one sideband cycle on
       the own-cause drops can only bound their lead before ``link_up`` falls.
     - minor
     - The specification gives where the drops start for each cause, at most one
       sideband cycle before ``link_up`` falls (When a word takes effect).
     - Bench case for each cause alone.
     - bench passes (run 024)
   * - Q8
     - The kit has no 2:1 mux, about 1% of the logic cells gives about three spares of
       each kind within 40 um, which is thin for a mixed change of 20 gates, and spare
       flops on core leaves alone cannot serve a fix in another domain without rewiring
       a clock pin.
     - minor
     - AO22 with an inverter stands for a mux, the count and pitch are derived from
       the mix (plan, Spare cells), and spare flops are spread over the branches.
     - ``make spare-report``: kinds, places and the largest distance to a cluster of
       each kind.
     - 17.5 um to the nearest cluster, 39.8 um to the third, every kind (run 024)
   * - Q9
     - 2.0's sideband balance stopped once the branch's latest sink came within 30 ps of
       the core branch's, and the estimate at the tree missed the routed gap by at least
       17 ps. A later ``sb_clk`` takes about 25 ps of hold margin from core-to-sideband
       paths.
     - minor
     - A new stop rule, the gap read after routing, and hold repair over those paths
       (plan, Clock tree).
     - The latency file at SS and FF. Sign-off's hold at FF.
     - sb_clk 14.5 ps at SS (the largest gap 18.0 ps, flit_clk); hold met at FF (run 024)
   * - Q10
     - The planted-fault patches and the recorded figures refer to 2.0's files and
       layout, so the faults and record checks would fail on 2.1.
     - minor
     - The patches are rebased onto 2.1's units, and the figures are recorded again for
       the new layout.
     - Sign-off's faults and record checks.
     - faults 12 of 12 pass; figures recorded (run 024)

Release 3.0
-----------

Release 3.0 is the 1 GHz grade of release 2.1 (plan, The 1 GHz grade). The review of its
plan read the limits, release 2.1's RTL, constraints, flow and run records, and worked
through ordinary operation, limits, errors, mode changes and the budgets. It found the
limits' periods, uncertainties, port budgets and modes right, and gave S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - Copies of the reset synchronizer's last stage break sign-off's crossing rule (a
       first stage feeds only the next flop), can leave the packer and the flit domain
       out of reset an edge apart, and do not shorten the path: copies at the loads move
       the 200 um wire into the settling cycle, copies at the first stage leave it where
       it was.
     - serious
     - One two-flop chain with both stages side by side at the centre of the logic
       region, its output into the tree that placement repair builds, and no change of
       the reset window (plan, Fixes by class).
     - Sign-off's crossings check. The reset class in the timing trial's table. The
       locked bench's reset window cases.
     - crossings pass; reset class +196.2 ps in the trial; bench passes (run 027)
   * - S2
     - A claim that release 3.0 can stand in for 2.1 at 800 MHz fails: its leakage and
       added cells do not fall with the clock, so it would draw about 80.5 to 81.4 mW
       there against 2.1's 78.4 mW goal, and its 30 ps setup uncertainty is not the
       38 ps of 800 MHz.
     - serious
     - Release 3.0 is signed off at 1 GHz only, and release 2.1 stays the 800 MHz
       release.
     - The README and the integration notes, which make no 800 MHz claim for 3.0. From
       releases 2.2 and 3.1 each grade has a layout and a sign-off of its own at its own
       constraints and power goal (run 030).
     - no such claim stands (README, integration notes)
   * - S3
     - A placement gate of -50 ps on ideal clocks misses the gate and tap lead on gated
       enables (about 95 ps), clock-path OCV on crossings (about 39 ps) and adverse skew
       at crossing registers (up to 80 ps), so a crossing at -50 ps placed can reach
       -170 ps routed, which the ECO stage cannot close on 512-bit buses.
     - serious
     - The placement stages model the three terms, measured on the trial's routed
       layout, as setup uncertainty on their paths (plan, Placement model of the clock
       tree). Timing is closed at the tree and route stages.
     - The trial's class table placed and routed. The slack of each stage in the run
       records.
     - placed +45.0 ps with the terms, routed +60.1 ps, ECO stage took no setup repair
       (run 027)
   * - S4
     - A goal fixed at 88.0 mW before the expected figure is derived can allow several
       mW more than the design needs.
     - minor
     - The goal is the figure derived from the first 1 GHz layout plus 2 mW, 85.6 mW
       (plan, Power of release 3.0).
     - Sign-off's goals check on ``power_mw``.
     - 84.07 mW against the 85.6 mW goal, goals pass (run 027)
   * - S5
     - The 289 ps enable margin was release 1.1's slack less an estimated 95 ps, and the
       218 ps read time the typical-only model's (240 ps with the derate), both stated as
       if measured.
     - minor
     - Both measured on the trial's routed layout, and read path figures marked as
       estimates.
     - The timing trial's record.
     - enable margin +185.6 ps, lead 90.5 to 92.8 ps, read time 239.8 ps, an estimate
       (run 026)
