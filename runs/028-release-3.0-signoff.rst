028: Release 3.0 signed off at 1 GHz on its recorded figures
============================================================

Run 028 is ``make signoff`` on a clean checkout of commit ce30bdd, which holds the figures
that run 027 recorded, with an empty build folder, in a checkout beside the lock folder,
so that the lock and record checks both apply. It took 59 minutes, CI running beside it
for the first eight.

::

    PASS release-1.0
    PASS sign-off 3.0: SIGNOFF PASS viseu_ioa: 32 passed; not applicable: antenna, levels
    PASS release-1.1
    PASS release-2.0
    PASS release-2.1
    PASS test-release-checksum
    PASS port-check
    PASS test-port-check
    PASS test-equiv
    PASS scan-sim
    PASS test-scan-sim
    PASS clock-report
    PASS test-clock-report
    PASS latency
    PASS test-latency
    PASS model-accuracy
    PASS test-model-accuracy
    PASS reset-x-netlist
    PASS test-reset-x-netlist
    PASS reset-x
    PASS bench-four-state
    PASS taken-phase-proof
    PASS test-taken-phase-proof
    PASS spare-report
    PASS test-spare-report

The routed DEF equals run 027's byte for byte (sha256 0346df15…, runs/release-3.0.sha256),
so every figure of runs/027-release-3.0-first-closure.rst stands. The record check compared
the run's figures with runs/signoff.csv and passed 19 of 19::

    record setup_slack_ns | 0.071164, recorded as 0.071164 (within 0.02)
    record power_mw | 84.07, recorded as 84.07 (within 1.68)
    goals power_mw | 84.07 (at most 85.6)

The lock check found the limits and the bench equal to the locked ones, with no pending
row. ``make release-2.1`` rebuilt release 2.1 at f44f711 to its recorded checksum, as the
three earlier releases did. ``make test-equiv`` ended NOT-EQUIVALENT on the changed reset
value, NOT-EQUIVALENT on the window gate case at the full budget and INCONCLUSIVE on it at
5 s. CI (``.ci/run``, an empty HOME and build folder) passed 8 of 8 steps in 474 s on the
same commit.

Not run: the protocol models (``make model``, outside CI), whose protocol this release
does not change.
