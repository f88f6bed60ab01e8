012 and 013: release 1.1's layout proved equal to its resynthesized netlist
===========================================================================

Sign-off's equiv check leaves 445 registers of release 1.1's CRC cones undecided
(signoff/pending). It was run once more alone (``--only equiv``) with sign-off 1.6d on
run 011's layout, and it left the same 445 undecided.

The same comparison, the ECO layout's netlist against the resynthesized netlist
(``files.synth``), was then given to the project's own equivalence proof with library
cells on both sides. It was proved in 23 s with no compare point open, with no hints,
and equally with the synthesis stages of either release as hints. The proof of the
layout's netlist against the patched RTL, by contrast, was left undecided after 11 to 15
minutes with the synthesis stages of either release, or of both, as hints, on the
receive CRC cones again. So the
ECO layout is now proved equal to the patched RTL in two steps, each a full proof:

- ``make eco1-layout-equiv``: the layout's netlist equals the resynthesized netlist.
- ``make eco1-equiv`` (since run 010): the resynthesized netlist equals the patched RTL.

``make final-equiv`` proves release 1.0's final netlist equal to its RTL the same way,
in 25 s. Sign-off's rtl check leaves 446 points of the CRC cones to random runs in both
releases, and these proofs leave none. Both targets joined the own checks of ``make
signoff``. The equiv row stays on the pending list as a limit of the sign-off command.

::

    eco1-layout-equiv   outputs compared 908, macro pins compared 4240,
                        compare points 25853 of 25853 (none open), stores 10351 / 10354
                        (the three lockup latches), 29 s
    final-equiv         1.0's final netlist against the RTL: equivalent, 25 s

Two smaller changes went with it. The 1.0 bench's scoreboard read a looked-up message's
channel behind ``m == null ||`` in one condition, which a build that evaluates both sides
would turn into a crash; it is now a statement of its own, and every run passes on both
releases. The integration notes and the README give the one cycle in which the surviving
``taken_phase`` mutant differs inside the block: ``packer_valid`` is high until
``link_clear`` reloads the packer phase after a core reset, and ``tx_clear_done`` differs
in that cycle, but only the sideband domain reads it, and that domain is still in reset.
In a probe by hand (not committed), the bench's core_reset, link_reset and workload runs
gave the mutant the same trace of ``sb_tx_valid``, ``sb_tx_data``, ``link_clear`` and
``link_up`` as the RTL.

Run 012
-------

Run 012 ran ``make signoff`` on a clean checkout of commit 9e95056 with an empty build
folder, in 90 minutes. Both layouts came out byte for byte as before (1.1's DEF sha256
f85a8b80…db44, 1.0's as runs/release-1.0.sha256 holds), so every layout figure of run 010
stands.

::

    PASS sign-off 1.0: SIGNOFF PASS viseu_ioa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS final-equiv
    FAIL sign-off 1.1: SIGNOFF OPEN viseu_ioa-eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels (exit status 0)
    PASS eco1-equiv
    PASS test-eco1-equiv
    PASS eco1-layout-equiv
    FAIL test-eco1-layout-equiv

Every other own check passed on its layout, as in run 011. The test of the layout proof
failed: its bad input, one OR2 of the window unit made an AND2, left the proof
``INCONCLUSIVE`` rather than showing a difference, and the test wanted a difference. The
same input had shown one in two runs by hand, and was left undecided in two more. In
the undecided runs the proof's random runs made registers differ but reached no port
that showed it. The test now makes one AND2 of the port
valid unit an OR2, which showed a difference in each of five runs, and it takes either
verdict that fails the proof. CI passed 8 of 8 steps in 407 s on commit 5addc90, which
differs from 9e95056 only in an own check that CI does not run.

Run 013
-------

Run 013 ran ``make signoff`` on a clean checkout of commit 2d02a6f with an empty build
folder, in 92 minutes, and exits 2 on 1.1's verdict. The DEFs are byte for byte those of
run 012. The layout proof took 34 s, 1.0's final proof 29 s, and the layout proof's test
found the difference (``NOT-EQUIVALENT``). CI (``.ci/run`` in a fresh clone with an empty
HOME) passed 8 of 8 steps in 486 s on the same commit.

::

    PASS  frozen       5 of 5 items passed, 192 s
    PASS  exceptions   3 of 3 items passed, 1471 s
    PASS  rtl          7 of 7 items passed, 1697 s
    OPEN  equiv        5 of 6 items passed, 1744 s
    PASS  mutants      2 of 2 items passed, 1897 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 179 s
    SIGNOFF OPEN viseu_ioa-eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels

    PASS sign-off 1.0: SIGNOFF PASS viseu_ioa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS release-1.0-def
    PASS test-release-1.0-def
    PASS final-equiv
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
    PASS eco1-layout-equiv
    PASS test-eco1-layout-equiv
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

1.1's sign-off figures equal run 010's: setup +116.9 ps (func, SS), hold +14.9 ps
(shift, FF) and +16.7 ps (func, FF), power 96.6 mW, IR drop 1.85%, 58,397 placed cells,
477 cells added and 834 nets rerouted. Mutants were caught at 100% (all) and 95%
(control), the taken_phase mutant being the one survivor.

What stays open
---------------

Release 1.1 is not signed off. equiv stays on the pending list as a limit of the
sign-off command ('tool:'), with the same 445 registers undecided, and the project's two
proofs stand in its place. Not run: the surviving mutant has no proof of equivalence,
and the probe above covers three bench runs only.
