Integration notes
=================

viseu-ioa is delivered as a hardened block that sits between one ring stop and one
die-to-die link adapter, so each die carries two of them. Its ports, budgets and
boundary timing are given in the interface note, and its behaviour in the
specification. These notes give what the chip must provide around the block and what
it receives with it. Figures name the run that gave them.

The block comes in two speed grades with the same function, outline, ports and pins,
built from one tree on two layouts: release 3.1 at 1 GHz and release 2.2 at 800 MHz (run
030). Each layout is signed off at its own grade only, and neither is offered at the
other's. The clocks and budgets below are the 1 GHz grade's, and the specification
(Speed grades) gives both. Releases 3.0 (run 028) and 2.1 (run 025) had the same function
but for the four fixes that the README lists.

Release 2.0 (run 020) is a
new netlist and layout with release 1.1's function, in the outline and with the ports
and pins of release 1.0. Release 1.1 (run 017) was an ECO on the layout of release 1.0
(run 009, commit 449a29f). Where the note compares releases, it names the run of each.

Placement
---------

The outline is fixed (the plan, section Outline):

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Block outline (die)
     - 0, 0
     - 309.312, 207.630
     - 309.312 x 207.630
   * - Core
     - 2.160, 2.160
     - 307.152, 205.470
     - 304.992 x 203.310

The core lies 2.16 um (eight rows) inside the outline on every side. The pins sit on
three edges, facing what they connect to. Each bus runs from bit 0 at its west or south
end. Positions are pin centres from the block's origin, as in handoff/viseu_ioa.lef.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, west to east or south to north
     - Span (um)
     - Pitch (um)
   * - North
     - M5
     - ``ring_in_valid``, ``ring_in_vc``, ``ring_in_last``, ``ring_in_hdr``,
       ``ring_in_data``, ``ring_in_credit`` (the ring stop's order)
     - x 130.668 to 198.636
     - 0.192 or 0.240
   * - North
     - M5
     - ``ring_out_*`` in the same order
     - x 202.668 to 305.148
     - 0.288 or 0.336
   * - South
     - M5
     - ``flit_tx_valid``, ``flit_tx_data``, ``flit_tx_ready``
     - x 50.796 to 100.044
     - 0.096
   * - South
     - M5
     - ``sb_tx_valid``, ``sb_tx_data``, ``sb_rx_valid``, ``sb_rx_data``
     - x 148.428 to 160.908
     - 0.192
   * - South
     - M5
     - ``flit_rx_valid``, ``flit_rx_data``
     - x 229.308 to 278.460
     - 0.096
   * - West
     - M4
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, ``div_align``,
       ``core_rst_n``
     - y 83.676 to 101.916
     - 0.96
   * - West
     - M4
     - ``core_clk``
     - y 103.836
     -
   * - West
     - M4
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - y 105.756 to 184.476
     - 0.96

The top's die-crossing buses use every third M7 track over the block (Routing over the
block), so the block must sit in phase with the top's M7 grid. M7 is vertical, at the
kit's pitch of 0.064 um and offset of 0.016 um. The block's M7 tracks lie at
x = 0.016 + 0.064 k um from its origin and the top owns those with k mod 3 = 2. The top
keeps the kit's grid and reserves the same phase of it, the tracks at
x = 0.016 + 0.064 j um from the top's origin with j mod 3 = 2. The block is then placed
as follows:

* Its origin lies at x = 0.192 n um in the top (n whole), so that its track k falls on
  the top's track j = k + 3n. Since 0.192 um is also four M5 pitches, the north and
  south pins stay on the top's M5 tracks. Another phase of the top's reservation would
  need the origin 0.064 or 0.128 um off this grid, which puts the M5 pins between the
  top's M5 tracks.
* Its origin lies at y = 0.048 m um (m whole), which keeps the west pins on the top's
  M4 tracks.
* It is placed in orientation R0. A flip about the vertical axis moves every M7 track
  half a pitch (0.032 um) off the grid, and a flip about the horizontal axis swaps the
  ring and link edges.

Routing over the block
----------------------

* The block routes signals on M1 to M7. M8 and M9 carry its power mesh, and the top
  routes no signal over the block on those layers.
* On M7 the block uses two of every three tracks and leaves every third track, over
  the whole block, to the top's die-crossing buses. With track k at
  x = 0.016 + 0.064 k um from the block's west edge, the top owns the tracks with
  k mod 3 = 2, 1,611 of the 4,833 that cross the block. The block puts no wire
  and no via on them. The LEF obstructs M1 to M6, M8 and M9 over the whole block, and
  M7 in 0.096 um strips over the block's own tracks, which leaves 0.096 um free around
  each of the top's.
* The block's timing is signed off without the top's wires on those tracks. Their
  coupling to the block's M6 and M7 wires belongs in the chip's flat timing.

Clocks
------

