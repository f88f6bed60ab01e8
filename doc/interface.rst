Interface
=========

viseu-ioa has four ports besides its clocks: the ring stop on the north edge, the
link adapter's flit and sideband ports on the south edge, and APB on the west edge.
This note gives everything that is seen at them. The behaviour behind the ports is in
the specification.

Ports
-----

All ports are sampled or driven at the rising edge of the clock named in the table.
Budgets count from the mean clock arrival at the block's registers. They are the 1 GHz
grade's (release 3.1). The 800 MHz grade's (release 2.2) are in the specification (Speed grades).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Input / output budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 1 GHz core clock
   * - ``apb_clk``
     - in
     - 1
     -
     -
     - 100 MHz APB clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - 448 ps
     - Core reset, active low, for the core, flit and sideband domains
   * - ``apb_rst_n``
     - in
     - 1
     - apb_clk
     - 5.0 ns
     - APB bridge reset, active low
   * - ``div_align``
     - in
     - 1
     - core_clk
     - 448 ps
     - One-cycle pulse that sets the phase of the divided clocks
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     -
     - Scan shift enable, scan mode (low in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - core_clk, apb_clk
     -
     - Scan chains; chain 7 is on ``apb_clk``
   * - ``ring_in_valid``
     - in
     - 1
     - core_clk
     - 448 ps
     - A beat is on ``ring_in_*`` this cycle
   * - ``ring_in_vc``
     - in
     - 2
     - core_clk
     - 448 ps
     - Virtual channel of the beat
   * - ``ring_in_last``
     - in
     - 1
     - core_clk
     - 448 ps
     - Last beat of its message
   * - ``ring_in_hdr``, ``ring_in_data``
     - in
     - 64, 256
     - core_clk
     - 448 ps
     - Beat header and data
   * - ``ring_in_credit``
     - out
     - 4
     - core_clk
     - 448 ps
     - One-cycle pulse per channel, one beat credit to the ring stop
   * - ``ring_out_valid``, ``ring_out_vc``, ``ring_out_last``
     - out
     - 1, 2, 1
     - core_clk
     - 448 ps
     - Egress beat, as for ingress
   * - ``ring_out_hdr``, ``ring_out_data``
     - out
     - 64, 256
     - core_clk
     - 448 ps
     - Egress beat header and data
   * - ``ring_out_credit``
     - in
     - 4
     - core_clk
     - 448 ps
     - One-cycle pulse per channel, one beat credit from the ring stop
   * - ``flit_tx_valid``, ``flit_tx_data``
     - out
     - 1, 512
     - flit_clk
     - 0.88 ns
     - Transmit flit. From release 1.1 each bit leaves a flit_clk register through
       buffers and the inverter of the register's output only. ``flit_tx_valid``
       passed buffers alone in release 1.1, and from release 2.0 it also passes the
       inverter of its scan flop's output. The flit stays on the port until the adapter
       takes it, unless the link goes down.
   * - ``flit_tx_ready``
     - in
     - 1
     - flit_clk
     - 1.00 ns
     - The adapter takes the flit at this flit edge
   * - ``flit_rx_valid``, ``flit_rx_data``
     - in
     - 1, 512
     - flit_clk
     - 1.00 ns
     - Receive flit, always taken
   * - ``sb_tx_valid``, ``sb_tx_data``
     - out
     - 1, 32
     - sb_clk
     - 1.80 ns
     - Sideband word to the adapter
   * - ``sb_rx_valid``, ``sb_rx_data``
     - in
     - 1, 32
     - sb_clk
     - 1.80 ns
     - Sideband word from the adapter
   * - ``apb_*``
     - in, out
     - 1 to 32
     - apb_clk
     - 5.0 ns
     - AMBA APB (psel, penable, pwrite, paddr[11:0], pwdata, prdata, pready, pslverr)

Channels are numbered 0 request, 1 snoop, 2 response and 3 writeback, on every port
and in every field.

Divided clocks at the boundary
------------------------------

``flit_clk`` is ``core_clk`` divided by 2 and ``sb_clk`` is ``core_clk`` divided by 4.
They are not ports. The adapter derives the same phases from ``div_align``, which the
top sends to both.

Number the ``core_clk`` rising edge that samples ``div_align`` high as edge 0. From
edge 8 on, ``flit_clk`` rises exactly at the even-numbered edges and ``sb_clk`` at the
edges that are multiples of 4. Between edge 0 and edge 8 a divided clock can have one
long period, of at most three extra core cycles, and never a short one. A pulse that
finds the phase already right changes nothing. Flit and sideband outputs change only
after their own clock's edges, and flit and sideband inputs are sampled only at them.

After a core reset the flit and sideband domains wait for the first pulse. The first
sideband word that the block takes is the one sampled at edge 8 of that pulse. A word
sampled at any earlier edge, edge 4 included, is ignored. This holds for every
distance from the end of the reset to the pulse that the integration notes allow
(four core cycles or more), so the adapter sends its first word for edge 8 or later.
Release 2.0 ignored the word at edge 8 too when the pulse came a multiple of four core
cycles after the reset.

A pulse that moves the phase means that the block and the adapter had found different
phases, so the two sides cannot agree on the divided edges between edge 0 and edge 8.
No transfer is defined there, and the adapter should neither offer nor take a flit or
a sideband word at an edge in that window. In the window the block keeps these rules:

* Flit and sideband outputs change only after the block's own divided edges. A flit
  period is never shorter than two core cycles, and a sideband period never shorter
  than four.
* The block keeps its link state. It does not restart the link for the pulse, and its
  sequence numbers, acks and replay buffers stay as they were.
* Inputs are sampled at the block's own edges only.

A flit that crosses the port in the window anyway can be lost or seen twice. A
repeat is dropped as a duplicate. A sequenced flit that is lost shows a gap at the
receiver with the next flit of its channel and is replayed after the nak, or after
the replay timeout if it was the channel's last. A lost ack-only flit is repeated by
the idle ack. A sideband word lost in the window is not repeated, and the link is then
recovered only by a restart, with ``link_enable`` cleared and set again at both agents.

Ring ports
----------

A beat is transferred in every ``core_clk`` cycle in which ``ring_*_valid`` is high.
The sender must hold a credit for the beat's channel, so there is no ready signal.
A message is one or two beats. Beats of one channel are in order and belong to one
message at a time, while beats of different channels may be interleaved.

The block holds four staging slots per channel for ingress beats. Each ingress credit
pulse on ``ring_in_credit[c]`` allows the ring stop to send one beat of channel ``c``.
Each egress credit pulse on ``ring_out_credit[c]`` allows the block to send one beat of
channel ``c``. The ring stop may hold at most 255 egress credits outstanding per channel,
because the block counts no more and drops further pulses. Both sides start with no
credits after a core reset.

The header is opaque to the block except for the line address, which is
``hdr[39:0]`` (physical address bits 45:6). The hazard table compares these 40 bits.

Flit format
-----------

Each flit is 512 bits. A flit with ``seq_valid`` set carries one ring beat, is
sequenced in its channel and is kept for replay. A flit with ``seq_valid`` clear is an
ack-only flit, which carries only the counts and is neither sequenced nor stored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 255:0
     - ``data``
     - Beat data
   * - 319:256
     - ``header``
     - Beat header
   * - 320
     - ``seq_valid``
     - The flit carries a beat
   * - 322:321
     - ``channel``
     - Channel of the beat
   * - 323
     - ``last``
     - Last beat of its message
   * - 330:324
     - ``sequence``
     - Sequence number of the beat in its channel, modulo 128
   * - 358:331
     - ``ack[c]``
     - For channel ``c`` at bits ``331 + 7c`` up: flits of this channel that the sender of the flit has received in order, modulo 128
   * - 362:359
     - ``nak[c]``
     - Replay channel ``c`` from ``ack[c]``
   * - 390:363
     - ``credit[c]``
     - For channel ``c`` at bits ``363 + 7c`` up: beats of this channel that have left the sender's receive buffer for its ring, modulo 128
   * - 495:391
     - reserved
     - Sent as zero and ignored
   * - 511:496
     - ``crc``
     - CRC-16 over bits 495:0

An ack-only flit has bits 330:0 zero.

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), starts at 0xFFFF, takes
bit 495 first and bit 0 last, and has no reflection and no final inversion. For each
data bit ``d``: ``feedback = crc[15] ^ d``, then ``crc = {crc[14:0], 0}``, and if
``feedback`` is set ``crc ^= 0x1021``.

