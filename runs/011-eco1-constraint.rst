011: release 1.1 with the ECO's multicycle in a form that sign-off matches
=========================================================================

Run 011 builds release 1.0 and then ECO 1 on its routed database, from a clean checkout
of commit 99edd80 with an empty build folder, with ``make signoff``. It runs both
sign-off configurations and the project's own checks on both layouts, with sign-off
1.6d.

::

    PASS  frozen       5 of 5 items passed, 219 s
    PASS  slack        36 of 36 items passed, 262 s
    OPEN  equiv        5 of 6 items passed, 1276 s
    PASS  rtl          7 of 7 items passed, 1419 s
    PASS  exceptions   3 of 3 items passed, 1595 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  mutants      2 of 2 items passed, 1686 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 154 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN viseu_ioa-eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels

    PASS sign-off 1.0: SIGNOFF PASS viseu_ioa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS release-1.0-def
    PASS test-release-1.0-def
    PASS scan-sim
    PASS clock-report
    PASS latency
    PASS model-accuracy
    PASS reset-x-netlist
    PASS reset-x
    PASS bench-four-state
    FAIL sign-off 1.1: SIGNOFF OPEN viseu_ioa-eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels (exit status 0)
    PASS eco1-port-check
    PASS test-eco1-port-check
    PASS eco1-equiv
    PASS test-eco1-equiv
    PASS eco1-scan-sim
    PASS eco1-clock-report
    PASS eco1-multicycle
    PASS test-eco1-multicycle
    PASS eco1-latency
    PASS eco1-model-accuracy
    PASS eco1-reset-x-netlist
    PASS eco1-reset-x
    PASS eco1-bench-four-state
    PASS eco1-trace
    PASS test-eco1-trace

``make signoff`` took 81 minutes on the machine's 15 cores and exits 2, because 1.1's
verdict is OPEN. Release 1.1's setup (+116.9 ps), hold (+14.9 ps), power (96.6 mW) and
cell area equal run 010's, and so do 1.0's. CI (``.ci/run`` in a fresh clone with an
empty HOME) passed 8 of 8 steps in 442 s on the same commit.

Since run 010, three things changed that the layouts do not see: the form of the ECO's
multicycle constraint, one bench case of the ECO's bench patch and its guard of a class
handle, and the recorded count of excepted endpoints. The ECO's routed DEF is byte for
byte run 010's (sha256 f85a8b8065fae3bcb62de355ee6243084bbf7c9051c5e16d0c4948dec033db44),
and release 1.0's is the one that runs/release-1.0.sha256 holds, so every layout figure
of run 010 stands (runs/010-eco1.rst, Before and after).

The two 'tool:' rows, tried again
---------------------------------

Both rows of run 010 were run again with sign-off 1.6d, alone (``--only``), on run 010's
layout. Both failed as before.

exceptions, third form
~~~~~~~~~~~~~~~~~~~~~~

The first two forms named the next state of ``link_up`` with ``-through``, once with
``-to`` the port register's pin and once with ``-to [get_clocks flit_clk]``; the check
matched neither to a path. The paths that need two flit periods all start at the
sideband inputs (``sb_rx_data``, ``sb_rx_valid``): the timer put their worst slack at
-608 ps in one flit period, while the sideband registers' paths through the same next
state have at least +1,557 ps in one. A probe of the timer showed that, with the
next-state buffer's arcs disabled, no sideband input reaches any flit register or output.
So ``-from`` the sideband inputs, with no ``-through``, names exactly the paths that the
``-through`` form relaxed and needed.

Two forms were tried with the exceptions check alone, each with its own output folder:
``-to`` the port register's pin, and ``-to [get_clocks flit_clk]``. Both passed (3 of 3
items, 1,150 s). The pin form went in (eco/func.sdc), because it names the one endpoint
that the reason covers. The ECO's layout came out unchanged, and only the hand-off
constraint of mode ``func`` changed.

``make eco1-multicycle`` now proves the constraint true rather than only timing it:

- with the buffer on the next state of ``link_up`` disabled, no sideband input reaches a
  ``flit_clk`` register or an output;
- each of the 204 paths from the sideband inputs into the port register is caught 5.0 ns
  after its launch, and meets setup there (worst +1,817 ps, ``sb_rx_data[3]``);
- each of the 21 paths from the sideband registers through the same buffer keeps the
  single flit period and meets it (worst +1,557 ps, ``u_link_ctrl.link_clear``).

``make test-eco1-multicycle`` shows it failing twice: without the ECO's constraint every
input path is caught at 2.5 ns, and with a gate that only ``sb_rx_valid`` passes (its
input buffer) the other 12 read sideband inputs reach flit registers around it.

The number of excepted endpoints rose from 468 to 470 with the new form, and the record
check failed on it in the clean run of commit 4fb41b5 (below). runs/signoff.csv now holds
470, written by the sign-off command's ``--record`` from a run of the exceptions check.

equiv, an hour of patience
~~~~~~~~~~~~~~~~~~~~~~~~~~

In every run, equiv left the same 445 registers undecided after its solver step had
run for exactly ten minutes. With ``patience = 6`` in a scratch copy of the configuration
(an hour), the same 445 stayed undecided. The check's solver step, run by hand on its own
miter with no time limit, ended after 101 minutes with 430 of the 445 still undecided and
no counterexample. The row stays with this cause, and the configuration keeps the default
patience, since more time decides nothing here.

Bench
-----

- The clean run of commit 84e5739 stopped ``test=link_rules`` in the ECO's coverage build
  with "Null pointer dereferenced". The window case read ``open.near_last`` behind
  ``open != null &&`` in one condition, and that build evaluated both sides in a one-beat
  case, where the handle is null. An earlier build of the same sources, at the same seed,
  had passed. The guard is now a statement of its own.
- The ECO's mutant run showed one survivor besides the known control mutant: bit 16 of
  ``write_sequence`` (channel 2, bit 2) stuck at 1 in the credit window of the window
  check. The old flits of cases (e) to (g) carry an ack count of 40 on channel 0, far
  outside the window, so no case came near a window edge. ``test=link_rules`` now sends,
  on eight fresh links, a one-beat flit with the expected sequence number and a single
  ack or credit count of 1 for one channel, and checks that each is dropped whole with
  LINK_ERROR code 1. The mutant run then caught 30 of 30, and the bench, coverage,
  four-state bench and trace checks passed again.

Clean runs of this job
----------------------

- Commit 84e5739: stopped after 1.0's sign-off had passed, once the ECO's coverage had
  failed on the null handle.
- Commit 4fb41b5: ``make signoff`` in 76 minutes. 1.0 gave SIGNOFF PASS (30 passed) and
  every own check passed on both layouts. 1.1 gave ``SIGNOFF FAIL viseu_ioa-eco1: 30
  passed; failed: record; open: equiv``, with exceptions passing and record failing on
  470 excepted endpoints against the recorded 468. Its mutant run still had the
  survivor above.
- Commit 99edd80: this run.

What stays open
---------------

Release 1.1 is not signed off. equiv stays on the pending list as a limit of the
sign-off command ('tool:'), with the own checks of run 010 in its place: ``make
eco1-equiv`` proves the resynthesized netlist equal to the patched RTL, and the rtl check
passes the ECO layout against the patched RTL, with the same 446 points of the CRC cones
on random runs in both releases. The layout itself is proved against the patched RTL only
by the rtl check.

The 1.0 bench guards one class handle in the same way (``m == null || m.channel != c``
in the scoreboard). There a null handle is already a failure, so a build that reads both
sides would stop the run with another message; it cannot turn a failure into a pass.
