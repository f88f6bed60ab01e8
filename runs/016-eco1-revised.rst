016: Revised ECO 1, registered sideband inputs
==============================================

Run 016 is the development of the revised ECO 1 on the routed database of release 1.0,
in the working build folder. Release 1.1 as first built (runs 010 to 015) had two faults:
a multicycle and a raised uncertainty between ``sb_clk`` and ``flit_clk``, which the
specification's clocking forbids, and an equiv check that could not decide 445 registers
of the CRC cones, because its reference netlist was a full resynthesis of the patched
RTL. The revised ECO registers the sideband inputs, takes the receive check's link state
from link control's next state, and builds the reference netlist from 1.0's synthesized
netlist with the same edit as the layout (design review, F1, F2 and E6 to E9).

The netlist edit
----------------

The edit (eco/eco1_edit.tcl) runs first on 1.0's synthesized netlist (``make
eco1-synth``)::

    Sequence loads of seq_valid: u_rx_unpacker._5983_/C u_rx_unpacker._5231_/B
    Receive loads of link_up: {u_rx_unpacker._5983_/E polarity 1} {u_rx_unpacker._5230_/B polarity 1}
    Netlist edit: 48213 nets, 443 added, 163 start nets with changed pins
    Netlist edit: 366 cells added, 26 pins moved

``make eco1-equiv`` proved the result equal to the patched RTL in 40 s (5,157 compare
points, none open). The plan's bounds were derived from these figures before the first
layout (plan, Bounds of ECO 1): 732 cells added and 1,581 nets rerouted at most.

On the routed database the same edit found ``link_up``'s receive loads behind repair
inverters. ``u_rx_unpacker._5230_/B`` is fed there through ``u_link_ctrl._108_`` and
``rebuffer1585``, which feed nothing else, so the edit moved ``_108_`` whole at its input
and left no cell without a load::

    Receive loads of link_up: {u_link_ctrl._108_/A polarity 1} {u_rx_unpacker._5983_/E polarity 1}

First layout: the sideband registers on link control's leaf
-------------------------------------------------------------

The sideband input registers first took the clock net of ``u_link_ctrl.link_up``. The
leaf then drove 22 sinks, and its clock reached them at 356.8 ps at SS, against the mean
arrival of 312.6 ps that the port budget counts from. With a minimum input delay of 0,
hold failed at placement::

    func   sb_clk     func_slow         389.9          0.0      -42.0       -487.5
    shift  core_clk   shift_slow        392.5          0.0      -44.6       -521.3

Hold repair then added 831 buffers and the ECO's repair budget (one buffer for each
edited cell) would have failed, so the run was stopped before the route. The registers
now take the sideband clock one buffer ahead of that leaf, where it arrives before the
mean. At placement the same paths met hold with +17.4 ps at FF and +26.6 ps at SS.

Second layout: a narrow hold at the sideband inputs
---------------------------------------------------

The second layout routed clean and met timing in the ECO's own report::

    func   flit_clk   func_slow          95.9          0.0       56.8          0.0
    func   sb_clk     func_fast         424.3          0.0        3.6          0.0
    shift  core_clk   shift_fast        848.4          0.0        3.4          0.0
    summary: added 584, removed 0, resized 0, moved 0 cells; 661 nets added, 319 start nets
    rerouted (86 of them released from hold)

Its sign-off passed equiv for the first time::

    PASS  equiv        6 of 6 items passed, 48 s
    PASS  rtl          7 of 7 items passed, 518 s
            note: not a full proof: 446 of 36234 compare points rest on 20000 random cycles
    PASS  frozen       5 of 5 items passed, 147 s
    PASS  slack        36 of 36 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 1527 s

The equiv row of signoff/pending was removed, with ``make eco1-layout-equiv`` and
``make final-equiv``, which repeated comparisons that sign-off makes. The run was
stopped before its faults and record checks, for the reason below.

``make eco1-model-accuracy`` then showed the sideband inputs' flat hold at FF at -0.6 ps
(``sb_rx_data[0]``), and +0.5 ps with the constraints' port driver. The route had taken
14 ps from these paths after placement, because the registers' clock now runs from a
buffer further away. The ECO script now repairs hold once more on the 13 sideband input
paths alone, with every other start of a hold path left out of that call, to a margin of
20 ps.

Third layout
------------

The third layout is the one that run 017 rebuilds from a clean checkout::

    func   flit_clk   func_slow          94.9          0.0       56.8          0.0
    func   flit_clk   func_fast         434.3          0.0       14.1          0.0
    func   sb_clk     func_fast         424.3          0.0       19.8          0.0
    shift  core_clk   shift_fast        848.4          0.0        9.8          0.0
    summary: added 596, removed 0, resized 0, moved 0 cells; 673 nets added, 322 start nets
    rerouted (86 of them released from hold)
    ECO budgets: 366 cells from the edits, 230 from repair, 86 nets released from hold

The worst setup path is new. ``u_apb_regs.cfg_link_enable`` on ``core_clk`` now reaches
flit registers through link control's next state and the receive check, within one core
period. It failed by 65.7 ps at placement and met with +94.9 ps after repair and route.
The window check's path, which failed by 442 ps at placement as in run 010, was closed
by repair as before.

Sign-off of the third layout, with ``--record``, gave SIGNOFF PASS, 31 checks passed,
and renewed the ECO's rows of runs/signoff.csv::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 446 of 36234 compare points rest on 20000 random cycles
    PASS  exceptions   3 of 3 items passed
    PASS  faults       3 of 3 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS viseu_ioa-eco1: 31 passed; not applicable: antenna, levels, record

The worst setup slack is +101.3 ps (func, SS, the path from ``cfg_link_enable`` above) and
the worst hold +13.7 ps (shift, FF). The planted fault ``eco1_valid_every_flit_edge`` was
caught by the assertion in ``test=core_reset``. ``make eco1-model-accuracy`` now puts the
sideband inputs' flat hold at +38.2 ps at SS and +15.5 ps at FF, with every gap within
tolerance. Run 017 rebuilt this layout from a clean checkout.

What was not checked
--------------------

The development runs used the working build folder, and the second layout's sign-off
was stopped before its faults and record checks. The receive side's window of up to one
sideband cycle in which it drops flits for the block's own cause (specification, When a
word takes effect) has no bench case of its own.
