viseu-ioa specification
=======================

viseu-ioa sits between a ring stop of the split-ring processor and one die-to-die
link adapter. It takes ring beats in four virtual channels (request, snoop, response,
writeback), orders them, packs each beat into a 512-bit flit with a per-channel
sequence number and sends it with ack/nak replay. In the other direction it checks and
unpacks flits into per-channel receive buffers and drains them onto the ring. An
address hazard table keeps a snoop from reaching the far ring ahead of an earlier
writeback to its line. The ports, flit format, sideband words and registers are in
the interface note. This note gives the behaviour.

Normal operation
----------------

Transmit
~~~~~~~~

* A ring beat is captured in the ring input register and written into its channel's
  staging FIFO of four beats. When a beat leaves staging, one ingress credit for its
  channel is returned on ``ring_in_credit``.
* A writeback's line address is entered in the hazard table when the first beat of
  the writeback is written into staging. A snoop that is written into staging records
  a mask of the hazard entries valid at that moment.
* In each flit cycle the arbiter chooses one channel head. A replay has priority over
  new beats, and new beats are taken by round robin over the channels. A channel head
  is eligible when the link is up and the peer's receive buffer has room for it.
  The first beat of a snoop message is also searched, in the same core cycle, against
  the hazard entries still set in its mask. A match removes the snoop channel from
  that cycle's arbitration. Later beats of a message are not searched.
* The chosen beat is given the channel's next sequence number and written into the
  packer register, and from there into the channel's replay buffer and the flit output
  register. The ack, nak and credit fields and the CRC are added between the replay
  multiplexer and the flit output register.
* Without contention the last beat of a message reaches ``flit_tx_data`` in at most 10
  core cycles after the core edge that samples it on ``ring_in``.
* The transmit path sends one flit per flit cycle, which is 0.5 flits per core cycle,
  with all four channels active.

Receive
~~~~~~~

* A flit is captured in the flit input register. Its CRC and sequence number are
  checked in the next flit cycle.
* A flit with a good CRC updates the peer's acks, naks and credits. If it carries a
  beat whose sequence number is the next one expected in its channel, the beat is
  written into the channel's receive buffer at the sequence number modulo 64.
* Each receive buffer is read in order for the ring. The buffers are written and read
  on alternate core cycles. Egress takes one beat per two core cycles, choosing by
  round robin among channels that hold a beat and a ring credit.
* When a beat leaves the receive buffer for the ring, the channel's credit count goes
  up by one. The count is sent in every flit to the peer, which may then send one more
  beat of that channel.

Sequence numbers, acks and replay
---------------------------------

Each channel has its own 7-bit sequence number, which starts at zero when the link
comes up. The replay window and the receive buffer are both 64 flits, so a
transmitter sends a new beat of channel ``c`` only when fewer than 64 of its flits are
unacknowledged and the peer's credit count for ``c`` is within 64 of the next
sequence number.

The receiver handles each flit as follows.

#. A flit with a bad CRC is dropped and counted. Nothing else in it is used.
#. A flit with a good CRC is dropped while the link is not up, as the receive side
   sees it (Link control).
#. Otherwise its ack, nak and credit fields are used. A count that lies outside the
   window of flits actually sent is ignored and counted as a protocol error, and the
   link is then restarted. Such a flit is dropped whole. No part of its beat is
   accepted and its sequence number is not checked, so it is neither a duplicate nor a
   gap. Release 1.0 still accepted its beat when its number was the one expected.
#. A sequenced flit whose number is the one expected is accepted.
#. A sequenced flit that is up to 64 behind the expected number is a duplicate. It is
   dropped, and an ack-only flit is sent so that a lost ack is repeated.
#. Any other sequenced flit shows a gap. It is dropped and counted, and if no nak is
   outstanding for the channel, a nak is sent. The nak stays outstanding until the
   next accepted flit of the channel.