Two clocks enter the block, and two more are made inside it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Ports timed on it
   * - ``core_clk``
     - port, from the uncore PLL
     - 1 GHz
     - ``ring_*``, ``core_rst_n``, ``div_align``, scan chains 0 to 6
   * - ``flit_clk``
     - inside, ``core_clk`` / 2
     - 500 MHz
     - ``flit_*``
   * - ``sb_clk``
     - inside, ``core_clk`` / 4
     - 250 MHz
     - ``sb_*``
   * - ``apb_clk``
     - port, asynchronous to ``core_clk``
     - 100 MHz
     - ``apb_*``, scan chain 7

* ``flit_clk`` and ``sb_clk`` leave the root through clock gates matched with the core
  gate, and each is high for one core half period (500 ps). They are not ports. The
  top declares them on the block's ``core_clk`` pin to time the flit and sideband ports
  (Latency file), and the adapter makes its own from ``div_align``.
* Both clocks that enter must run while their resets are asserted, because all
  registers are reset synchronously.
* Every crossing between ``apb_clk`` and ``core_clk`` passes a synchronizer or a
  handshake inside the block, so the top needs no relation between them.
* In scan shift, ``scan_mode`` opens the three root gates, so the flit and sideband
  registers run on ``core_clk`` without division (Scan).
* From release 2.0 each macro pair takes its clock through a gate of its own behind the
  root gates (the plan, Memory clock gates). ``scan_mode`` opens these gates too. The
  latency file and the Liberty views include them.

Divider alignment
~~~~~~~~~~~~~~~~~

The top sends one ``div_align`` pulse, one core cycle long, after each core reset,
to the block and to the adapter on the same ``core_clk`` edge. It is timed like a ring
input (448 ps).

* The flit and sideband domains stay in reset until that pulse has been applied, so
  the link cannot come up without it.
* The divided clocks then follow the alignment rule in the interface note, section
  Divided clocks at the boundary. The adapter must derive its own flit and sideband
  phases from the same pulse by the same rule.
* After a core reset the block takes its first sideband word at edge 8 of the pulse,
  whatever the distance from the reset, so the adapter sends its first word for edge
  8 or later (interface note, Divided clocks at the boundary).
* A later pulse that moves the phase leaves edges 1 to 7 without a defined transfer.
  The adapter should neither offer nor take flits or sideband words there, and what
  crosses anyway is recovered as the interface note says.
* The pulse must come no earlier than four core cycles after ``core_rst_n`` rises,
  so that it never meets the block's reset synchronizer while it is releasing. A pulse
  while the core domain is still in reset is ignored.
* A pulse that finds the phase already right changes nothing, so further pulses are
  harmless as long as the block and the adapter see them on the same edge.

Port valid register
~~~~~~~~~~~~~~~~~~~

From release 1.1, ``flit_tx_valid`` leaves one ``flit_clk`` register
(``u_flit_packer.tx_valid``). After every flit edge it equals the flit output register's
valid AND ``link_up``, the product that release 1.0 formed at the port from a flit
register and a sideband register. In release 1.1 the register was a ``DFFHQx4`` on no
scan chain, and the port followed it through buffers alone. From release 2.0 it is a
scan flop (``SDFHx1``) with only a QN output, and the port follows it through a buffer
and the inverter of that output. ``make port-check`` checks this on the final layout.

* The register takes the next states of both terms. At a flit edge that is also a
  sideband edge it takes the next state of ``link_up``, and at the flit edges between,
  ``link_up`` itself. The select is the sideband root gate's own enable, or
  ``scan_mode``, which opens that gate, so it is high exactly when the gate passes the
  coming edge.
* An immediate assertion in the RTL (``flit_packer``) checks at every flit edge
  that the register equals the product of the two registers, so every RTL run of the
  bench checks the register. The netlist runs cannot, because the flat netlist holds
  neither name.
* Link control registers ``sb_rx_valid`` and the bits of ``sb_rx_data`` that it reads
  (31:28 and 7:0) at every sideband edge and decodes the registered word. The next
  state of ``link_up`` therefore depends on registers alone, and its paths into the port
  register and into the receive check run from ``sb_clk`` to the next flit edge like any
  other. Every path among ``core_clk``, ``flit_clk`` and ``sb_clk`` is timed as
  synchronous with no exception (the plan, Clocks and modes), and the sideband inputs
  end at ``sb_clk`` registers, as the Liberty views time them.
* ``link_up`` changes one sideband cycle after the edge that samples a word, so the port
  starts and stops sending one sideband cycle later than in release 1.0 (specification,
  When a word takes effect). The port's trace is therefore not 1.0's.

Latency file
------------

handoff/viseu_ioa_latency_ss.sdc and handoff/viseu_ioa_latency_ff.sdc give the block's
clock latencies in ps, the Liberty views' time unit. For each clock they hold its
source latency (``set_clock_latency -source -early`` and ``-late``), its network latency
(``set_clock_latency -min`` and ``-max``), and its skew as a comment. They are timed on
the routed layout in mode ``func`` with extracted parasitics and without port drivers,
like the Liberty views.

