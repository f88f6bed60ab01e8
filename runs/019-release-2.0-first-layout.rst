019: First layout of release 2.0
================================

Run 019 is the first layout of release 2.0: release 1.1's function folded into rtl/, one
clock gate for each memory pair (commit 905de37), and the gates placed and clocked by
commit 27a69ae. The flow ran from synthesis to GDS on the committed scripts, and sign-off
ran on it with release 1.0's configuration, which has neither the frozen check nor the
power goal yet.

Clock tree
----------

Each gate stands in the channel between its pair at the height of the pair's clock pins,
with its BUFx12 tap beside it. After the register trees, a tap beside each root gate
feeds its four memory gates through one tree buffer. The flit memories then arrive 19 ps
and the receive memories 22 ps ahead of the core branch's mean at SS, close to release
1.0 (24 ps for the receive memories), so the branch balance added no buffer. The path
to a replay macro's clock pin reads:

::

    u_clock_reset.u_flit_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)      47.8   2617.8
    clock_macro_tap14146/Y (BUFx12_ASAP7_75t_L)                    31.1   2648.8
    clkbuf_0_clock_macro_tap14147/Y (BUFx12_ASAP7_75t_L)           51.5   2700.4
    u_replay_buffer.g_channel[0].u_clock_gate.u_icg/GCLK (ICGx2)   38.3   2738.7
    clock_memory_tap14127/Y (BUFx12_ASAP7_75t_L)                   39.4   2778.0
    u_replay_buffer.g_channel[0].u_low.u_macro/clk                 17.2   2795.2   slew 68.6

Gate and tap take 78 ps, a little under the plan's 86 ps, and the slew at the macro pins
is 69 ps against the macro's 227 ps limit. The worst macro enable (receive channel 2,
+367.9 ps at the clock stage) keeps the margin that the plan's budget gave.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
          power total pass 76.03 mW on the run test=workload, mode func, corner TT
    PASS  clocks       22 of 22 items passed
    FAIL  record       17 of 19 items passed
          fail power_mw: 76.032, recorded as 96.529 (within 1.93)
          fail setup_slack_ns: 0.15206, recorded as 0.11495 (within 0.025)
    SIGNOFF FAIL viseu_ioa (not signed off): 29 passed; failed: record; not applicable:
    frozen, antenna, rebuilt, levels

Every check passed but record, which compares with release 1.0's recorded figures and
fails because power and setup moved, as the release intends. The power check measured
76.03 mW against the plan's derived 76.5 mW. Its activity on the macro clock pins gives
each pair exactly the enabled edges that the plan derived from the bench (half the
toggles of each clock pin over the 3,866.35 ns of the workload run):

====================== ======== ======== ======== ========
Pair                   0        1        2        3
====================== ======== ======== ======== ========
Replay, enabled edges  324      321      323      324
Receive, enabled edges 710      710      712      710
====================== ======== ======== ======== ========

The macros' own power fell from 28.16 to 8.04 mW (56.04 mW with the 48 mW that the limits
add), and the clock tree's from 3.97 to 3.68 mW.

Hold at FF
----------

Sign-off's hold slack at FF was +2.3 ps in both modes, on the input ``ring_in_data[228]``
into its ring ingress register. The flow's ECO stage had read +7.7 ps on the same layout,
over its 5 ps guard band, and changed nothing. The gap between the two, 5.4 ps, was on the
side of caution on release 1.0's layout (run 008) and turned the other way here. Hold
passed, but a block in flat timing at the top can lose 4 to 6 ps of hold inside it, which
would leave these ends short. The ECO stage's hold margin goes from 5 to 12 ps (plan,
Repair margins), and run 020 repeats the layout from the ECO stage.
