023: Release 2.1's first layouts, and the port register that the ECO stage split
==============================================================================

Run 023 built release 2.1 with spare cells and the new balance of the divided branches,
first in a trial build of its own and then from main (commit f3b740b), and ran the whole
sign-off configuration of 2.1 on the second with ``--record``.

Spare cells and the sideband branch
-----------------------------------

The trial layouts settled the spare cells' grid and the balance rule (plan, Spare cells,
Clock trees). With a cluster beside a transmit memory gate, the tree builder took the
fixed cells as obstacles, the gate's last clock buffer went 37 um away, and core_clk's
skew rose to 78.5 ps with 359.5 ps of insertion, over the 350 ps target. The grid was
then set so that the transmit channel's centre line, where the gates stand, lies midway
between two columns. 2.0's sideband balance read mean arrivals on the placement estimate
and assumed 30 ps a pad where one adds 23 to 28 ps. Balancing on global routes by the
latency file's own gaps, with each pad sized, took the sideband gap at SS from 46.7 ps to
14.0 ps on that layout.

The sign-off run
----------------

Sign-off on main's build failed on one check::

    ERROR faults       11 of 12 items passed, 814 s
            error eco1_valid_from_and: the command fails without the fault: make: *** [Makefile:512: port-check] Error 1
    SIGNOFF FAIL viseu_ioa (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The planted fault ``eco1_valid_from_and`` runs ``make port-check`` on the unfaulted
layout first, and that failed::

    FAIL flit_tx_valid: register u_flit_packer.tx_valid$_DFF_P_ (SDFHx1_ASAP7_75t_R) on flit_clk, then BUF,INV,INV,INV, has 3 inverters

The scan stitch had hung the next flop's scan input on the port register's QN net, and the
timing-driven incremental placement after the stitch put an inverter pair on that net to
separate the scan load (``rebuffer9623``, an ``INVx6``, and ``rebuffer8698`` on the port's
side). The port then passed three inverters, where the interface note allows only the one
that turns QN around (design review E1, P3). Release 2.0's stitch had given the register a
scan load that no pass separated.

The first fix separated the register's other loads behind a buffer of their own right
after the stitch and held the path's nets from then on. The port check passed, but the
changed netlist moved the incremental placement: core_clk's skew rose to 56.8 ps (the
receive memories' tree 31 ps ahead of the core branch's mean) and the latency file's
sideband gap at SS to 27.3 ps. Sizing the memory trees' pads as the divided branches'
are did not help there, since even a ``BUFx2`` would have carried the latest memory past
the core branch's latest (27.5 ps). The fix that stands leaves the placement after the
stitch as it was. At the placement stage, after the port buffers, the flow hands an
inverter pair next to the port register over to the register's other loads, joins the
port's path to the QN net again, and holds the nets from the register to the port
through every later stage (flow/setup.tcl, ``hold_valid_port``)::

    flit_tx_valid: inverter pair rebuffer9623 and rebuffer8698 left to the other loads
    flit_tx_valid held: u_flit_packer.tx_valid$_DFF_P_ (SDFHx1_ASAP7_75t_R) through 2 cells
    PASS flit_tx_valid: register u_flit_packer.tx_valid$_DFF_P_ (SDFHx1_ASAP7_75t_R) on flit_clk, then BUF,INV

That layout has core_clk's skew at 38.2 ps and the sideband gap at 14.5 ps (SS), as the
trial layout had.

In the run on main every other check passed, record aside (the figures moved with the new
layout). The figures of that layout, before the fix:

================================== ============= =============
Figure                             Run 021 (2.0) Run 023 (2.1)
================================== ============= =============
setup slack, func, SS              +152.0 ps     +98.5 ps
setup slack, shift, SS             +322.1 ps     +380.7 ps
hold slack, func, FF               +15.4 ps      +17.8 ps
hold slack, shift, FF              +15.4 ps      +15.1 ps
power_mw                           76.06         76.77
clock_power_mw                     3.68          4.24
latency file, largest gap (SS)     46.7 ps       17.3 ps (sb_clk 14.0 ps)
================================== ============= =============

The worst setup path of 2.1 runs from the core reset synchronizer to the flit domain's
sequence state (``u_rx_unpacker.expected``). The flit domain's reset now includes the
synchronizer's output itself, one core period from a register with a large fan-out.