* Early and late are the earliest and latest arrival over all register and macro clock
  pins of the clock, with the 5% derates.
* The skew is the spread of those pins' arrivals, each taken midway between early and
  late.
* ``core_clk`` and ``apb_clk`` start at the block's pins, so their source latency
  belongs to the top and is written as zero. The source latency of ``flit_clk`` and
  ``sb_clk`` runs from the ``core_clk`` pin to the output of the clock's root gate, and
  their network latency from there to their registers.

Release 3.0 (run 027). The latency files in handoff/ and handoff/800mhz/ give releases
3.1's and 2.2's own figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Source, early / late (ps)
     - Network, early / late (ps)
     - Skew (ps)
     - Sinks
   * - ``core_clk``
     - SS
     - 0.0 / 0.0
     - 271.2 / 349.3
     - 32.4
     - 8,758
   * - ``flit_clk``
     - SS
     - 103.6 / 121.5
     - 171.0 / 232.5
     - 35.6
     - 1,601
   * - ``sb_clk``
     - SS
     - 98.6 / 114.2
     - 180.8 / 226.5
     - 19.5
     - 55
   * - ``apb_clk``
     - SS
     - 0.0 / 0.0
     - 63.2 / 79.1
     - 6.2
     - 68
   * - ``core_clk``
     - FF
     - 0.0 / 0.0
     - 163.9 / 222.0
     - 29.6
     - 8,758
   * - ``flit_clk``
     - FF
     - 65.3 / 76.6
     - 102.2 / 135.4
     - 18.2
     - 1,601
   * - ``sb_clk``
     - FF
     - 62.7 / 72.9
     - 101.5 / 129.4
     - 13.8
     - 55
   * - ``apb_clk``
     - FF
     - 0.0 / 0.0
     - 36.5 / 49.2
     - 7.1
     - 68

In release 1.1 the 13 sideband input registers took ``sb_clk`` one buffer ahead of link
control's leaf, so that they met hold against the port budget, which widened the skew of
``sb_clk`` to 48.4 ps at SS (run 017). Release 2.0's tree takes them like every other
``sb_clk`` register.

The block is handed off only when ``flit_clk`` and ``sb_clk`` stand within 80 ps of
``core_clk`` at their earliest, mean and latest insertion from the ``core_clk`` pin, at
both corners. ``make latency`` keeps no file that misses this. Release 3.1 meets it with
9.7 ps at most and release 2.2 with 26.1 ps (run 030), release 3.0 with 19.7 ps (run 027), release 2.1 with 18.0 ps (run 025), release 2.0 with 46.7 ps,
release 1.1 with 21.6 ps (run 017) and release 1.0 with 20.3 ps (run 009):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, early / mean / late (ps)
     - Difference from ``core_clk``, early / mean / late (ps)
   * - ``core_clk``
     - SS
     - 271.2 / 310.2 / 349.3
     -
   * - ``flit_clk``
     - SS
     - 274.6 / 313.2 / 354.0
     - +3.4 / +3.0 / +4.7
   * - ``sb_clk``
     - SS
     - 279.4 / 312.4 / 340.7
     - +8.2 / +2.2 / -8.6
   * - ``core_clk``
     - FF
     - 163.9 / 190.8 / 222.0
     -
   * - ``flit_clk``
     - FF
     - 167.5 / 191.4 / 212.0
     - +3.6 / +0.6 / -10.0
   * - ``sb_clk``
     - FF
     - 164.2 / 185.9 / 202.3
     - +0.3 / -4.9 / -19.7

The Liberty views already hold the block's insertion. Every arc from ``core_clk`` and
``apb_clk`` counts from the block's pin and includes the tree behind it, and both pins
carry it again as clock-tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``).
These run to the earliest and latest register behind the pin, the divided clocks'
registers included, and are the file's figures for those registers without the
derates. In release 2.0's SS view, with no input slew, they were 261.5 and 330.1 ps for
``core_clk``, where the earliest register was on ``sb_clk`` (248.4 ps in its file) and the
latest on ``core_clk`` (346.6 ps). The top uses the file and the model as follows:

* When the top builds its clock tree, the block's ``core_clk`` and ``apb_clk`` pins are
  sinks with an insertion delay of their own. The top balances the block's registers,
  not its pins, against its own registers, so its tree reaches the ``core_clk`` pin
  earlier than its own registers by the block's mean insertion (310.2 ps at SS,
  190.8 ps at FF in release 3.0). This is also the midpoint of the arrival at the reference register
  of the ring budgets (Timing model accuracy). The ``apb_clk`` pin is reached earlier
  by 60.9 ps at SS and 37.1 ps at FF, midway between the file's early and late. A
  tree builder that reads the Liberty's clock-tree arcs takes the insertion from there,
  and one that does not is given the file's figures as the pin's insertion delay.
* With its tree built, the top times the model with propagated clocks and applies none
  of the file's latencies, neither to the block's clocks nor to its pins. A
  ``set_clock_latency`` on the block's pin would be added to arcs that already hold the
  insertion, and makes the clock ideal from that pin on.
