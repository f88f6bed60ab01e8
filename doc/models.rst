Protocol models
===============

Two Murphi models check the link protocol and the hazard table pipeline of
viseu-ioa. The message model (``formal/link.m``) holds two agents, their links and
their rings, and checks data, order, loss and deadlock across replay, credits and
one-sided core resets. The pipeline model
(``formal/hazard_pipeline.m``) follows the hazard table, staging, arbiter and packer
register core cycle by core cycle. Both are checked with rumur.

``make model`` generates the checkers, compiles them with ``cc -O2 -mcx16``, runs
them on 4 threads under a limit of 300 s each and fails on any error, on a cover that
is never hit, or when a run does not finish. Logs go to ``build/model``.
``make model-variants`` runs each model once more for every fix below with that fix
switched back off, and passes only when the expected counterexample is found.

Message model
-------------

Agent 0 sends writebacks of two beats to agent 1. Besides them it sends snoops in one
run, and agent 1 sends responses in the other. Both runs are explored in one check,
chosen by the start state. An agent with nothing to send sends ack-only flits. All
messages use one line address, so every snoop is ordered behind every earlier
writeback.

The model follows the specification for sequence numbers, cumulative acks and
credits, go-back-N replay on a nak or a timeout, duplicates answered by ack-only
flits, the hazard hold and its release by the peer's credit count, clearing, the
sideband exchange and core reset. The environment may at any time:

* send a ring beat for which staging has room (a writeback's first beat also needs a
  free hazard entry),
* lose any flit, sequenced or ack-only, except a snoop flit,
* take a beat from a receive buffer for the far ring, which stands for the far ring
  stop granting an egress credit,
* reset either agent. The reset wipes the agent and its ring stop port and drops the
  flits in flight both ways. A link word that reaches an agent in reset is lost.

The replay timeout may fire whenever a flit of the channel is unacknowledged and no
flit is in flight. An ack-only flit may be sent whenever the arbiter has nothing else
and the peer has not yet seen the current counts, which stands for the idle ack timer.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Writeback window, sequence numbers
     - 2 flits, modulo 4
     - 64 flits, modulo 128
   * - Snoop and response window, sequence numbers
     - 1 flit, modulo 2
     - 64 flits, modulo 128
   * - Staging
     - 2 writeback beats, 1 snoop, 1 response
     - 4 beats per channel
   * - Hazard entries
     - 1
     - 40
   * - Flits in flight each way
     - 1
     - adapter pipeline
   * - Link words in flight each way
     - up to 4
     - adapter pipeline

The checks are:

* Every beat given to a ring belongs to the message in progress on that channel, and
  a writeback's second beat follows its first.
* No message reaches a ring twice or out of order, and none is lost while no reset
  has happened since the previous delivery.
* A snoop never reaches the far ring ahead of a writeback accepted before it (R1).
* No receive buffer overflows, no count received lies outside its window, and no
  flit sent before its receiver cleared is accepted.
* A message that the receiving state does not expect stops the check: a flit of a
  channel that the agent does not receive, a last beat without its first, or a link
  word beyond the sideband depth.
* Drain: from every state with nothing in flight, resets, losses and new ring traffic
  stop and the agents run in a fixed order. Every message must then reach its ring
  and both agents must come up with all counts settled. Every state reaches such a
  state by deliveries that are always enabled, so this shows that a quiet state is
  reachable from every state. It replaces rumur's liveness check, which took too long
  on this model.
* Covers: a snoop held while its writeback waits for the far ring, a peer reset with
  an undrained receive buffer, a reset with an unsent writeback and a snoop held
  behind it, a full writeback window replayed, a response replayed, and a gap
  answered by a nak.

Message ages are ghost fields. A copy's age counts the messages of its channel that
were accepted after it, so the order of any two messages can be read from their
ages. While both agents are up, the sequence numbers and counts of each channel are
rotated so that the sender's oldest unacknowledged flit is number zero. Only
differences matter there, so every wrap-around is covered by the one stored state.

Release 1.1 changes neither model. Its link control acts on a sideband word one
sideband cycle after sampling it (specification, When a word takes effect). The message
model has no clocks, and the extra cycle only delays what an agent does and sends after
a word, as if the word stayed longer in flight, which the model already allows. The
receive side still takes a flit sampled with the word as release 1.0 did, so the order
in which an agent sees flits and words is unchanged. The added cycle lengthens the
round trip, which the integration notes give in core cycles with L2's limit (Reset
contract).

Pipeline model
--------------

