030: Releases 2.2 and 3.1, the fixed RTL at both grades
=======================================================

Run 030 laid out the RTL with the four fixes (one nak for each gap, duplicates answered
after a waiting flit, the replay timer compared with ``>=``, ``core_error`` kept through a
core reset) at both grades from one tree, and ran each grade's whole sign-off with
``--record``, side by side (``-j 8`` and ``-j 6``). Each layout was built once, with no
ECO beyond the flow's own ECO stage.

Stage by stage
--------------

The flow's own worst setup slack at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - 3.1 at 1 GHz
     - 2.2 at 800 MHz
   * - Placement, tree terms modelled
     - +44.0 (flit_clk)
     - +117.1 (flit_clk)
   * - Clock tree, after repair
     - +1.0 (core_clk)
     - +42.5 (flit_clk)
   * - Global route, after repair
     - +11.5 (core_clk), 69 edges over the adjusted capacity, all with free tracks
     - +43.9 (flit_clk), 76 edges, all with free tracks
   * - ECO stage
     - +43.3 (core_clk); 470 cells added, 135 resized
     - +82.9 (flit_clk); 340 cells added, 148 resized
   * - Logic and spare cells
     - 59,048 and 1,144
     - 58,969 and 1,144

Sign-off
--------

Every check but the planted faults passed on both layouts, with the figures recorded in
runs/signoff.csv::

    SIGNOFF FAIL viseu_ioa (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
    figures: ... power_mw=83.468 period_ns=1 setup_slack_ns=0.099073 hold_slack_ns=0.016169 ...
    SIGNOFF FAIL viseu_ioa_800 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
    figures: ... power_mw=76.883 period_ns=1.25 setup_slack_ns=0.085783 hold_slack_ns=0.012045 ...

The faults check passed 12 of 16 on each::

    fail nak_cleared_on_departure: no item of bench went from pass to fail
    fail replay_timeout_equal: no item of bench went from pass to fail
    fail core_error_reset: no item of bench went from pass to fail
    fail ack_only_cleared_on_departure: no item of bench went from pass to fail

The cause is the place of the new runs. The design description may hold twelve bench
runs and already did, so the four new runs are an extra bench of the same top. Sign-off's
coverage and mutants checks run an extra bench, but its bench and gatesim checks run the
design's twelve only, so a patch that brings back a fixed fault leaves the bench check
passing. The fix gives each of the four planted faults the project's own bench (``make
bench``, all sixteen runs) as its command, which must print the FAIL line of the fault's
own run. The faults check alone was then run again on each layout (below).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 3.1 at 1 GHz
     - 3.0 at 1 GHz (run 028)
     - 2.2 at 800 MHz
     - 2.1 at 800 MHz (run 025)
   * - Setup, func / shift SS
     - +99.1 / +147.2 ps
     - +71.2 / +332.3 ps
     - +85.8 / +201.9 ps
     - +113.7 / +362.9 ps
   * - Hold, func / shift FF
     - +17.8 / +16.2 ps
     - +15.3 / +16.0 ps
     - +12.2 / +12.0 ps
     - +17.8 / +16.7 ps
   * - Skew within ``core_clk``, at crossings (clock report, SS)
     - 23.7, 22.9 ps
     - 32.4, 34.7 ps
     - 48.4, 41.5 ps
     - 38.2, 32.1 ps
   * - Static IR drop, worst rail
     - 2.47%
     - 2.24%
     - 1.72%
     - 2.03%
   * - Workload power (goal)
     - 83.47 mW (85.6)
     - 84.07 mW (85.6)
     - 76.88 mW (78.4)
     - 76.78 mW (78.4)
   * - Clock, macro, leakage power
     - 4.75, 57.50, 2.14 mW
     - 5.21, 57.51, 2.13 mW
     - 4.16, 56.04, 2.09 mW
     - 4.24, 56.04, 2.09 mW

The shift mode's setup slack is now set by the APB crossing bound of one core period,
which the shift constraints take from the grade; both grades meet it with room. The mutants
check passed on both with the known survivor alone (the reset value of
``u_flit_packer.taken_phase``). Before the extra bench was configured, a mutant that
inverts one bit of the loaded nak field survived; ``test=nak_once`` catches it.

Own checks on the flow's results (``make all`` at each grade): the clock report, the
latency files and the scan shift simulation passed. The latency file shows the divided
clocks within 9.7 ps of ``core_clk`` at SS and 6.6 ps at FF for 3.1, and within 26.1 ps
and 12.6 ps for 2.2, against 80 ps.

Not run here: the rebuilds of earlier releases and the rest of the project's own checks,
which the clean ``make signoff`` of run 031 runs.

Faults after the fix
--------------------

``signoff run ... --only faults`` on each layout with commit 315c17b's configuration::

    PASS  faults       16 of 16 items passed, 935 s     (viseu_ioa, 1 GHz)
    PASS  faults       16 of 16 items passed, 956 s     (viseu_ioa_800, 800 MHz)

Each of the four new planted faults made ``make bench`` fail its own run and print that
run's FAIL line, and the twelve earlier faults failed sign-off's bench as before.

``test=nak_once`` before the fix
--------------------------------

The bench of release 3.1 (``tb/`` as in commit 0360c5e) was run with ``+test=nak_once``
on release 3.0's RTL (commit 047572e), at 1.0 and 1.25 ns. Both periods gave the same 11
errors. All 8 gaps with traffic on the port were naked in two flits. The idle-port case
failed for 2 of its 8 offsets, with the beat sent in the cycle that the gap flit was
sampled and one cycle after it, and passed for the other 6. The case with a lost nak
got one nak for two gaps. Lines from the 1.0 ns log::

    BENCH ERROR edge 442 (442.000 ns): gap 0 with traffic on the port: nak[0] went out in 2 flits, expected 1 ...
    BENCH ERROR edge 3529 (3529.000 ns): gap on an idle port, beat sent 0 core cycles before the gap flit was sampled: nak[0] went out in 2 flits, expected 1 ...
    BENCH ERROR edge 4065 (4065.000 ns): gap on an idle port, beat sent -1 core cycles before the gap flit was sampled: nak[0] went out in 2 flits, expected 1 ...
    BENCH ERROR edge 6815 (6815.000 ns): two gaps with an accepted flit between them, the second while the first nak waited on the port: nak[2] went out in 1 flits, expected 2 ...
    BENCH FAIL (11 errors)
