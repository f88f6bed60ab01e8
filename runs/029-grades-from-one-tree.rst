029: Both grades from one tree, on release 3.0's RTL
====================================================

Run 029 built release 3.0's RTL (commit edf19ac's tree, before the fixes) with the core
period as the constraints' only grade setting, once at each grade, to GDS. It decided that
one flow serves both grades.

* At 1 GHz (``make``) the routed DEF came out byte for byte as release 3.0's
  (``sha256sum --check runs/release-3.0.sha256`` passed), so moving the period, the
  uncertainties and the budgets into ``constraints/speed_grade.sdc`` changed nothing.
* At 800 MHz (``make GRADE=800``) release 3.0's flow, with its write data buffers, tree
  term model and SLVT cap, gave this against release 2.1's own layout (run 025):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 025)
     - Release 3.0's RTL and flow at 800 MHz (run 029)
   * - Setup, func SS (sign-off)
     - +113.7 ps
     - +162.6 ps
   * - Hold, FF (sign-off)
     - +17.8 ps
     - +17.4 ps
   * - Workload power (sign-off)
     - 76.78 mW
     - 76.74 mW
   * - Logic cells (flow)
     - 57,699
     - 58,607

Sign-off ran only its slack and power checks on this layout
(``--only power,slack``, with the 800 MHz configuration), and both passed::

    PASS  slack        36 of 36 items passed, 249 s
    PASS  power        4 of 4 items passed, 437 s
    figures: power_mw=76.739 period_ns=1.25 setup_slack_ns=0.16263 hold_slack_ns=0.017426

The power goal of the 800 MHz grade, 78.4 mW, therefore stands, and the 800 MHz grade
takes release 3.0's flow. Not run on this layout: the rest of sign-off, which runs on the
fixed RTL in run 030.
