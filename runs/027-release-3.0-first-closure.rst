027: Release 3.0's layout at 1 GHz, and its sign-off with the figures recorded
==============================================================================

Run 027 built release 3.0 from commit 4d77b1a (2.1's RTL, the 1 GHz constraints and the
flow of run 026's fixes: the macros' write data pins behind a buffer of their own, the
tree terms modelled at placement, the reset synchronizer at the centre, the SLVT cap), and
ran the whole sign-off configuration of 3.0 on it with ``--record``. It is the closure run
that decided the release: every stage met, so no further attempt was made.

Stage by stage
--------------

The flow's own worst setup slack at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - Note
   * - Placement, tree terms modelled
     - +45.0 (flit_clk)
     - the placement gate asks for at least -50; the trial had -21.7 before any repair
   * - Clock tree, after repair
     - +5.2 (flit_clk)
     - placement estimate, tree propagated
   * - Global route, after repair
     - +10.3 (flit_clk)
     - 51 edges over the adjusted capacity, all with free tracks
   * - Detailed route, extracted
     - +60.1 (core to flit)
     - ``make path-classes STAGE=route``; no failing endpoint in any class
   * - ECO stage
     - +57.2 (core_clk)
     - no setup repair was needed; 226 hold pads for the 12 ps margin at FF

The ECO stage took no setup repair at all, so timing closed at the tree and route stages.
The placement stage put 810 macro write data pins' nets behind a buffer of their own, and
the worst core-to-flit path now has no hold pad ahead of the CRC::

    u_flit_packer.packer_data[66]$_DFFE_PP_/QN -> u_flit_packer.out_crc[2]$_DFFE_PP_/D   +60.1 ps (flow, SS)

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 157 s
    PASS  clocks       22 of 22 items passed, 1168 s
    PASS  power        4 of 4 items passed, 1012 s
    PASS  mutants      2 of 2 items passed
    PASS  faults       12 of 12 items passed, 593 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS viseu_ioa: 31 passed; not applicable: antenna, levels, record

The power check ran the workload at the grade's clock, as its items say::

    the workload test=workload runs core_clk at 1 ns, and the mode func signs it off at 1 ns

The bench passed on the RTL and both netlists at 1.0 ns (bench, 16 of 16). The planted
faults passed 12 of 12 unchanged, since no RTL file changed. The layout's own checks that
``make`` runs passed: scan shift on all eight chains, the clock tree targets at SS and FF,
the latency files, the spare report and the port check.

Against release 2.1
-------------------

Release 2.1 at 800 MHz is run 025. Class slacks are the flow's extracted timing of each
release's final layout (``make path-classes STAGE=eco``, 2.1's at its own constraints),
the rest sign-off's and the own scripts'.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 at 1 GHz (run 027)
     - 2.1 at 800 MHz (run 025)
   * - Reset distribution
     - +208.1 ps
     - +107.3 ps
   * - Hazard search and grant
     - +143.0 ps
     - +270.7 ps
   * - Core to flit, flit to core
     - +60.1, +137.5 ps
     - +107.3, +227.4 ps
   * - Gated memory enables, at the gate
     - +215.0 ps
     - +195.3 ps
   * - Memory read data (estimate)
     - +350.6 ps
     - +611.5 ps
   * - Ring, flit, sideband ports
     - +70.4, +295.6, +1,777.7 ps
     - +150.5, +419.5, +2,331.6 ps
   * - APB crossings, scan shift
     - +318.8 ps
     - +341.5 ps
   * - Setup, func, SS and FF
     - +71.2, +278.7 ps
     - +113.7 ps at SS
   * - Setup, shift, SS and FF
     - +332.3, +659.0 ps
     - +362.9 ps at SS
   * - Hold, func, SS and FF
     - +39.8, +15.3 ps
     - +17.8 ps at FF
   * - Hold, shift, SS and FF
     - +39.8, +16.0 ps
     - +16.7 ps at FF
   * - Skew within core_clk, at crossings (SS)
     - 32.4, 34.7 ps
     - 38.2, 32.1 ps
   * - Insertion core, flit, sb (SS)
     - 332.3, 338.0, 325.8 ps
     - 326.4, 310.4, 316.1 ps
   * - Latency file, largest gap to core_clk
     - 8.6 ps (SS, sb_clk), 19.7 ps (FF, sb_clk)
     - 18.0 ps (SS), 12.1 ps (FF)
   * - Workload power
     - 84.07 mW (goal 85.6)
     - 76.78 mW (goal 78.4)
   * - Macros, clock tree, leakage
     - 57.51, 5.21, 2.13 mW
     - 56.04, 4.24, 2.09 mW
   * - SLVT share
     - 7.0% of the logic cells
     - 1.7%
   * - Logic cells and spares
     - 60,176 and 1,144
     - 57,699 and 1,144
   * - IR drop, VDD and VSS
     - 2.15%, 2.24%
     - 2.03%, 1.91%
   * - Die area, DRC
     - 64,222.5 um², 0
     - the same

The faster clock took the hazard search, the crossings and the ports closer to their
limits, as the plan expected. The reset class gained, because the synchronizer now stands
at the centre and repair sized its tree for the shorter period. Power rose by 7.29 mW over
2.1's and came out 0.47 mW over the 83.6 mW derived from the trial. Against the trial, the
clock tree took 0.39 mW more, the rest of the logic, with its 810 write data buffers,
0.10 mW more, and leakage 0.03 mW less.

.. image:: routed-3.0.png
   :width: 600

Not run here: CI, the own scripts that ``make signoff`` adds (the release rebuilds, the
equivalence tests, model accuracy, the four-state runs, the taken-phase proof). The clean
run of the release commit is run 028.