A flit is stored at the flit edge after which it appears on ``flit_tx_data``. The counts
of a received flit are judged against the window that ends at the flits stored before
the cycle in which the flit is checked, which is the flit cycle after the edge that
samples it. A count that covers exactly the flit that the
block stores in that cycle is therefore out of window like any other: the flit is
dropped, the protocol error is counted, the count is not taken and the link is
restarted. A peer that keeps the protocol never sends one, because that flit has not
been sent yet. Release 2.0 dropped such a flit without a protocol error.

A nak for channel ``c`` makes the transmitter resend every unacknowledged flit of
``c``, oldest first, from the replay buffer. A nak that arrives while its channel is
being replayed starts another replay of the channel when the current one ends. A
channel whose oldest unacknowledged flit has waited ``REPLAY_TIMEOUT`` flit cycles (256
from reset) without any new ack is replayed the same way. A channel's replay timer
counts every flit cycle in which the channel has a numbered flit that is not
acknowledged, ``flit_tx_ready`` low included. It restarts at each new ack and whenever
a replay of the channel starts. After a stall longer than ``REPLAY_TIMEOUT``, a channel
can therefore be replayed twice in a row, and a channel with one unacknowledged flit three
times after a stall longer than three times ``REPLAY_TIMEOUT``. While the link is up, an
ack-only flit is sent whenever no flit has been sent for ``IDLE_ACK_INTERVAL`` flit cycles
(32 from reset), and when a duplicate has been received or a nak is waiting. The idle
interval must stay well under the replay timeout, so a lost ack is repeated before the
timeout fires. The interface note gives the values that each register allows (APB
registers).

The replay buffer keeps only the beat, channel, sequence number and last flag. The
counts and the CRC are made afresh when a flit leaves, so a replayed flit never
carries old counts.

Hazard table
------------

The hazard table is a circular queue of ``HAZARD_ENTRIES`` line addresses (40 built,
16 to 40 accepted), allocated and released in order.

* An entry is allocated when a writeback's first beat is written into staging.
* When the writeback's last beat is sent, the entry records the sequence number of
  its flit.
* The entry is released when the peer's credit count for the writeback channel covers
  that flit. The peer returns that credit only when the beat leaves its receive buffer
  for its ring, so a snoop that is released can never reach the far ring ahead of the
  writeback. A link ack frees only the replay buffer.
* Each staged snoop first beat carries a mask of the entries that were valid when it
  was written into staging. Releasing an entry clears its bit in every mask. The
  search at the head of the snoop channel compares the snoop's line address with the
  entries whose mask bits are set, so a snoop never waits for a later writeback, and a
  full table cannot be mistaken for an empty one.
* Writeback ingress credits outstanding never exceed the free entries, so the table
  never overflows. The writeback channel stalls at the ring when the table is full.

Link control
------------

The link is up only after a link-reset exchange over the sideband. Each side's link
state is one of down, clearing and up.

* A side enters clearing after its own core reset, when it receives ``LINK_REQ`` or
  ``LINK_REQ_ACK`` while up, when it finds a count out of window or a link word with a
  depth other than 64, or when ``link_enable`` is cleared. While not up, it sends no flits and drops every flit it receives.
* In clearing, the side finishes what it owes its own ring and resets its link state:

  - every beat in its receive buffers is delivered to its ring. A channel whose last
    delivered beat did not end its message is closed with an error beat (header all
    ones, data zero, last set), so the ring never waits for a second beat that will
    not come;
  - the replay buffers are emptied, and the hazard entries of writebacks whose last
    beat was sent are released, because those flits are lost. A beat counts as sent
    once the arbiter has chosen it and it has left staging. A restart loses it with the
    replay buffer even if the adapter has not taken it, and a writeback's hazard entry
    goes with it;
  - a message whose first beat was sent but whose last beat is still in staging is
    discarded from staging, and its hazard entry released when its last beat is
    dropped. Clearing ends only after that last beat has arrived on ``ring_in`` and
    been dropped. Writebacks that were not sent at all keep their hazard entries and staging
    slots, and are sent with new sequence numbers when the link is up again;
  - sequence numbers, acks and credit counts restart at zero in both directions.

