020: Release 2.0 with the ECO stage's hold margin at 12 ps
===========================================================

Run 020 repeats release 2.0's layout from the ECO stage with the hold margin of 12 ps
(commit 5455f3a, after run 019), and runs release 2.0's own sign-off configuration on it
for the first time, with ``--record``: the frozen outline, ports, pins and pin order
against release 1.0's rebuilt DEF, the goal of 78.4 mW on ``power_mw``, the nine planted
faults and the rebuilt hand-off views.

The ECO stage read +7.7 ps of hold at FF before it and +18.1 ps after. It added 275 hold
buffers and resized 94 cells, and rerouted 452 nets. Setup at SS stayed at +152 ps.

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
          hold/func/FF pass 0.015445 ns, ring_in_data[152] to u_ring_ingress.input_data[152]
          hold/shift/FF pass 0.01537 ns, ring_in_data[152] to u_ring_ingress.input_data[152]
    PASS  power        4 of 4 items passed
    PASS  goals        5 of 5 items passed
          power_mw pass 76.062 (at most 78.4)
    PASS  faults       9 of 9 items passed
          eco1_valid_from_and pass the command exited with 2 and printed 'FAIL flit_tx_valid'
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS viseu_ioa: 31 passed; not applicable: antenna, levels, record

Sign-off's hold at FF is now +15.4 ps in both modes, 2.7 ps under the ECO stage's own
reading, on the side that the new margin covers. Every own script passed on this layout:
the port register check and its test, the release checksum test, model accuracy with no
allowance and its test, the scan shift simulation and its test, the clock report, the
latency files, the four-state reset benches on RTL and netlist, the floorplan check and
the taken_phase proof with their tests. runs/signoff.csv now holds release 2.0's figures;
release 1.1's rows left with its configuration.

Before and after
----------------

Sign-off's figures, with the clock report and latency files of make (SS unless named).

================================== ============= ============= ============= =============
Figure                             Run 009 (1.0) Run 017 (1.1) Run 019 (2.0) Run 020 (2.0)
================================== ============= ============= ============= =============
power_mw                           96.53         96.53         76.03         76.06
macro_power_mw                     76.16         76.16         56.04         56.04
clock_power_mw                     3.97          3.97          3.68          3.68
internal_power_mw                  38.28         38.28         17.93         17.95
switching_power_mw                 8.14          8.14          8.01          8.02
leakage_power_mw                   2.11          2.11          2.09          2.09
setup slack, func                  +115 ps       +101.3 ps     +152.1 ps     +152.0 ps
setup slack, shift                 not recorded  +454 ps       +321.9 ps     +322.1 ps
hold slack, func, FF               +16.6 ps      +16.6 ps      +2.3 ps       +15.4 ps
hold slack, shift, FF              +16.6 ps      +13.7 ps      +2.6 ps       +15.4 ps
skew within core_clk               47.8 ps       47.8 ps       49.6 ps       49.6 ps
skew at crossings                  45.0 ps       50.9 ps       54.3 ps       54.3 ps
insertion core / flit / sb         332/329/316   332/335/317   329/323/288   329/324/288
latency file, largest gap          20.3 ps       21.6 ps       46.7 ps       46.7 ps
IR drop, worst rail (TT)           1.85%         1.84%         1.83%         1.84%
placed cells                       57,920        58,516        56,977        57,252
die area                           64,222.5 um2  64,222.5 um2  64,222.5 um2  64,222.5 um2
DRC                                0             0             0             0
================================== ============= ============= ============= =============

Release 1.0's power figures come from run 017's sign-off of 1.0's layout, whose DEF is
run 009's byte for byte; run 009's record gives only the total. Releases 1.0 and 1.1 both
drew 96.53 mW, since release 1.1 changed only a few hundred cells. The largest gap of the latency file is ``sb_clk``'s late arrival, 46.7 ps ahead of
``core_clk`` at SS (25.7 ps at FF), within the 80 ps of the hand-off. The sideband branch
got one balance buffer where release 1.0's got three: the balance stops before a buffer
would carry the branch's latest sink within one buffer of the core branch's latest, and
here the core branch's latest sink was 3 ps earlier than in 1.0. The sideband registers
then sit 40 ps ahead of the core mean, which the crossings' skew (54.3 ps) includes.

Memory enables
--------------

Each pair's enable on this layout, timed at SS on extracted wires in a session of its
own (functional mode): the setup and hold slack at its gate's enable pin and the setup
slack at its low macro's own enable. Every gate keeps over 340 ps of setup, against the
plan's budget of at least 289 ps.

============ ============= ============ ============== ===================================
Pair         Gate setup    Gate hold    Macro enable   Start of the worst gate path
============ ============= ============ ============== ===================================
Replay 0     +404.8 ps     +460.4 ps    +513.8 ps      packer channel register (core_clk)
Replay 1     +341.3 ps     +482.2 ps    +461.0 ps      packer channel register (core_clk)
Replay 2     +509.2 ps     +415.9 ps    +444.6 ps      packer channel register (core_clk)
Replay 3     +508.3 ps     +363.9 ps    +345.7 ps      packer channel register (core_clk)
Receive 0    +433.0 ps     +333.0 ps    +466.2 ps      receive buffer's beat_available
Receive 1    +418.2 ps     +350.6 ps    +453.9 ps      link control's link_clear
Receive 2    +437.8 ps     +351.2 ps    +472.5 ps      link control's link_clear
Receive 3    +496.2 ps     +315.9 ps    +550.4 ps      receive buffer's beat_available
============ ============= ============ ============== ===================================