One rule is one core cycle. The inputs of a cycle are the ring beat, the arbiter's
choice among a replay and the eligible heads, room for a snoop at the peer, a peer
credit for the writeback channel, and a link clear or link up. The model holds the
ring input register, the writeback and snoop staging FIFOs, a circular hazard table
with snoop masks, the one-cycle search of the snoop head, the packer register, the
writeback sequence numbers and peer credit count, and the writeback and snoop ring
credits. Flit edges are every second core cycle. Entries are released in order, one
a cycle, when the peer credit count covers the last flit. A link clear releases the
entries of sent writebacks, drops the packer register and cuts a writeback whose
first beat was sent.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - Hazard entries, line addresses
     - 2, 2
   * - Staging
     - 2 writeback beats, 2 snoops
   * - Writeback window, sequence numbers
     - 2 flits, modulo 4

The checks are that no snoop is granted while a writeback to its line accepted before
it is still short of the far ring, that no held snoop waits only for younger
writebacks (R2), that the table and staging never overflow, that writeback credits
outstanding never exceed the free entries, that the sent stream holds whole
writebacks, and rumur's liveness check that the pipeline drains once link clears
stop.

Results
-------

The runs below are ``make model`` with every fix in place.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Memory
     - Result
   * - ``link.m``
     - 1,161,519
     - 7,838,017
     - 59 s
     - 201 MB
     - no error, all covers hit
   * - ``hazard_pipeline.m``
     - 129,896
     - 978,224
     - 28 s
     - 11 MB
     - no error, all covers hit, liveness proved

Generating and compiling the checkers takes about 70 s more. The message model with
two hazard entries and one writeback staging beat passed as well, with 7,170,078
states in 402 s, which is over the limit for ``make model``.

Findings
--------

Each finding below is a counterexample of the specification as written, followed by
the smallest change that makes the model pass. ``make model-variants`` reproduces
each of them.

Flits of an ended link (L1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Agent B is reset and, after clearing, sends ``LINK_REQ``.
#. Agent A, still up, sends the first beat of a writeback as flit 0.
#. A receives ``LINK_REQ`` while the flit is in flight, clears at once (its receive
   buffers are empty) and sends ``LINK_REQ_ACK``.
#. B answers with ``LINK_ACK`` and goes up.
#. The old flit 0 reaches B, which is up and expects 0. B accepts half of a
   writeback that A has since discarded, and its ack of 1 is out of window at A.

A core reset drops flits in flight, but clearing on a ``LINK_REQ`` does not. The
model's fix: a side leaves clearing only once no flit of the old link is in flight.
The design gets the same from the adapter, which delivers a flit ahead of any
sideband word sent after it, so flit 0 reaches B before A's ``LINK_REQ_ACK``, while B
is still down.

