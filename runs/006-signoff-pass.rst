006: whole sign-off passes
==========================

The layout of commit 47d80a4 (RTL of 6c4d1b8, ``HAZARD_ENTRIES`` = 40), built from a
clean stamp set with ``make final``, passed the whole sign-off in the functional and
shift modes at SS, TT and FF, and its figures were recorded in runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS viseu_ioa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``ring_in_valid`` through the input register's
enable fan-out to ``u_ring_ingress.input_data[115]``, with 151 ps to spare after the
560 ps port budget and 38 ps of uncertainty. The worst hold slack, 14.9 ps at FF in the
shift mode, is on the same input register from the ring port.

================================== ================ ===============
Figure                             Limit            Measured
================================== ================ ===============
setup slack, SS, func / shift      0                +151 / +243 ps
hold slack, FF, func / shift       0                +15.4 / +14.9 ps
clock latency, core_clk, SS        350 ps           321 ps
clock skew (sign-off)              5% of period     40 ps
port skew at port registers        30 ps            18 ps
clock-pin slew, TT                 60 ps            27 ps
IR drop, worst rail                3%               1.79% (12.6 mV)
power, workload                                     97.0 mW
utilization, macros counted        52% at start     53.6%
placed cells, after the tree                        57,213
================================== ================ ===============

The project's own scripts on the same layout (``make clock-report latency scan-sim
reset-x-netlist``) all passed: skew within core_clk 58.8 ps at SS and 36.8 ps at FF,
between core and divided clocks at crossing registers 49.8 and 28.4 ps, insertion
332 ps (core_clk) and 327 ps (flit_clk) at SS, SLVT 1.7% of cells, every scan chain
shifted, and no control output unknown after reset in the final netlist. The latency
file puts flit_clk within 7 ps and sb_clk within 23 ps of core_clk at SS (late
latency), and within 8 and 14 ps at FF.

Memory timing and power rest on the macro's typical-only view and are estimates.

.. image:: routed-final.png