The ack, nak and credit fields are filled in as the flit leaves the block, for new and
replayed flits alike, so a replayed flit carries the current counts and never older
ones. Counts are cumulative, so a lost flit loses no state. Because the link keeps
flits in order, the counts that a receiver sees never go backwards.

Sideband messages
-----------------

One 32-bit word can be sent in each ``sb_clk`` cycle. Bits 31:28 hold the type and
bits 7:0 the argument. Other bits are zero and are ignored on receipt.

The block samples ``sb_rx_valid`` and bits 31:28 and 7:0 of ``sb_rx_data`` into
registers of link control at every ``sb_clk`` edge, with the input budget of the port
table, and acts on the word at the next ``sb_clk`` edge, one sideband cycle (four core
cycles) later. A word that it sends in answer leaves on ``sb_tx_*`` from that edge.
Release 1.0 acted and answered at the sampling edge.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Argument
     - Meaning
   * - 1
     - ``LINK_REQ``
     - receive buffer depth (64)
     - The sender has cleared its link state and asks the peer to do the same
   * - 2
     - ``LINK_ACK``
     - receive buffer depth (64)
     - The sender has cleared its link state and has seen the peer's request
   * - 3
     - ``LINK_REQ_ACK``
     - receive buffer depth (64)
     - Both of the above in one word
   * - 4
     - ``LINK_ERROR``
     - error code
     - The sender found a protocol error and is restarting the link

