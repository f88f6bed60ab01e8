031: Releases 3.1 and 2.2 signed off from a clean checkout
==========================================================

Run 031 is ``make signoff`` on a clean checkout of commit 0360c5e, with an empty build
folder, in a checkout beside the lock folder, so that the lock and record checks both
apply. It built both grades, rebuilt releases 1.0 to 3.0, ran both sign-offs side by side
and then the project's own checks. It took 1 hour 41 minutes, with CI running beside it
for the first 17.

::

    PASS release-1.0
    PASS sign-off 2.2 at 800 MHz: SIGNOFF PASS viseu_ioa_800: 32 passed; not applicable: antenna, levels
    PASS sign-off 3.1 at 1 GHz: SIGNOFF PASS viseu_ioa: 32 passed; not applicable: antenna, levels
    PASS layout-checksum
    PASS release-1.1
    PASS release-2.0
    PASS release-2.1
    PASS release-3.0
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
    PASS port-check GRADE=800
    PASS scan-sim GRADE=800
    PASS clock-report GRADE=800
    PASS latency GRADE=800
    PASS model-accuracy GRADE=800
    PASS reset-x-netlist GRADE=800
    PASS spare-report GRADE=800

Both routed DEFs equal run 030's byte for byte (``make layout-checksum``), so every figure
of runs/030-releases-2.2-and-3.1.rst stands. The record check passed 19 of 19 on each
configuration::

    record power_mw | 83.468, recorded as 83.468 (within 1.67)
    record setup_slack_ns | 0.099073, recorded as 0.099073 (within 0.02)
    record power_mw | 76.883, recorded as 76.883 (within 1.54)          (800 MHz)
    record setup_slack_ns | 0.085783, recorded as 0.085783 (within 0.025) (800 MHz)

The faults check passed 16 of 16 on each, the four new planted faults among them. The lock
check held the 1 GHz configuration to the locked limits; the 800 MHz configuration's
limits are the project's own (its note: "this configuration includes no locked
\*.limits.toml, so its limits are its own"). ``make release-3.0`` rebuilt release 3.0 at
ce30bdd to its recorded checksum, as the four earlier releases did. ``make test-equiv``
ended NOT-EQUIVALENT on the changed reset value, NOT-EQUIVALENT on the window gate case at
the full budget and INCONCLUSIVE on it at 5 s. The spare report gave 17.4 um from any logic
cell to the nearest cluster and 39.8 um to the third nearest.

CI (``.ci/run``, an empty HOME and build folder) passed 10 of 10 steps in about 17 minutes
on the same commit, the 800 MHz grade's placement and early sign-off among them.

Also run outside ``make signoff``: ``make model``, whose two protocol models passed.
Not run: ``make taken-phase-proof-full``, which keeps every data bit free.