* In down, the side sends ``LINK_REQ`` once, or ``LINK_REQ_ACK`` if it received the
  peer's request while up or clearing. It answers a ``LINK_REQ`` with
  ``LINK_REQ_ACK`` if it has not yet received an acknowledgement, and with
  ``LINK_ACK`` otherwise. It goes up when it has both received an acknowledgement
  (``LINK_ACK`` or ``LINK_REQ_ACK``) and sent one. A ``LINK_ACK`` received while up is
  ignored.
* Only an acknowledgement sent after the peer's latest request counts. An
  acknowledgement that arrives while the side is clearing is ignored, and a plain
  ``LINK_REQ`` received in down cancels an acknowledgement received before it, because
  the peer has started over. Without this rule an acknowledgement left over from before
  the peer's reset lets a side go up alone.
* A side that entered clearing for a protocol error sends ``LINK_ERROR`` before its
  ``LINK_REQ``.
* The exchange needs no repeats. A word is lost only when the receiving side is in
  reset, and that side sends its own ``LINK_REQ`` when its reset ends.
* No flit of the old link may arrive after the exchange. The adapter delivers a flit
  sent before a sideband word ahead of that word (integration notes, Adapter ordering),
  so every old flit reaches the far side while it is still down and is dropped there.
  The receive side is up from the edge that samples the acknowledgement completing its
  exchange (When a word takes effect), and a flit sampled on ``flit_rx_*`` at that edge
  or later is checked as a flit of the new link. Ahead of the word therefore means at
  least one flit edge (2 core cycles) earlier. Likewise a flit sampled at the edge that
  samples a word taking the link down, or later, is dropped without being counted.
* A core reset must last longer than a sideband round trip between the two agents, so
  that no word sent to the side before its reset arrives after the reset ends. The
  integration notes give the round trip in core cycles (Reset contract).

When a word takes effect
~~~~~~~~~~~~~~~~~~~~~~~~

Link control registers each sideband word at the ``sb_clk`` edge that samples it and
acts on the registered word at the next ``sb_clk`` edge, one sideband cycle (four core
cycles) later. The link state (``link_up``, ``link_clear``), the words that the side
sends in answer and the event counters that the word drives change at that edge.
Release 1.0 decoded the word at the port and acted at the edge that sampled it.

The receive side does not wait for that edge. It takes its link state from link
control's next state, the value that ``link_up`` takes at the coming sideband edge, so
it judges a flit sampled together with a word exactly as release 1.0 did. The transmit
side offers flits only while ``link_up`` is high, so it starts and stops sending one
sideband cycle later than in release 1.0.

Link control's next state also goes down at once for the side's own causes, a count
out of window or ``link_enable`` cleared. The receive side judges a flit in the flit
cycle after the edge that samples it, and drops it if the next state is down at the
end of that cycle. For a count out of window the next state goes down at the second
flit edge after the edge that samples the flit, so the flit sampled at the first flit
edge after it is still used. For ``link_enable`` it goes down at the ``core_clk`` edge
at which the register's new value takes effect, so the first flit dropped is the one
sampled one or two flit edges before the sideband edge at which ``link_up`` falls. ``link_up`` follows at the next
sideband edge, so the drops start at most one sideband cycle before ``link_up`` falls.
Release 1.0 still used those flits.

What a core reset loses
~~~~~~~~~~~~~~~~~~~~~~~

A core reset of one die clears everything the agent holds: staged beats, replay
buffers, receive buffers, hazard entries and counts. Flits in flight in either
direction are dropped. The peer then delivers every beat already in its receive
buffers to its ring and closes any message cut in half with an error beat, drops the
flits still in its replay buffer and releases their hazard entries. Writebacks that
the peer had not yet sent survive and are sent after the exchange. Snoops held at the
peer are released only by writebacks that are delivered.

When the chip breaks a link rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two rules above, adapter ordering and the reset length, are the chip's to keep. The
block does not check them. Where a break brings the block a flit or a link word that
does not fit its state, it reacts as below and otherwise carries on. The table for each
link word in each state is in the interface note (Link words by state).

