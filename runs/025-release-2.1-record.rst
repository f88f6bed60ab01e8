025: Release 2.1 signed off on its recorded figures
===================================================

Run 025 is ``make signoff`` on a clean checkout of commit f44f711, which holds the figures
that run 024 recorded, with an empty build folder, in a checkout beside the lock folder,
so that the lock and record checks both apply.

::

    PASS release-1.0
    PASS sign-off 2.1: SIGNOFF PASS viseu_ioa: 32 passed; not applicable: antenna, levels
    PASS release-1.1
    PASS release-2.0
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

The routed DEF equals run 024's byte for byte (sha256 1fbf7cd0…, runs/release-2.1.sha256),
so every figure of runs/024-release-2.1-signoff.rst stands. The record check compared the
run's figures with runs/signoff.csv and passed 19 of 19, and the lock check found the
project's limits and constraints equal to the locked ones. ``make signoff`` took 54
minutes. ``make test-equiv`` again ended NOT-EQUIVALENT on the changed reset
value, NOT-EQUIVALENT on the window gate case at the full budget and INCONCLUSIVE on it at
5 s.
