024: Release 2.1's sign-off, with its figures recorded
=====================================================

Run 024 is ``make signoff`` on a clean checkout of commit cef968c with an empty build
folder, with sign-off's ``--record`` so that it wrote the new layout's figures into
runs/signoff.csv. The record check was therefore not applicable in this run, and the
checkout stood where no lock folder lies beside it, so the lock check was not applicable
either. Run 025 repeats the whole target on the commit that holds the recorded figures.

::

    PASS release-1.0
    PASS sign-off 2.1: SIGNOFF PASS viseu_ioa: 30 passed; not applicable: lock, antenna, levels, record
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

``make signoff`` took 53 minutes. ``make release-1.1`` and ``make release-2.0`` matched
their checksums, and ``make test-equiv`` ended NOT-EQUIVALENT on the changed reset value,
NOT-EQUIVALENT on the window gate case at the full budget and INCONCLUSIVE on it at 5 s.

Among the 30 checks that passed are frozen (outline, ports, pins and pin order equal to
release 1.0's rebuilt DEF), equiv, rtl, power, ir, goals (``power_mw`` 76.778 against at
most 78.4), faults (12 of 12, with the three of release 2.1) and rebuilt (handoff/ equal
to the views just built). Sign-off's structure, equiv, rtl and crossings checks passed
with the spare cells in the layout and no new ``[[allow]]`` row: the unloaded spare
outputs and the 104 spare flops gave no finding. The routed DEF equals the one that main's
build gave before the run (sha256 1fbf7cd0…, runs/release-2.1.sha256).

The mutants check caught 30 of 30 in the general draw and 19 of 20 in control logic. The
survivor is the ``taken_phase`` reset value, which ``make taken-phase-proof`` shows
equivalent at the ports (run 022). The rtl check's note rests 447 of 36,245 compare
points on 20,000 random cycles.

Before and after
----------------

Sign-off's figures (SS unless named), with the clock report and latency files of make.
Run 017's and 021's are those that runs/020-release-2.0-signoff.rst and
runs/021-release-2.0.rst give; figures that those records do not give are marked.

================================== ============= ============= =============
Figure                             Run 017 (1.1) Run 021 (2.0) Run 024 (2.1)
================================== ============= ============= =============
power_mw                           96.53         76.06         76.78
macro_power_mw                     76.16         56.04         56.04
clock_power_mw                     3.97          3.68          4.24
internal_power_mw                  38.28         17.95         18.49
switching_power_mw                 8.14          8.02          8.19
leakage_power_mw                   2.11          2.09          2.09
setup slack, func, SS              +101.3 ps     +152.0 ps     +113.7 ps
setup slack, shift, SS             +454 ps       +322.1 ps     +362.9 ps
setup slack, func, FF              not recorded  not recorded  +398.1 ps
setup slack, shift, FF             not recorded  not recorded  +819.2 ps
hold slack, func, FF               +16.6 ps      +15.4 ps      +17.8 ps
hold slack, shift, FF              +13.7 ps      +15.4 ps      +16.7 ps
hold slack, func and shift, SS     not recorded  not recorded  +46.7 ps
skew within core_clk               47.8 ps       49.6 ps       38.2 ps
skew at crossings                  50.9 ps       54.3 ps       32.1 ps
insertion core / flit / sb         332/335/317   329/324/288   326/310/316
latency file, largest gap (SS)     21.6 ps       46.7 ps       18.0 ps (flit)
sb_clk gap in the latency file     21.6 ps       46.7 ps       14.5 ps
IR drop, worst rail (TT)           1.84%         1.84%         2.03% (VDD)
logic cells after repair           58,516        57,252        57,699
spare cells                        none          none          1,144 (133.4 um2)
die area                           64,222.5 um2  64,222.5 um2  64,222.5 um2
DRC                                0             0             0
================================== ============= ============= =============

Power rose by 0.7 mW, within release 2.0's goal. The clock tree takes 0.56 mW of it. The
spare flops' own clock pins account for about 0.09 mW of that, and the rest is the tree's
buffers, which now also reach the 104 spare flops and pad the sideband branch. Leakage did
not move at TT. The worst setup path runs from the core reset synchronizer into the flit
domain, whose reset now includes the synchronizer's output. IR drop rose by 0.2 points,
within 3%.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 8 of 8 steps in 441 s on
commit cef968c, and in 657 s on commit bcd7700 before the port fix.
