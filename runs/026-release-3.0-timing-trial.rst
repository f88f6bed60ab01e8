026: Timing trial of release 2.1 at 1 GHz
=========================================

Run 026 built release 2.1's RTL and flow at the constraints of the 1 GHz grade (commit
22a4c9d, before any flow change), in a build folder of its own, through placement and
routing. Each path class was timed with ``make path-classes`` on the placed layout (ideal
clocks, placement estimate) and on the routed one (tree in, extracted), both at SS, and the
routed layout gave the terms that the tree adds. The ECO and final stages were then run on
it, and sign-off's power check read its workload power at 1 GHz.

The trial's clock stage first showed a setup miss of -153.8 ps on ``apb_clk`` over about a
hundred APB registers. It came from ``scan_en``, which the flow leaves free: as an input
budgeted against ``core_clk`` (448 ps plus the tree's mean arrival) it fed the APB
registers' scan enables under the crossings' bound of one core period. Both signed-off
modes hold ``scan_en`` constant, so the flow's view of the constraints now frees its setup
into the APB domain, with the reason written beside it. The trial's ECO and final stages
read that change, its earlier stages did not.

Path classes
------------

Worst setup slack in ps at SS, with the failing endpoints where there are any. Hold at SS
was positive in every class, and at FF on the routed layout the least was +8.4 ps on a
ring input.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Routed
   * - Reset distribution
     - +156.5
     - +196.2
   * - Hazard search and grant
     - +127.7
     - +118.1
   * - Core to flit
     - +25.3
     - -8.6, 2 endpoints
   * - Flit to core
     - +72.0
     - +102.5
   * - Core and sideband, both ways
     - +111.3
     - +171.5
   * - Gated memory enables, at the gate
     - +235.8
     - +185.6
   * - Memory enables, at the macro
     - +189.8
     - +239.3
   * - Memory read data (estimate)
     - +320.8
     - +357.1
   * - Ring ports
     - +139.6
     - +87.5
   * - Flit ports
     - +227.6
     - +294.7
   * - Sideband ports
     - +1,813.2
     - +1,818.2
   * - APB crossings
     - +137.4
     - +297.3
   * - Scan shift
     - +137.4
     - +297.3

The placed figures come before the flow's scan_en change, so the APB rows there carry the
scan enable's fanout. The two failing bits were CRC bits::

    u_flit_packer.packer_hdr[56]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   107.12 1459.96
    rebuffer10539/Y (BUFx2_ASAP7_75t_R)                                84.93 1544.88
    hold21372/Y (BUFx2_ASAP7_75t_R)                                    61.03 1605.91
    hold17110/Y (BUFx2_ASAP7_75t_SL)                                   51.68 1657.59
    rebuffer8984/Y (INVx3_ASAP7_75t_SL)                                49.46 1707.05
    u_flit_packer._06406_/Y (AO221x1_ASAP7_75t_SL)                     57.98 1765.04
    ...
    u_flit_packer.out_crc[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)                 2233.73
                                                                       -8.57   slack (VIOLATED)

``rebuffer8984`` drives the CRC's AO221 and two replay macros' ``wd_in[56]``, whose 50 ps
of hold the two hold pads ahead of it serve. The path from the AO221 to the register, the
CRC tree with one buffer, took 469 ps, and the net ahead of it 247 ps. The cause is the
pads' place, not the CRC's depth.

Tree terms
----------

From the routed layout at SS:

.. list-table::
   :header-rows: 1

   * - Term
     - Measured
   * - Gate and tap lead, eight memory gates
     - 90.5 to 92.8 ps
   * - Clock-path OCV on the worst crossing path (core to flit, flit to core, core to sb, sb to core)
     - 25.3, 25.2, 24.2, 24.2 ps
   * - Worst adverse skew at crossing registers, 1,216 endpoints within 300 ps
     - 20.2 ps
   * - Smallest enable margin, at a gate
     - +185.6 ps
   * - Macro read time, clock pin to data, with the 10% derate
     - 239.8 ps (estimate, typical-only model)

Layout and power
----------------

After the ECO stage the trial met at SS with +19.4 ps (flit_clk) and held +18.3 ps at FF,
by the flow's own timing. Global routing ended with 122 tracks over the adjusted capacity
on 119 edges, all with free tracks, and detailed routing with no violation. The layout has
59,210 logic cells (2.1: 57,699) and 1,144 spares, 7.7% of the logic cells in SLVT.
Sign-off's power check on it (``--only power``) gave::

    PASS  power  ... 83.6 mW on the run test=workload, mode func, corner TT
          the workload test=workload runs core_clk at 1 ns, and the mode func signs it off at 1 ns
    figures: power_mw=83.604

of which 57.51 mW in the macros, 4.82 mW in the clock tree and 2.16 mW of leakage. The plan
derives the goal from it (Power of release 3.0).

.. image:: routed-trial-1ghz.png
   :width: 600

What follows
------------

Only the core-to-flit class missed, at its hold pads, so no RTL change is needed. The flow
gives the macros' write data pins a buffer of their own where their net feeds logic, models
the three tree terms at placement, and places the reset synchronizer at the centre (plan,
The 1 GHz grade, run 027). Not run on the trial: the rest of sign-off, the bench and the
own checks.