.. list-table::
   :header-rows: 1

   * - What reaches the block
     - What it does
   * - A flit with a good CRC while the link is down or clearing
     - Drops it. Its counts are not used, and nothing is counted, acked or naked. This
       is also what happens to an old flit when the ordering rule is kept.
   * - After the exchange, an old flit whose ack or credit count lies outside the new
       link's window
     - Sends ``LINK_ERROR`` with code 1, counts a protocol error and restarts the link.
       The flit is dropped whole, whatever its sequence number. None of its beat reaches
       the ring, the expected number stays, and no sequence error or nak follows. A
       message already open on the ring is closed with an error beat while clearing, as
       at any restart. Further such flits that arrive before the restart takes effect
       are dropped the same way. Each is counted as a protocol error, and
       ``LINK_ERROR`` is sent once.
   * - After the exchange, an old flit with counts inside the window, 1 to 63 ahead of
       the expected sequence number
     - Drops it as a gap, counts it in ``SEQUENCE_ERROR_COUNT`` and naks the channel.
       The link stays up.
   * - After the exchange, an old flit with counts inside the window, up to 64 behind
       the expected sequence number
     - Drops it as a duplicate and answers with an ack-only flit. Nothing is counted.
   * - ``LINK_ACK`` or ``LINK_ERROR`` while up, or an acknowledgement while clearing
     - Ignores it. Nothing is counted. The request in a ``LINK_REQ_ACK`` received while
       clearing is kept and answered when clearing ends.
   * - ``LINK_ACK`` in down before the block has sent an acknowledgement
     - Keeps it, does not answer it, and counts nothing. It does not bring the block
       up, because the block sends an acknowledgement only in answer to a request, and
       a plain ``LINK_REQ`` cancels it.
   * - ``LINK_REQ_ACK`` while up
     - Takes it as a new request: clearing, then ``LINK_REQ_ACK``. This costs an extra
       exchange and the flits in flight.

Two breaks cannot be told from correct traffic, and only the rules prevent them:

* An old flit that reaches the block after the exchange with the expected sequence
  number and counts inside the new link's window is accepted as a flit of the new link.
  Its beat reaches the ring. The peer's own flit of that number then arrives as a
  duplicate and is dropped, and the block's ack covers it, so it is lost without a
  trace. Only if that ack reaches the peer before the peer has sent its flit does the
  peer find it out of window (the model's L1).
* A ``LINK_REQ_ACK`` from before the block's reset that reaches it in down after its new
  ``LINK_REQ`` is taken as the answer to it, and the block goes up while the peer may
  still send flits of an earlier link (the model's L2). A ``LINK_ACK`` from before the
  reset that arrives while the block waits for the answer to its own ``LINK_REQ_ACK``
  likewise brings it up early.

Clocks and resets
-----------------

* ``core_clk`` runs the ring ports, arbitration, hazard table and receive buffers.
  ``flit_clk`` (core/2) runs the flit ports, the packer output, the replay buffers
  and the flit input and check stages. ``sb_clk`` (core/4) runs the sideband port and
  link control. ``apb_clk`` runs only the APB bridge.
* All three core-derived clocks leave the root through matched clock gates. An enable
  counter on ``core_clk`` enables the flit gate every second and the sideband gate
  every fourth core cycle. The core gate is enabled by a register that is 1 from
  reset on. ``scan_mode`` drives the test enables of all three gates, which bypasses
  the division in scan shift.
* The core logic takes its "next core edge is a flit edge" enable from the same
  counter, so paths among the three clocks are timed as synchronous.
* Each macro pair has a clock gate of its own, so its clock runs only in the cycles that
  access it. The gate's enable is the pair's access enable: a write or a replay read for
  a replay pair, a write or an egress read for a receive pair. ``scan_mode`` drives its
  test enable, as at the root gates. The macros keep their own enable on the same
  signal. A closed gate leaves a macro holding its read data exactly as its enable low
  does, so the buffers behave as in release 1.1 and no read path changes.
* The gate stands beside its pair and drives the pair's two clock pins through a tap
  buffer, because the gate alone gives too slow an edge. The branch from the root feeds
  the gates, and the tree is balanced with gate and tap counted, so each macro's clock
  arrives with the registers it talks to. The plan gives the tap and the timing of the
  enable (Memory clock gates, Memory clock gate enables).
* Link control takes ``sb_rx_valid`` and the bits of ``sb_rx_data`` that it reads into
  ``sb_clk`` registers, so the sideband inputs end at sideband registers and link
  control's next state, which the flit domain reads, depends on registers alone. No
  path among the three clocks needs a timing exception.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades with the same function, outline and pins.
Release 2.2 is the 800 MHz grade and release 3.1 the 1 GHz grade, both built from one
tree. Each layout is signed off at its own grade only. The setup uncertainty is 3% of each period and the hold
uncertainty 10 ps, and each port budget keeps the share of its clock's period that it has
at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz (release 2.2)
     - 1 GHz (release 3.1)
   * - Periods of ``core_clk``, ``flit_clk``, ``sb_clk``, ``apb_clk``
     - 1.25, 2.5, 5.0, 10 ns
     - 1.0, 2.0, 4.0, 10 ns
   * - Setup uncertainty
     - 38, 75, 150, 300 ps
     - 30, 60, 120, 300 ps
   * - Ring ports, ``div_align`` and ``core_rst_n``, in and out
     - 560 ps
     - 448 ps
   * - Flit ports, in and out
     - 1.25 and 1.10 ns
     - 1.00 and 0.88 ns
   * - Sideband ports, in and out
     - 2.25 ns
     - 1.80 ns
   * - APB ports, in and out
     - 5.0 ns
     - 5.0 ns
   * - APB crossings, maximum delay without clock latency
     - 1.25 ns
     - 1.0 ns
   * - Scan shift, ``core_clk`` and ``apb_clk``
     - 100 MHz, 5.0 ns at every port
     - 100 MHz, 5.0 ns at every port

Cycle counts (latency, throughput, the reset and alignment windows) are the same in both
grades, so their times scale with the core period.

Reset
~~~~~

* ``core_rst_n`` resets the core, flit and sideband domains through a synchronizer on
  ``core_clk``. While it is asserted, the enable counter is held at a fixed phase and
  both divided clocks run at the core rate, so the flit and sideband domains are
  reset and no register is left unknown. It must be held low for at least 16 core
  cycles.
* When the core reset ends, the enable counter runs freely. The flit and sideband
  domains stay in reset until the first ``div_align`` pulse after the core reset has
  been applied and the divided clocks have their aligned phase, so the sideband is
  never used before the two dies' dividers agree. The first sideband word that the
  block takes after a core reset is the one sampled at edge 8 of that pulse (interface
  note, Divided clocks at the boundary). The top must send ``div_align``
  after every core reset, at least four core cycles after ``core_rst_n`` rises so
  that the reset synchronizer has released. A ``div_align`` pulse sampled at edge 1 of a
  core reset (the edges are numbered as in the table below) still acts and can move the
  divided edge of edge 3 to edge 4. A pulse sampled from edge 2 on is ignored.
* ``apb_rst_n`` resets the APB bridge alone. Traffic and the configuration are left as
  they are. It must be held low for at least four ``apb_clk`` cycles.
* Every register is reset synchronously, because the kit's scan flops have no
  asynchronous reset.
* No port accepts a transfer while the logic behind it is in reset. The ring ports
  ignore ``ring_in_valid`` and ``ring_out_credit`` while the core domain is in reset.
  The flit and sideband inputs are ignored while their domains are in reset. A
  sideband word sampled at the last ``sb_clk`` edge before the sideband domain's reset
  takes effect is lost as well, because link control would act on it only at the next
  edge (release 1.0 still acted on it). APB accesses to the core registers end at once
  with ``apb_pslverr`` while the core domain is in reset.
* The divided domains are reset at their first edge after the synchronizer's output
  rises, the same edge at which the core domain is reset, and the ports fall quiet a
  few edges into the reset. The table numbers the ``core_clk`` edges that sample
  ``core_rst_n`` low from 1, for the two phases that the flit clock can have. A beat
  can be transferred at a flit edge only while ``flit_tx_valid`` is high just before
  it.

  .. list-table::
     :header-rows: 1

     * - Edge
       - Flit edges at 1 and 3
       - Flit edges at 2 and 4
     * - 1, 2
       - The synchronizer takes the reset. Every domain runs as before, and a beat
         offered at edge 1 or 2 is a normal transfer.
       - The same.
     * - 3
       - The core and flit domains are reset, and the sideband domain where edge 3 is
         a sideband edge. ``flit_tx_valid`` is low after this edge. The beat that it showed before the edge is no longer held by
         the block.
       - The core domain is reset. Edge 3 is no flit edge, so ``flit_tx_valid`` keeps
         the value of edge 2.
     * - 4
       - ``flit_tx_valid`` stays low. From this edge both divided clocks run at the core
         rate for the rest of the reset.
       - The flit and sideband domains are reset, and ``flit_tx_valid`` is low after this
         edge. The beat that it showed before the edge is no longer held by the block.
     * - 5 on
       - Low for the rest of the reset.
       - Low for the rest of the reset.

  ``sb_tx_valid`` falls at the first sideband edge from edge 3 on: at edge 3 where edge 3
  is a sideband edge, and otherwise at edge 4. The packer register is reset at edge 3 and no flit edge comes
  between its reset and the flit domain's, so the block never offers a beat that the
  reset has dropped. The beat on the port at edge 3 or 4 is one that the block no
  longer holds, so the adapter must take no flit and no sideband word from the third
  edge that samples ``core_rst_n`` low (integration notes, Reset contract). Release 2.0
  reset the divided domains one divided edge later, and ``flit_tx_valid`` could stay
  high until the fifth edge.
* A reset ends at the first ``core_clk`` edge that samples ``core_rst_n`` high, as
  seen at the port.
* Ring credits start at zero on both sides. The block accepts egress credits from
  the first cycle after its reset ends, and sends its first ingress credits no earlier
  than 16 core cycles after its reset ends (18 in this design, 16 after the reset
  synchronizer releases), so a ring stop whose reset ends up to 15 cycles later still
  sees them. The ring stop must do the same.

APB bridge
----------

The configuration has one copy, in the core domain. An APB access raises a request
level that is synchronized into the core domain, where the access is performed once
on the request's rising edge. The acknowledge level returns through a synchronizer,
and the request and acknowledge both fall before the next access starts. After a core
reset the core side waits for the request to be low before it takes a new one, so a
request that was pending across the reset is never performed late. Event counters
count in the domain of their event and are read through the same handshake.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``ring_ingress``
     - core
     - ring input register, four staging FIFOs of four beats, ingress credits
   * - ``hazard_table``
     - core
     - line address queue, snoop masks, search
   * - ``tx_arbiter``
     - core
     - round robin with link credits, replay priority and the hazard hold
   * - ``flit_packer``
     - core, flit
     - packer register, sequence numbers, count insertion, CRC, flit output register,
       port valid register
   * - ``replay_buffer``
     - flit
     - two macros and their clock gate per channel, go-back-N replay on nak or timeout
   * - ``rx_unpacker``
     - flit, core
     - flit input register, CRC and sequence check, acks and naks
   * - ``rx_buffer``
     - core
     - two macros and their clock gate per channel, write and read phases, credit counts
   * - ``ring_egress``
     - core
     - channel arbitration with ring credits, error beats, output register
   * - ``link_ctrl``
     - sb
     - sideband input register, link state machine and sideband messages
   * - ``apb_regs``
     - apb, core
     - APB bridge, handshake, registers and counters
   * - ``clock_reset``
     - core
     - root clock gates, enable counter, alignment, reset synchronizers