* The divided clocks are declared on the block's ``core_clk`` pin from the top's core
  clock, with the block's edges, and each interface is timed against its own clock
  only (Timing model accuracy):

  ::

      create_generated_clock -name ioa_flit_clk -source <core clock source> \
          -master_clock <core clock> -edges {1 2 5} -add [get_pins <ioa>/core_clk]
      create_generated_clock -name ioa_sb_clk -source <core clock source> \
          -master_clock <core clock> -edges {1 2 9} -add [get_pins <ioa>/core_clk]
      set_propagated_clock [all_clocks]

  Their insertion from the ``core_clk`` pin, the file's source plus network latency,
  is likewise inside the model's arcs and is not added.
* With ideal clocks, before the top's tree is built, the timer takes the ideal latency
  at the block's pin in place of the block's insertion, so the block's registers are
  timed at the top's ideal latency. This use was not part of the model comparison.

A flat timing run of the chip reads the netlist and the SPEF instead of the Liberty
view, and propagates the clocks through the block's own tree, so it needs no latency
file either.

Reset contract
--------------

``core_rst_n`` resets the core, flit and sideband domains through a two-flop
synchronizer, so it may be asynchronous to ``core_clk``. It is budgeted like a ring
input (448 ps). Around the block the chip must keep the following:

* The same ``core_rst_n`` also resets the ring stop's port logic for this block and
  the adapter's flit and sideband port.
* The adapter takes no flit and no sideband word from the third ``core_clk`` edge that
  samples ``core_rst_n`` low, to the end of the reset. From that edge the block's flit
  and sideband domains are reset at each of their edges, so a beat that the port still
  shows at edge 3 or 4 is one that the block no longer holds (specification, Reset,
  which gives the port edge by edge for both flit phases). ``flit_tx_valid`` and
  ``sb_tx_valid`` are low after edge 4 at the latest. The rule counts the edges at
  which the adapter samples ``core_rst_n`` with the same budget as the block. Where
  the reset reaches the two asynchronously and they can sample it one edge apart, the
  adapter takes nothing from its second such edge.
* ``core_rst_n`` is held low for at least 16 core cycles, with ``core_clk`` running,
  and for longer than a sideband round trip between the two agents through both
  adapters (below).
* Ring credits start at zero on both sides after the reset.
* The block accepts egress credits on ``ring_out_credit`` from the first cycle after
  the first ``core_clk`` edge that samples ``core_rst_n`` high. It sends its first
  ingress credits on ``ring_in_credit`` 16 core cycles after its reset synchronizer
  releases, which is 18 core cycles after that edge.
* The ring stop must do the same: accept credits from the first cycle after its own
  reset ends, and send its first credits 16 core cycles after its own reset is
  released.
* The release of the block's reset synchronizer and that of the ring stop must differ
  by less than 16 core cycles. This includes the difference in synchronizer depth and
  the cycle of uncertainty in each synchronizer. Otherwise the side that is released
  later misses the other side's first credits, and that channel never gets any.

A core reset of one die takes the link down. The link comes back through the
link-reset exchange over the sideband with no action from the chip. What is lost is
listed in the specification, section What a core reset loses.