Words of other types are ignored and counted as protocol errors. Error code 1 is a
count out of window, and code 2 a depth other than 64 in a link message.

Link words by state
~~~~~~~~~~~~~~~~~~~

What the block does with each word it receives, with a depth of 64, while
``link_enable`` is set. A link word with another depth is a protocol error in every
state: it is counted, and the block sends ``LINK_ERROR`` with code 2 and goes to
clearing, or stays there. While ``link_enable`` is clear, the block stays down and
drops every word; one with another depth is still counted, but no ``LINK_ERROR`` is sent.
A request that reaches the block while it is still clearing is kept as in the table. It is
answered with ``LINK_REQ_ACK`` if ``link_enable`` is set before clearing ends, and dropped
if clearing ends first. While ``link_enable`` is clear the block sends no word, so the
peer stays up until the block's ``LINK_REQ`` after ``link_enable`` is set.

.. list-table::
   :header-rows: 1

   * - Word
     - Down
     - Clearing
     - Up
   * - ``LINK_REQ``
     - Answered with ``LINK_REQ_ACK``. Cancels an acknowledgement received before it.
     - Kept, and answered with ``LINK_REQ_ACK`` when clearing ends
     - Clearing, then ``LINK_REQ_ACK``
   * - ``LINK_REQ_ACK``
     - Answered with ``LINK_ACK``, and the block goes up
     - The request is kept as for ``LINK_REQ``, the acknowledgement dropped
     - Clearing, then ``LINK_REQ_ACK``
   * - ``LINK_ACK``
     - Kept, not answered. The block goes up if it has sent an acknowledgement since
       entering down.
     - Dropped
     - Ignored
   * - ``LINK_ERROR``
     - Ignored
     - Ignored
     - Ignored
   * - A flit with a good CRC and counts inside the window
     - Dropped
     - Dropped
     - Checked for its sequence number (specification, Sequence numbers, acks and replay)
   * - A flit with a good CRC and an ack or credit count outside the window
     - Dropped
     - Dropped
     - Dropped whole, counted as a protocol error, then ``LINK_ERROR`` with code 1 and
       clearing. Release 1.0 accepted its beat if its sequence number was the one expected.

None of the words is counted. A flit with a good CRC that arrives while the block is down or
clearing is dropped without being counted. The receive side counts as up from the
``sb_clk`` edge that samples the word bringing the block up, and a flit sampled on
``flit_rx_*`` at that edge is checked as a flit of the new link. A flit sampled at the edge
that samples a word taking the block down is dropped. The rest of the block follows one
sideband cycle later: its link state and event counters, and the transmit side, which
starts or stops offering flits (specification, When a word takes effect).

APB registers
-------------

