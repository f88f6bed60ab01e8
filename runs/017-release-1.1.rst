017: Release 1.1 signed off
===========================

Run 017 is ``make signoff`` on a clean checkout of commit f0c510f with an empty build
folder. It builds release 1.0, then the revised ECO 1 on its routed database (run 016),
and runs both sign-off configurations and the project's own checks on both layouts.

::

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
    PASS taken-phase-proof
    PASS test-taken-phase-proof
    PASS sign-off 1.1: SIGNOFF PASS viseu_ioa-eco1: 32 passed; not applicable: antenna, levels
    PASS eco1-port-check
    PASS test-eco1-port-check
    PASS eco1-equiv
    PASS test-eco1-equiv
    PASS eco1-scan-sim
    PASS eco1-clock-report
    PASS eco1-latency
    PASS eco1-model-accuracy
    PASS eco1-reset-x-netlist
    PASS eco1-reset-x
    PASS eco1-bench-four-state
    PASS eco1-taken-phase-proof

``make signoff`` took 92 minutes on the machine's 15 cores. Release 1.0's routed DEF
came out with the checksum that runs/release-1.0.sha256 holds, and release 1.1's views
equal the committed handoff/ (sign-off's rebuilt check). CI (``.ci/run`` in a fresh
clone under /var/cache with an empty HOME) passed 11 of 11 steps in 857 s on commit
31f09d4, which differs from f0c510f only in the run records and the CI step below.

That CI run is the first in which the step eco1-function ran release 1.1's design and
bench checks. Since release 1.1 was added (commit 4dea172), the step's check list stood
as a literal inside a make call, whose commas split it, so sign-off ran the lock check
alone. In clones that had the locked limits beside them this passed and judged nothing
else, which is how CI reported 11 of 11 on earlier commits (503 s on ea70b13). In a
clone without them the run judged nothing and failed; commit 31f09d4 puts the list in a
variable. Sign-off's full runs of release 1.1 ran design and bench every time.

Before and after
----------------

Sign-off's figures, with the model accuracy gaps of ``make model-accuracy`` and ``make
eco1-model-accuracy`` (model minus flat slack, lowest and highest over the ports, setup).
Run 010 is release 1.1 as first built, whose DEF runs 011 to 015 rebuilt.

================================== ================ ================ ================
Figure                             Run 009 (1.0)    Run 010 (1.1)    Run 017 (1.1)
================================== ================ ================ ================
setup slack, SS, func              +115 ps          +117 ps          +101.3 ps
hold slack, FF, func               +16.6 ps         +16.7 ps         +16.6 ps
hold slack, FF, shift              +16.6 ps         +14.9 ps         +13.7 ps
power, workload (TT)               96.5 mW          96.6 mW          96.5 mW
IR drop, worst rail (TT)           1.85%            1.85%            1.84%
DRC violations (judged)            0                0                0
cells added (bound 732)                             477              596
cells removed, resized, moved                       0, 0, 0          0, 0, 0
nets rerouted (bound 1,581)                         834              988
placed cells                       57,920           58,397           58,516
model gap, flit outputs, SS        -0.3 / +15.5 ps  -0.3 / -0.2 ps   -0.3 / -0.2 ps
model gap, flit outputs, FF        -0.2 / +13.1 ps  -0.2 / -0.1 ps   -0.2 / -0.1 ps
model gap, sideband inputs, SS     -0.8 / +0.0 ps   -0.8 / +0.0 ps   +0.0 / +0.0 ps
model gap, sideband outputs, SS    -0.3 / -0.3 ps   -0.3 / -0.3 ps   -0.3 / -0.3 ps
model gap, sideband inputs, FF     -0.5 / +0.0 ps   -0.5 / +0.0 ps   +0.0 / +0.0 ps
model gap, sideband outputs, FF    -0.2 / -0.1 ps   -0.2 / -0.1 ps   -0.2 / -0.1 ps
exceptions (sign-off's count)      8                10               8
================================== ================ ================ ================

The bounds of cells added and nets rerouted are the revised ECO's (plan, Bounds of ECO
1); run 010 was held to 678 and 1,342. The worst setup path of release 1.1 is now the
one from ``u_apb_regs.cfg_link_enable`` through link control's next state into the
receive check, one core period long. The two exceptions that release 1.1 had beyond
1.0's are gone, and no exception stands among ``core_clk``, ``flit_clk`` and
``sb_clk``.

Release 1.0's flit output gap of +15.5 ps (SS) and +13.1 ps (FF) is ``flit_tx_valid``,
the AND of a ``flit_clk`` and an ``sb_clk`` register, which 1.0's accuracy check allows
by name; release 1.1 drives the port from one register, and its check allows nothing.

Sign-off's rtl check leaves 446 compare points of the CRC cones to random runs in both
releases, as its note says (446 of 36234 compare points in release 1.1, 446 of 36192 in
release 1.0). Its equiv check of release 1.1 proves every register of the layout against
the synthesized netlist, which the ECO builds from 1.0's (run 016).

What was not checked
--------------------

The run checks what ``make signoff`` runs and nothing else. The protocol models (``make
model``) and the mutant proof with every data bit free (``make taken-phase-proof-full``)
were not run again; they do not read the layout, and neither model changed. Figures that
rest on the macro's typical-only view are estimates.
