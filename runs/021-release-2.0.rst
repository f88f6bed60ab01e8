021: Release 2.0 signed off
===========================

Run 021 is ``make signoff`` on a clean checkout of commit 1576137 with an empty build
folder. It builds release 2.0 from synthesis to GDS and its views, rebuilds release 1.0
from its own commit for the frozen check's start (``make release-1.0``), and runs release
2.0's sign-off configuration and the project's own checks.

::

    PASS release-1.0
    PASS sign-off 2.0: SIGNOFF PASS viseu_ioa: 32 passed; not applicable: antenna, levels
    PASS test-release-checksum
    PASS port-check
    PASS test-port-check
    PASS test-equiv
    PASS scan-sim
    PASS clock-report
    PASS latency
    PASS model-accuracy
    PASS reset-x-netlist
    PASS reset-x
    PASS bench-four-state
    PASS taken-phase-proof
    PASS test-taken-phase-proof

``make signoff`` took 51 minutes on the machine's 15 cores. The routed DEF came out byte
for byte as run 020's, and runs/release-2.0.sha256 now holds its checksum, in the form of
the earlier releases'. Sign-off's record check compared the run's figures with the ones
that run 020 recorded and passed 19 of 19. Among the 32 checks that passed are frozen
(outline, ports, pins and pin order equal to release 1.0's rebuilt DEF), equiv, rtl,
power, ir, goals (``power_mw`` 76.062 against at most 78.4), faults (9 of 9) and rebuilt
(handoff/ equal to the views just built). tb/pending holds only its locked row, under
which nothing failed.

Every figure equals run 020's, which runs/020-release-2.0-signoff.rst compares with runs
009 and 017. The mutants check again left the ``taken_phase`` reset value as the one
survivor, and the rtl check's note again rests 446 of 36,242 compare points on 20,000
random cycles.

``make release-1.0`` with a commit that is not in the clone's history failed at its
first step, as it must (``commit 0123456789abcdef0123456789abcdef01234567 of release
1.0 is not in this clone's history``). ``make test-equiv`` passed on the proof's
INCONCLUSIVE verdict at its budget, not on a difference found (README, Open items).

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 8 of 8 steps in 613 s on
commit 415993e, which records this run.