Link words from before a reset (L2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Both agents are reset and send ``LINK_REQ``. Each answers the other's request
   with ``LINK_REQ_ACK``.
#. A is reset again before B's ``LINK_REQ_ACK`` arrives, and after clearing sends a
   second ``LINK_REQ``.
#. B's ``LINK_REQ_ACK``, which answers A's first request, reaches A after the second
   reset. A sends ``LINK_ACK`` and goes up. B receives A's ``LINK_REQ_ACK`` from step 1,
   sends ``LINK_ACK`` and goes up.
#. A sends a writeback flit. B receives A's second ``LINK_REQ`` while up, clears and
   answers ``LINK_REQ_ACK``.
#. A's ``LINK_ACK`` from step 3 reaches B in down. B takes it as the answer to its new
   request and goes up.
#. A's flit, sent before B cleared, reaches B and is accepted.

Fix: a core reset must outlast a sideband round trip, which the specification now
asks of the chip. The model lets a reset end only when no link word is in flight
either way.

Acknowledgements kept across clearing (L3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not say what a side in clearing does with a link word. If it
keeps both the request and the acknowledgement until clearing ends, the model
deadlocks:

#. B is reset twice in a row. Its first ``LINK_REQ`` reaches A, which clears and
   answers ``LINK_REQ_ACK``.
#. A is reset. Its ``LINK_REQ_ACK`` reaches B in clearing after B's second reset.
#. B ends clearing, sends ``LINK_REQ_ACK`` and, holding an acknowledgement and having
   sent one, goes up at once.
#. A, in clearing after its reset, keeps B's ``LINK_REQ_ACK``. The following words
   leave A down with an acknowledgement sent and none received, while B stays up and
   sends nothing on the sideband. Neither side moves again.

With the rule for ``LINK_REQ`` in down as written (``LINK_ACK`` when an
acknowledgement was received), a ``LINK_ACK`` left over from an earlier exchange
leads to the same state. Fix: an acknowledgement counts only if it was sent after
the peer's latest request. In clearing a side keeps a request and drops
acknowledgements. In down, ``LINK_REQ`` clears any acknowledgement received so far and
is answered with ``LINK_REQ_ACK``, and ``LINK_REQ_ACK`` counts as an acknowledgement and
is always answered with ``LINK_ACK``. ``LINK_ACK`` is then never sent in answer to
``LINK_REQ``.

Hazard entry on a granted writeback (P1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Writeback 0 sends its first beat. Its last beat is granted into the packer
   register, and the first beat of writeback 1 is written into staging.
#. The link clears before the packer register reaches the flit output register.
#. Writeback 0 counts as a message whose first beat was sent, so clearing drops the
   staging head as its last beat. The head is writeback 1's first beat.

Had writeback 1 not arrived, writeback 0's entry would stay set for ever, because its
last beat was never sent and is no longer in staging, and a snoop to its line would
wait for ever. Fix: a beat counts as sent when it is granted into the packer
register. The entry records the sequence number at the grant of the last beat, the
cut message is the one whose first beat was granted, and clearing drops the packer
register.

Snoop mask written in a release cycle (P2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Writeback 0 to line 1 takes entry 0, is sent and its last flit is covered.
#. A snoop to line 1 is written into staging in the cycle in which entry 0 is
   released, so its mask takes entry 0 from the valid bits of that cycle.
#. Writeback 2 to line 1, accepted after the snoop, takes entry 0.
#. The snoop reaches the head, matches entry 0 and waits for a younger writeback.

Fix: a snoop's mask leaves out an entry released in the cycle of its staging write.

Writeback credits and the ring input register (P3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. One of two entries holds a writeback waiting for its peer credit.
#. The ring sends the first beat of the next writeback with its last credit. The beat
   sits in the ring input register, with its credit used and no entry yet.
#. The block sees one entry used and no credit outstanding, and returns a credit.
#. The beat takes the last entry, and one credit is outstanding with no free entry.

The table does not overflow, but only because the ring must spend that credit on the
writeback's second beat. Fix: a writeback first beat in the ring input register
counts as a used entry when a writeback credit is returned.

Confirmed rules
~~~~~~~~~~~~~~~

Two variants confirm rules that the specification already has:

* With counts stored in the replay buffer, agent A's replayed writeback flit carries
  the response ack of its first send. Agent B has meanwhile seen a later ack, so the
  replayed count is out of window and the link restarts without a fault. Counts must
  be inserted as a flit leaves.
* With hazard entries released by the link ack, B acks both beats of WB(X) while its
  writeback ring holds them, A releases the entry and sends S(X), and B's snoop ring
  takes S(X) before WB(X) (R1).

.. list-table::
   :header-rows: 1

   * - Variant
     - Switch
     - Counterexample
   * - L1
     - ``CLEAR_FLUSH`` off
     - ack out of window
   * - L2
     - ``RESET_QUIET`` off
     - flit of an earlier link accepted
   * - L3
     - ``FRESH_ACKS`` off
     - traffic does not drain
   * - P1
     - ``SENT_AT_GRANT`` off
     - cut writeback is not at the staging head
   * - P2
     - ``MASK_BYPASS`` off
     - snoop waits only for a younger writeback
   * - P3
     - ``CREDIT_RESERVE`` off
     - writeback credits outstanding never exceed free entries (fails)
   * - Stored counts
     - ``STORED_COUNTS`` on
     - ack out of window
   * - Release by ack
     - ``HOLD_ON_ACK`` on
     - snoop reached the ring ahead of an earlier writeback

How the design meets each finding, and the bench case for it:

.. list-table::
   :header-rows: 1

   * - Finding
     - In the design
     - Bench case
   * - L1
     - The adapter delivers a flit sent before a sideband word ahead of that word
       (integration notes, Adapter ordering), so an old flit reaches the peer while it
       is still down and is dropped. This gives the model's guarantee without a wait.
       Ahead means at least one flit edge (2 core cycles) before the edge that samples
       the word.
     - ``test=link_rules``, with the bench's adapter at the rule's limit. The peer is
       reset, and its ``LINK_REQ`` reaches the block while both beats of a writeback,
       flits 0 and 1, are in flight to the peer; they arrive just ahead of the block's
       ``LINK_REQ_ACK``. Then the block is reset while the peer sends flit 0 of a
       writeback with zero counts, sampled one flit edge before the peer's
       ``LINK_REQ_ACK``. No old beat reaches a ring, and traffic drains. The same flit
       one edge later is accepted (tried once by hand, not a run). Old flits that do
       not fit the new link are delivered on the word's edge: a gap is counted and
       naked, a duplicate answered, and counts out of window restart the link with
       ``LINK_ERROR`` code 1.
   * - L2
     - A core reset must last longer than a sideband round trip (specification, Link
       control, and integration notes, Reset contract, which give the limit in core
       cycles for a sideband latency of L each way).
     - ``test=link_rules``, with the bench's adapter and a reset at that limit
       (integration notes, Reset length against the round trip): each side in turn reset
       twice, the second time from the edge after its ``LINK_REQ_ACK`` is taken, so that
       the stale ``LINK_REQ_ACK`` and ``LINK_ACK`` are lost, the last one edge before the
       reset ends. The link comes up without a flit of an earlier link
       accepted. A reset of 16 core cycles against a much longer round trip brings a
       stale ``LINK_ACK`` into down, which the block keeps without answering.
   * - L3
     - Link control fixed: a plain ``LINK_REQ`` in down clears a stored acknowledgement,
       and acknowledgements are dropped in clearing (specification, Link control).
     - ``test=link_reset``: a lone ``LINK_ACK``, then a plain ``LINK_REQ``; the block
       must answer ``LINK_REQ_ACK`` and send no flit until acknowledged. It failed on
       the link control before the fix.
   * - P1
     - A beat counts as sent when it is granted into the packer register, and clearing
       drops the packer register, as the transmit path was built.
     - ``test=link_reset``: a peer restart between the two beats of a writeback, with a
       snoop to its line that must not stay held
   * - P2
     - The mask written at a snoop's staging leaves out the entry released in that
       cycle, as the hazard table was built.
     - ``test=hazard`` steps a snoop behind every entry in turn, but no case aims at the
       exact release cycle
   * - P3
     - Writeback credits count as outstanding until their beat is written into
       staging, where its entry is allocated, so a beat in the ring input register is
       still counted.
     - ``test=hazard``: exactly 40 writebacks accepted while none can leave

Decisions
---------

These points were left open by the specification and are fixed in the models:

* A request received in clearing is remembered and answered with ``LINK_REQ_ACK``
  when clearing ends. ``LINK_ERROR`` is ignored in every state and is not counted.
* Counts restart at zero when clearing starts. The receive credit count restarts
  again when clearing ends, because beats drained during clearing are never
  reported.
* The error beat that closes a cut message takes a ring credit like any beat.
* When a writeback is cut and its last beat has not yet arrived from the ring, the
  beat is dropped on arrival and only then is the entry released.
* An entry is covered when its sequence number is no longer between the peer credit
  count and the next sequence number. This is unambiguous because the writeback
  flits sent after the oldest pending entry are far fewer than 128.
* The snoop search compares entries whose mask bit and valid bit are both set.
* A link clear releases all entries of sent writebacks in one cycle.
* The writeback credit rule is applied to the registers of the cycle, and at most
  one credit is returned a cycle.

Open points
-----------

The models leave out the following:

* ``make model`` does not exercise a link restart without core reset (a protocol
  error or ``link_enable``). With the switch ``LINK_RESTART`` either agent may restart
  from up whenever no link word is in flight, and the model passed with 3,550,635
  states in 202 s. A restart that stays down until ``link_enable`` is set again is not
  modelled.
* Snoop flits are never lost on the wire, and the snoop and response channels run
  with a window of one flit. Loss, naks and replay of a longer window are checked on
  the writeback channel.
* The message model has one hazard entry, so one writeback is pending per link at a
  time. The multi-entry table is checked in the pipeline model, and the run with two
  entries above is not part of ``make model``.
* The request channel, the APB registers, the CRC and the receive buffer addressing
  by sequence number are not modelled. The message model has no clocks, and the
  pipeline model has core cycles and flit edges only.
* Timing assumptions stand in for fixed counters: the replay timeout fires only with
  nothing in flight, the idle ack timer may fire whenever nothing else is sent, and
  the quiet times of L1 and L2 are modelled as waiting until nothing is in flight.
  Their values must come from the adapters' flit and sideband latencies and, for L2,
  from the time that an agent takes to answer a word.
* Two resets in quick succession can still produce one extra clearing round after
  the link first comes up, when a deferred ``LINK_REQ_ACK`` meets a newer request. The
  checks above hold through it and the drain check brings both sides up, so it costs
  only the flits of that short-lived link.
