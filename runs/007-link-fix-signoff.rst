007: sign-off after the link control fix
========================================

The protocol model of the link found that a ``LINK_ACK`` left over from before the
peer's reset let a side answer the peer's new ``LINK_REQ`` with ``LINK_ACK`` and go up
alone (finding L3 in the models note). Link control was changed in commit 2c003d3, the
one RTL change after freeze, and a bench case for it fails on the old RTL and passes on
the new one. The layout was rebuilt from that commit and the whole sign-off ran again.

::

    SIGNOFF PASS viseu_ioa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=41923 core_area_um2=62008 cell_area_um2=8119.5 power_mw=96.529
             setup_slack_ns=0.11495 hold_slack_ns=0.016616

================================== ================ ============== ==============
Figure                             Limit            Run 006        Run 007
================================== ================ ============== ==============
setup slack, SS, func              0                +151 ps        +115 ps
hold slack, FF                     0                +14.9 ps       +16.6 ps
clock latency, core_clk, SS        350 ps           321 ps         320 ps
clock skew (sign-off)              5% of period     40 ps          38 ps
port skew at port registers        30 ps            18 ps          16 ps
clock-pin slew, TT                 60 ps            27 ps          35 ps
IR drop, worst rail                3%               1.79%          1.85%
power, workload                                     97.0 mW        96.5 mW
synthesized cells                                   41,324         41,923
placed cells, before the tree      about 50,000     49,481 (003)   50,666
placed cells, after the tree                        57,213         57,920
================================== ================ ============== ==============

The project's own scripts on this layout all passed: skew within core_clk 47.8 ps at SS
and 29.7 ps at FF, between core and divided clocks at crossing registers 45.0 and
26.8 ps, insertion 332 ps (core_clk), 329 ps (flit_clk) and 316 ps (sb_clk) at SS,
SLVT 3.2% of cells, every scan chain shifted, no control output unknown after reset in
the final netlist, and the latency file puts the divided clocks within 20 ps of
core_clk at SS and FF. runs/signoff.csv holds this run's figures.

The placed count rose by 1,185 cells over run 003, mostly the port buffers that now go
in after global placement. At 40 entries the design is 666 cells over 50,000, where
about 37 entries would be nearest. The setting stays as frozen and is listed as open.