Reset length against the round trip (L2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round trip counts at the block's ports, from the ``sb_clk`` edge at which the
adapter takes a word from ``sb_tx_*`` to the ``sb_clk`` edge at which the block samples
the peer's answer on ``sb_rx_*``. Let the sideband latency be L core cycles each way,
from the edge that takes a word on one die to the edge that presents it on the other,
and let the adapter take the block's word at edge T. The word then reaches the peer's
port at T + L, where the peer registers it. A peer in down launches its answer one
sideband cycle later, at T + L + 4, and its adapter takes the answer at the next
sideband edge, T + L + 8. The block samples it at T + 2L + 8, so the round trip is
2L + 8 core cycles.

The chip must therefore hold ``core_rst_n`` low for at least the larger of 16 and
2L + 9 core cycles, on both dies. Counted so, even a reset that starts at the edge after
the adapter takes the block's last word, T + 1, is still low at T + 2L + 8, one edge
before its last low edge. Each answer reaches the port while ``core_rst_n`` is low, and
the port drops it. In release 1.0 the peer launched its answer at the edge that sampled
the word, which gave a round trip of 2L + 4 and a reset of at least 2L + 5. The bench's
adapter has L = 8, a round trip of 24 core cycles, and ``test=link_rules``
resets each side for 25 core cycles (25 ns at 1 GHz) at that point.

Both agents of one link must answer alike. Releases 1.1 and 2.0 may be paired, but
neither with release 1.0. A 1.1 or 2.0 agent answers one sideband cycle later than a
1.0 agent, so the 1.0 agent on the other die sees a round trip of 2L + 8 as well, and a
reset held to 1.0's limit of 2L + 5 there no longer outlasts it.

The block cannot see a break of this rule in every case. A ``LINK_REQ_ACK`` from before
the reset that reaches it after its new ``LINK_REQ`` is taken as the answer, and the
protocol model shows that a flit of an earlier link can then be accepted (the model's
L2). What the block does with the stale words it can see is in the specification,
section When the chip breaks a link rule.

Adapter ordering (L1)
---------------------

The link control relies on the adapter for two things:

* It delivers sideband words reliably and in order. The link-reset exchange has no
  repeats, and a word may be lost only when the receiving side is in reset.
* A flit sent before a sideband word arrives at the far side before that word. A flit
  that overtook a link-reset word would otherwise be taken as a flit of the restarted
  link.

In figures, a flit that the block presents on ``flit_tx_*`` before the ``sb_clk`` edge
that launches a word on ``sb_tx_*`` reaches the peer ahead of that word. A flit for the
block must be sampled on ``flit_rx_*`` at least one flit edge (2 core cycles, 2.5 ns)
before the ``sb_clk`` edge that samples the word on ``sb_rx_*``. The block's receive side
is up from the edge that samples the acknowledgement completing its exchange, and it
checks a flit sampled at that same edge as a flit of the new link. It takes its link
state from link control's next state, so this holds from release 1.1 as in 1.0, although
``link_up`` rises one sideband cycle later (specification, When a word takes effect).
There is no other bound, so a flit may be delayed as long as it stays ahead of the next
word.

The side that goes up on ``LINK_REQ_ACK`` sends flits at once. Where the adapter's flit
path is faster than its sideband path, the first flits after a link-up can reach the peer
before the ``LINK_ACK`` that brings it up. The peer drops them, and the gap costs a nak, a
replay and a sequence error. No data is lost.

After a word that takes the link down, the block's transmit side offers flits for one
more sideband cycle, until ``link_up`` falls. Every word that the block launches in
answer leaves at that edge or later, so these flits are presented ahead of it, and the
peer, which went down before it sent its word, drops them.

The block cannot see every break of this rule. An old flit that arrives after the
exchange with the sequence number the new link expects, and counts inside its window,
is accepted, and its beat reaches the ring (the protocol model's L1). An old flit that
does not fit is dropped and counted or reported, as the specification lists (When the
chip breaks a link rule). ``test=link_rules`` delivers old flits at the limit in both
directions, and old flits that do not fit one flit edge late, on the word's edge.

APB
---

The APB port is a slave of AMBA APB without ``pprot`` and ``pstrb``. Its registers are
in the interface note, section APB registers.

* An access starts at the first ``apb_clk`` edge that samples ``apb_psel`` high with the
  bridge idle, where the block also takes ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata``. ``apb_penable``
  is not read, and a master that keeps to the protocol needs nothing more.
* ``apb_pready`` is low in the first access cycle, unless the core domain is in reset.
  The request and its acknowledge each pass a two-flop synchronizer, and the response
  waits two more ``apb_clk`` cycles, which gave five wait states at 800 and 100 MHz
  (release 2.1).
  The master must wait for ``apb_pready`` rather than count cycles.
* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are registered and valid for the
  one cycle in which ``apb_pready`` is high. ``apb_prdata`` is zero at other times and
  on writes.
* All 12 address bits are decoded, so only the word addresses of the table answer
  without error.

An access ends with ``apb_pslverr`` in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Any access to an unused address
     - ``apb_pslverr``, nothing changes
   * - A write to ``ID`` or ``STATUS``
     - ``apb_pslverr``, nothing changes
   * - Any access while the core domain is in reset, and for a few ``apb_clk``
       cycles after ``core_rst_n`` rises
     - Completes in its first access cycle with ``apb_pslverr`` and read data zero, or up
       to two ``apb_clk`` cycles later if it starts while the bridge is still in reset,
       in the two ``apb_clk`` cycles after ``apb_rst_n`` rises
   * - A core reset during an access
     - ``apb_pslverr``. A write may or may not have taken effect, and never takes
       effect after the reset ends. An access that the core domain had already
       performed can still end normally, with its own result, up to three ``apb_clk``
       cycles after the core domain is reset (interface note, Where requests meet).

``apb_rst_n`` resets the APB bridge alone. It must be held low for at least four
``apb_clk`` cycles, and may be asserted at any time. Traffic and the configuration are
left as they are, so software need not rewrite the registers after it. A write that
reached the core domain takes effect once, and one that did not never does. The master
must drop ``apb_psel`` while ``apb_rst_n`` is low, as the bench does, because an access
still selected when the reset ends is started again. What happens where an access
meets either reset or a counter event is given in the interface note, section Where
requests meet.

Power
-----

VDD and VSS pins are the block's M9 straps, vertical and 1.6 um wide, from
y = 2.151 um to y = 205.479 um. Each net has 14 straps at a pitch of 21.6 um, VSS from
x = 6.36 um and VDD from x = 17.16 um (left edges), so the nets alternate every
10.8 um. The top connects its grid to every strap.

The workload run at 1 GHz drew 83.5 mW at the typical corner in release 3.1 (run 030),
57.5 mW of it in the macros by their typical-only model, and 84.1 mW in release 3.0
(run 027). At 800 MHz release 2.2 drew 76.9 mW (run 030), release 2.1 76.8 mW (run 025) and release 2.0 76.1 mW (run 020). Releases 1.1 and 1.0 drew
96.5 mW (runs 017 and 009), 76.2 mW of it in the macros, whose clocks ran at every edge
there (the plan, Power of release 2.0). The IR analysis takes each macro as 3 mW, 48 mW
for the sixteen, as the specification assumes. The macro share of power and drop is
therefore an estimate.

The chip allows a static drop of 3% of the supply on each of VDD and VSS, from the
bumps to the block's cells. The drop in the top's grid from the bumps to the block's
M9 pins and the drop inside the block add, so the 3% is shared between the two levels.
Sign-off measures the block's share at the typical corner (0.70 V) with the workload
run's activity and the supply fed at every M9 strap:

.. list-table::
   :header-rows: 1

   * - Share of the drop, worst rail
     - Percent of the supply
     - At 0.70 V
   * - Chip limit, top and block together
     - 3%
     - 21.0 mV
   * - Block, M9 pins to cells (run 020; 1.85% in run 009, 1.84% in run 017)
     - 1.84%
     - 12.8 mV
   * - Left to the top, bumps to the block's M9 pins
     - 1.16%
     - 8.2 mV

The top must hold its own drop at every M9 strap of the block within 1.16%. The
block's own sign-off allows it the whole 3%, so a later layout with a larger drop
would leave the top less.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with all scan
ports on the west edge. The two modes are:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
     - ``apb_clk``
   * - ``func``
     - 0
     - 0
     - 1 GHz
     - 100 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz

The chains of release 2.0 are these:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Clock branches, in shift order
     - Flops
     - ``scan_out``
     - Lockup latches
   * - 0, 1, 2
     - ``core_clk``
     - core gate
     - 1,471 each
     - inverted
     -
   * - 3, 4
     - ``core_clk``
     - core gate
     - 1,470 each
     - true
     -
   * - 5
     - ``core_clk``
     - core gate, flit gate
     - 1,470
     - true
     - ``scan_lockup_5_0``
   * - 6
     - ``core_clk``
     - flit gate, sideband gate, ``core_clk`` ahead of the gates
     - 1,470
     - true
     - ``scan_lockup_6_0``, ``scan_lockup_6_1``
   * - 7
     - ``apb_clk``
     - ``apb_clk``
     - 68
     - true
     -

* The scan flops shift through their inverting output, so a chain of odd length
  delivers the complement of the bits shifted in.
* A lockup latch (``DLLx1``) stands wherever a chain passes from one clock branch to the
  next, clocked by the branch that it leaves.
* The shift constraints (handoff/viseu_ioa_shift.sdc) give both clocks 10 ns, with
  300 ps setup and 10 ps hold uncertainty, and every port 5.0 ns in and 5.0 ns out.
  Chain 7 and the APB ports count against ``apb_clk``, all others against
  ``core_clk``. Sign-off of release 3.1 shows +147 ps of setup slack at SS and
  +16.2 ps of hold slack at FF in this mode, release 2.2 +202 ps and +12.0 ps (run 030),
  release 3.0 +332 ps and +16.0 ps (run 027), and release 2.0 showed +322 ps
  and +15.4 ps (run 020). Release 1.1 had +454 ps of
  setup and +13.7 ps of hold (run 017), and release 1.0 +16.6 ps of hold (run 009).
* Every register of release 2.0 is on a chain. Release 1.0's chains held 1,469 flops
  each on chains 0 to 2 and 1,468 on chains 3 to 6. Release 1.1 left its new registers
  off the chains:

  .. list-table::
     :header-rows: 1

     * - Register
       - Clock
       - Bits
     * - ``u_flit_packer.tx_valid`` (port valid, a ``DFFHQx4``)
       - ``flit_clk``
       - 1
     * - ``u_link_ctrl.rx_word_valid``
       - ``sb_clk``
       - 1
     * - ``u_link_ctrl.rx_word_type[3:0]``
       - ``sb_clk``
       - 4
     * - ``u_link_ctrl.rx_word_argument[7:0]``
       - ``sb_clk``
       - 8

  The ECO added no scan flop, because a new link would have moved every flop behind it
  on its chain, so in release 1.1 none of these registers could be loaded by shift.
  Release 2.0 stitches them like any other register, and chains 0 to 6 each hold two
  flops more than in release 1.0. The port register is now a scan flop with only a QN
  output (Port valid register).
* ``make scan-sim`` shifts a walking one in zeros, then a repeated 0011, through every
  chain of the placed netlist (chains stitched, before the clock tree), at 100 MHz and
  without cell delays. All eight chains of release 2.0 pass, with 28 bits checked on
  each, as in run 009.

Hand-off views
--------------

Every view is built by make from a checkout, from the final routed layout. The text
views are committed in handoff/, and the rest stay in the build.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Written by
     - In handoff/
   * - LEF (``viseu_ioa.lef``)
     - Outline, signal pins on M4 and M5, supply pins on M9, and the obstructions
       given in Routing over the block
     - ``make views``
     - yes
   * - Liberty (``viseu_ioa_ss.lib``, ``viseu_ioa_ff.lib``)
     - Timing model of the ports in mode ``func``, at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C). Arcs that reach a macro pin rest on the macro's typical-only
       model and are estimates.
     - ``make views``
     - yes
   * - SDC (``viseu_ioa_func.sdc``, ``viseu_ioa_shift.sdc``)
     - The block's constraints in each mode, written flat: clocks, generated clocks on
       the root gates, uncertainties, derates, port budgets and the bounds on the APB
       crossings
     - ``make views``
     - yes
   * - Latency file (``viseu_ioa_latency_ss.sdc``, ``viseu_ioa_latency_ff.sdc``)
     - The clock latencies and skews of Latency file, and the check of the divided
       clocks against ``core_clk``
     - ``make latency``, copied by ``make views``
     - yes
   * - GDS (``viseu_ioa.gds``)
     - The block's layout with the kit's standard cells merged. The kit has no layout
       for ``fakeram7_64x256``, so the macros are left as references for the chip's
       merge.
     - ``make``, copied by ``make views``
     - no
   * - Netlist (``viseu_ioa.v``)
     - The final Verilog netlist, with scan chains and clock trees
     - ``make``, copied by ``make views``
     - no
   * - SPEF (``viseu_ioa_ss.spef``, ``viseu_ioa_ff.spef``)
     - Parasitics of the routed block, one file per corner from the kit's one RC
       set
     - ``make views``
     - no

handoff/ holds the views of release 3.1, and handoff/800mhz/ those of release 2.2
(``make GRADE=800 handoff``). ``make views`` writes them from its final
layout, and ``make handoff`` copies the seven text views into handoff/. Sign-off's
rebuilt check compares each committed file with the one just built and fails on any
difference, so a release proves the committed views to be its own. The views of earlier
releases are rebuilt at their own commits, 1.0's by ``make handoff`` at commit b7fb4f5
and 1.1's by ``make eco1-views`` and ``make eco1-handoff`` at commit f0c510f.

Timing model accuracy
---------------------

The Liberty views were compared with flat timing of the routed block on every port path,
at SS and FF (run record Model accuracy of the hand-off views, layout of commit
c7cf82f, again on release 1.1's views in run 017, and on release 2.0's in run
020). The model holds when the top uses it as follows:

* Clocks are propagated. The model gives every arc from ``core_clk``, the flit and
  sideband ones included, so the top times the flit and sideband ports against divided
  clocks of 2.5 and 5.0 ns that it declares on the block's ``core_clk`` pin, and each
  interface against its own clock only.
* The top's 5% cell and net derates apply to the block's instance. The model's delay
  arcs carry no derate, while its setup and hold checks already hold the block's.
* The registers outside an interface are clocked at the arrival of the block's
  reference register for that clock, counted from the block's clock pin. The budgets
  count from these:

  .. list-table::
     :header-rows: 1

     * - Clock
       - SS early / late (ps)
       - FF early / late (ps)
     * - ``core_clk``
       - 288.8 / 336.6
       - 176.7 / 205.5
     * - ``flit_clk``
       - 286.1 / 332.9
       - 176.3 / 203.8
     * - ``sb_clk``
       - 250.6 / 287.7
       - 155.7 / 178.7
     * - ``apb_clk``
       - 56.3 / 64.6
       - 34.0 / 39.3

Used so, the model of release 2.0 agrees with flat timing to within 0.1 ps at every
input, for setup and hold. At the outputs it shows up to 38.5 ps less slack at SS, and
up to 18.8 ps less at FF, than the block's own reports. The block's flat timing
credits the clock path that a launching register shares with the budget's reference
register, and the top's registers share no part of the block's tree. The model's
figure is the one that the chip will see. Without that credit the two agree to within
0.6 ps.

In release 1.0, ``flit_tx_valid`` was the exception. It was launched on ``flit_clk`` and
gated by a register on ``sb_clk``, and the model held only the ``flit_clk`` path, so it
showed up to 15.5 ps too much slack. Release 1.1 drives the port from one ``flit_clk``
register (Port valid register), and its views agree with flat timing within the
tolerance on every port, ``flit_tx_valid`` included, with no allowance (run 017).
Release 2.0 keeps the register, and ``make model-accuracy`` holds its views to the same
tolerance with no allowance (run 020). The top keeps no margin of its own on this
port.

``flit_tx_ready`` is the only port with arcs to ``fakeram7_64x256`` pins, the address,
write and chip enables of the replay memories. Its setup arc to a memory address is the
worst flit input setup at both corners and is an estimate, like every figure that rests
on the memory's typical-only view. Its hold arc ends at a flip-flop, and no output is
launched by a memory.

The model was not checked with ideal clocks, nor at other input slews and output loads
than no slew and 10 fF.

What was not checked
--------------------

* Figures that rest on the macro's typical-only view (0.7 V, 25 C) are estimates: timing
  through ``fakeram7_64x256`` pins at SS and FF, the Liberty arcs of ``flit_tx_ready``,
  the 3 mW per macro in power and IR, and with it the macro share of the drop.
* The IR drop was analysed static and at the typical corner only. Current density was
  not judged.
* The model comparison left out ideal clocks, other input slews and output loads than
  no slew and 10 fF, the shift mode (no model is written for it), the typical corner,
  ``core_rst_n``, ``div_align`` and the scan ports other than chain 7, the model's
  clock-tree, pulse-width and period arcs, and the latency file's figures against the
  budgets.
* No top has been placed, routed or timed with these views. The use of the latency file
  or the Liberty's clock-tree arcs by a tree builder was not tried, and neither was
  routing to the pins through the LEF's obstructions.
* Equivalence of the netlists with the RTL was proved only with ``scan_en`` and
  ``scan_mode`` at 0, without the scan outputs. In sign-off's RTL check, compare points
  of the CRC cones rest on 20,000 random cycles rather than a proof, as the check's own
  note says: 447 of 36245 points in release 2.1 (run 024) and 446 of 36242 in release
  2.0 (run 020). In run 017 the note
  gave 446 of 36234 points for release 1.1 ("not a full proof: 446 of 36234 compare
  points rest on 20000 random cycles") and 446 of 36192 for release 1.0. Sign-off's
  equivalence check proves release 2.1's layout against its own synthesized netlist,
  and ``make equiv`` proves the placed netlist equal to the RTL. Release 1.1's reference
  netlist was 1.0's with the ECO's units joined in, which ``make eco1-equiv`` proved
  equal to the patched RTL. That target stands at commit f0c510f.
* Scan capture (``scan_mode`` high, ``scan_en`` low) has no constraints and was not
  timed. The shift simulation ran on the placed netlist, not the final one, and no test
  patterns or fault coverage exist.
* The GDS holds no layout for the macros. DRC took them as black boxes by their LEF
  pins and ran on 131 of the 651 windows of the die in run 009. The kit has no LVS deck
  and no antenna rules, so LVS traced the metal to the cells' pins without extracting
  devices, and antenna was not checked.
* The link rules L1 and L2 are the chip's to keep, and the block cannot detect every
  break of them (Reset contract, Adapter ordering). The protocol models leave out the
  request channel, the CRC and the APB registers, and run the snoop and response
  channels with a window of one flit.
* The four bench runs of releases 2.2 and 3.1 (``test=nak_once``,
  ``test=duplicate_answer``, ``test=timeout_lowered``, ``test=reset_error_sweep``) run on
  the RTL only, in ``make bench``, ``make bench-four-state`` and sign-off's coverage and
  mutants checks. Sign-off's netlist simulations take the design's twelve runs.
* One control mutant (the reset value of ``u_flit_packer.taken_phase``) survives the
  bench. From release 2.1 it is equivalent at the outputs of the transmit slice
  (packer, arbiter and link controller, the only readers of the signals that it
  changes): ``make taken-phase-proof`` proves that no output of the slice differs, in a
  core reset or outside one, for every input that keeps the reset contract, from the
  reset state (run 022). Releases 1.0 to 2.0 let it change ``flit_tx_valid`` in the
  first edges of a core reset. The proof keeps one bit of the beat's header and data
  and of a replayed flit free and ties the others to zero, since every such bit passes
  the same registers on the same enables and no control decision reads them. ``make
  taken-phase-proof-full``, outside CI, proved releases 1.0 and 1.1 with every bit free
  (run 014) and was not run on 2.1. The rest of the block is covered by reasoning only:
  the units that read the slice are held in reset in the cycles in which it could
  differ, and a flit that the replay buffer writes then lies in an entry that is
  written again before a replay can read it.
* That a refused count is not taken is checked by reasoning only. A count taken
  together with the protocol error would change nothing at the ports before the link
  restart clears the replay buffers and the hazard entries, so the bench cannot tell
  it apart, and a copy of the RTL that does so passes the bench. The bench does catch
  release 2.0's check, which takes the count and flags nothing.
* After a pulse that moves the phase, the bench's adapter keeps sending and taking
  flits at its own new edges (interface note, Divided clocks at the boundary). Other
  adapter timings in that window, and a sideband word lost there, are not covered by a
  case.
* ``HAZARD_ENTRIES`` is 40, which placed 50,666 cells in release 1.0 (51,124 in release
  2.0) against the plan's 50,000, where about 37 entries would have been nearest. The
  setting was not changed after RTL freeze, and the locked limits plan 100,000 cells.