Every register is 32 bits wide and sits in the core domain. Reads of unused bits
return zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5649_0001
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``link_enable``: when clear, the link is taken down and stays down
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - bits 1:0 link state (0 down, 1 clearing, 3 up); bits 13:8 hazard entries in use
   * - 0x00C
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x0000_0100
     - bits 11:0 replay timeout in flit cycles (256), 1 to 4095. A write takes effect at
       once: the running timer is compared with the new value.
   * - 0x010
     - ``IDLE_ACK_INTERVAL``
     - RW
     - 0x0000_0020
     - bits 7:0 flit cycles without a sent flit before an ack-only flit (32), 1 to 255. A
       write takes effect at once: the running timer is compared with the new value.
   * - 0x020
     - ``CRC_ERROR_COUNT``
     - RC
     - 0
     - bits 15:0 received flits with a CRC error
   * - 0x024
     - ``SEQUENCE_ERROR_COUNT``
     - RC
     - 0
     - bits 15:0 received flits dropped for a sequence gap
   * - 0x028
     - ``REPLAY_COUNT``
     - RC
     - 0
     - bits 15:0 replays started, by nak or by timeout
   * - 0x02C
     - ``LINK_RESET_COUNT``
     - RC
     - 0
     - bits 15:0 times the link came up
   * - 0x030
     - ``HAZARD_HOLD_COUNT``
     - RC
     - 0
     - bits 15:0 core cycles with the link up in which the first beat at the head of the
       snoop channel matches an earlier writeback's entry, whether or not it could
       otherwise be sent
   * - 0x034
     - ``PROTOCOL_ERROR_COUNT``
     - RC
     - 0
     - bits 15:0 protocol errors (counts out of window, bad sideband words)

RC registers are counters. Reads leave them unchanged. They count in the domain where the
event occurs, stop at 0xFFFF, and are cleared by any write. A write to ``ID`` or
``STATUS`` and any access to an unused address completes with ``apb_pslverr`` and changes
nothing. While the core domain is in reset, every access completes in its first access
cycle with ``apb_pslverr`` and read data zero. The bridge stays in reset for two
``apb_clk`` cycles after ``apb_rst_n`` rises, and an access started in those cycles, one
during a core reset included, ends up to two ``apb_clk`` cycles later than its first
access cycle.

Neither timer register may be 0. ``IDLE_ACK_INTERVAL`` 0 sends an ack-only flit in every
free flit cycle. ``REPLAY_TIMEOUT`` must exceed the ack round trip, from a flit leaving
``flit_tx_data`` to the peer's flit that carries its ack arriving on ``flit_rx_data``, plus
the peer's ``IDLE_ACK_INTERVAL``, all in flit cycles. A smaller value, 0 included, replays
a channel without end.

An APB access takes at least two ``apb_clk`` cycles for the request and acknowledge
handshake with the core domain, so ``apb_pready`` is low in the first access cycle
unless the core domain is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A snoop and an earlier writeback to one line
     - The snoop waits at the head of the snoop channel until the peer's credit count for the writeback channel covers the writeback's last flit, so it reaches the far ring after the writeback.
   * - A snoop and a later writeback to one line
     - The snoop does not wait for it. The writeback may reach the far ring before or after the snoop; the order is free.
   * - A snoop and an earlier writeback to another line
     - The snoop does not wait; the order between channels is free.
   * - Two messages in one channel
     - Kept in ring order, on the link and at the far ring.
   * - Messages in different channels, other than the snoop and writeback case
     - The order is free.
   * - Flits of several channels ready in one flit cycle
     - Replays go first, then new flits by round robin over channels; an ack-only flit goes only when neither is ready. Replays of several channels run one at a time, the lowest-numbered pending channel first.
   * - Egress beats of several channels ready
     - Round robin over channels that hold both a beat and a ring credit.
   * - An APB access and a counter event in one cycle
     - A read returns the value before the event. A clearing write wins over the event.
   * - An APB write to a register that the core domain updates
     - Only counters are updated by the core domain; the write clears them.
   * - A core reset during an APB access
     - The access ends with ``apb_pslverr``, and a write may or may not have taken effect. A write never takes effect after the reset ends. The bridge learns of the reset through two synchronizers, so an access that the core domain had already performed can still end normally, with its own result, up to three ``apb_clk`` cycles after the core domain is reset at the third ``core_clk`` edge that samples ``core_rst_n`` low.
   * - An APB reset during an APB access
     - A write that reached the core domain takes effect once; one that did not never does.
   * - A link message and a core reset
     - A word that arrives while the sideband domain is in reset is ignored, and the exchange recovers because every side repeats its request after its own reset.
   * - A flit and the word that brings the block up, sampled at one edge
     - The flit is checked as a flit of the new link. An old flit must be sampled at least one flit edge earlier (integration notes, Adapter ordering).
   * - An old flit after the exchange
     - With counts outside the window, dropped whole, and the link restarts with ``LINK_ERROR`` code 1. With counts inside it, taken as a flit of the new link: accepted if its sequence number is the expected one, dropped as a gap or a duplicate otherwise (specification, When the chip breaks a link rule).
