010: ECO 1, release 1.1
========================

Run 010 builds release 1.0 and then ECO 1 on its routed database, from a clean checkout
of commit 1747174 with an empty build folder, with ``make signoff``. It runs both
sign-off configurations and the project's own checks on both layouts.

::

    PASS  frozen       5 of 5 items passed, 180 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  rtl          7 of 7 items passed, 1371 s
    OPEN  equiv        5 of 6 items passed, 1372 s
    OPEN  exceptions   2 of 3 items passed, 1517 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 159 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN viseu_ioa-eco1 (not signed off): 30 passed; open: equiv, exceptions; not applicable: antenna, levels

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
    FAIL sign-off 1.1: SIGNOFF OPEN viseu_ioa-eco1 (not signed off): 30 passed; open: equiv, exceptions; not applicable: antenna, levels (exit status 0)
    PASS eco1-port-check
    PASS test-eco1-port-check
    PASS eco1-equiv
    PASS test-eco1-equiv
    PASS eco1-scan-sim
    PASS eco1-clock-report
    PASS eco1-multicycle
    PASS test-eco1-multicycle
    PASS eco1-latency
    PASS eco1-model-accuracy
    PASS eco1-reset-x-netlist
    PASS eco1-reset-x
    PASS eco1-bench-four-state
    PASS eco1-trace
    PASS test-eco1-trace

``make signoff`` took 74 minutes on the machine's 15 cores and exits 2, because 1.1's
verdict is OPEN. CI (``.ci/run`` in a fresh clone with an empty HOME) passed 8 of 8 steps
in 354 s on commit 57d0ca1, the records of this run, among them 1.1's design and bench
checks. Release 1.0's routed DEF came out with the checksum that
runs/release-1.0.sha256 holds (``make release-1.0-def``). Run 009 kept no checksum, but
it built from the same locked sources with the same settings.

What the ECO changed
--------------------

The ECO script (eco/eco1.tcl) works on ``build/flow/eco.odb``. It found the loads of
``seq_valid`` outside the receive CRC's cone by query, two gates, and moved them to the
window unit's output. It joined the port register to the clock leaf of ``out_valid`` and
moved the port buffer of ``flit_tx_valid`` to it. Its change list
(``build/eco1/reports/eco1_changes.txt``) opens with the edits and ends with its
summary::

    edit pin    moved   u_rx_unpacker._5983_/C net8754 -> u_rx_unpacker.eco1_seq_valid_gated_n
    edit pin    moved   u_rx_unpacker._5231_/B net8754 -> u_rx_unpacker.eco1_seq_valid_gated_n
    edit pin    moved   output11612/A net11612 -> u_flit_packer.tx_valid
    summary: added 477, removed 0, resized 0, moved 0 cells; 554 nets added, 286 start nets
    rerouted (84 of them released from hold)
    ECO budgets: 339 cells from the edits, 138 from repair, 84 nets released from hold
    ECO checks: 0 wiring faults, 0 DRC violations

The netlist difference against 1.0's final netlist (``scripts/netlist_diff.py``, fill,
decap and tap cells left out) agrees::

    cells before 57936, after 58413, added 477, removed 0, input pins moved 91

The 477 cells are the window unit (333: 77 FAx1, 36 MAJx2, 120 INVx1 and small gates),
the valid unit (4), the buffer that the ECO's multicycle constraint names, the port
register (``DFFHQx4``), and 138 repair buffers. The 91 moved pins are the three edits
and the loads that repair buffers took over.

The route went in three rounds. With every other wire held, the router's pin access
found five pins of new cells shut in, one at a time, and the 35 nets over them were
freed. The first route left 70 rule violations against 45 held nets, which were freed
too, and the second left 7 among new nets alone, cornered by 4 held nets nearby. The
third route was clean.

Before and after
----------------

================================== ================ ============== ==============
Figure                             Limit            Run 009 (1.0)  Run 010 (1.1)
================================== ================ ============== ==============
setup slack, SS, func              0                +115 ps        +117 ps
hold slack, FF, func               0                +16.6 ps       +16.7 ps
hold slack, FF, shift              0                +16.6 ps       +14.9 ps
power, workload (TT)                                96.5 mW        96.6 mW
IR drop, worst rail (TT)           3%               1.85%          1.85%
DRC violations (judged)            0                0              0
cells added                        678                             477
cells removed                      0                               0
cells resized                      0                               0
cells moved                        0                               0
nets rerouted (sign-off's count)   1,342                           834
placed cells                                        57,920         58,397
model gap, flit outputs, SS        +1 / -5 ps       up to +15.5 ps -0.3 ps
model gap, flit outputs, FF        +1 / -5 ps       up to +13.1 ps -0.2 ps
================================== ================ ============== ==============

Sign-off counts every net that the ECO routes as rerouted, the 554 new ones included.

Development of the ECO
----------------------

The script was run while it was written, and the sign-off probes of those runs decided
its final form:

- The first probe of equiv reported 17 registers different and 364 unmatched. The
  patched RTL had recoded the count and valid registers, so synthesis named them apart
  from the layout and the check paired them by behaviour, wrongly. The RTL patch now
  keeps their clocked blocks as in 1.0 and adds the next states beside them.
- The same probe measured 968 nets rerouted against the first bound of 487, whose
  derivation had left out that sign-off counts new nets, and the router had moved 212
  neighbouring nets to make way. The bound was derived again with the new nets, and
  the script now holds every other wire fixed.
- Holding every wire shut pins of new cells in, and freeing every net over a new pin
  (340) left 4 rule violations. Freeing only the nets that the router names, round by
  round, gave a clean route with 84.
- The exceptions check found no path for the multicycle constraints written with
  ``-to`` the register's pin, and none either with ``-to [get_clocks flit_clk]``, while
  the timer reports the paths in both forms. The pin form stands, with the tool row.
- The model accuracy check at first failed the sideband inputs at SS by 75 ps. Sideband
  inputs now reach a flit register, which flat timing checks with the flit setup
  uncertainty and the Liberty view with the sideband one. The ECO's constraint gives
  paths from ``sb_clk`` into flit registers the sideband uncertainty.

What stays open
---------------

Release 1.1 is not signed off. Its sign-off leaves two checks open on the pending list,
each as a limit of the sign-off command ('tool:'), with an own check in its place:

- equiv leaves 445 registers undecided, every one in a CRC cone (``out_crc`` of the
  packer, and all that the receive CRC gates). Resynthesis of the patched RTL builds the
  CRC trees anew, and the check cannot decide XOR trees of two structures; the rtl
  check, which falls back to random runs, rests the same 446 points on them in both
  releases. ``make eco1-equiv`` proves the resynthesized netlist equal to the patched
  RTL, and ``make test-eco1-equiv`` shows that proof failing an RTL without the window
  gate. The layout itself is proved against the patched RTL only by the rtl check.
- exceptions finds no path for the ECO's two multicycle constraints, which name a pin
  with -through. The timer finds 225 such paths, and ``make eco1-multicycle`` checks
  that each is caught at 5.0 ns and meets setup there (+1,817 ps at worst, on
  ``sb_rx_data[3]``). Without the ECO's constraint each is caught at 2.5 ns, and the
  worst misses by 608 ps (``make test-eco1-multicycle``).

The new port register stands on no scan chain, so the scan shift test covers 1.1's
netlist only on the chains of 1.0. No bench case reaches inside the 8 core cycles after
a ``div_align`` pulse that moves the phase.
