viseu-ioa plan
==============

viseu-ioa is the coherence ordering agent between one ring stop of the split-ring
processor and one die-to-die link adapter. It is built in ASAP7 and signed off flat as
one level, ``viseu_ioa``, at the SS corner (0.63 V, 100 C). Release 3.0 is the 1 GHz
grade, and release 2.1 the 800 MHz grade (The 1 GHz grade). The derivations below were
made for 800 MHz unless they say otherwise. Its behaviour is given in the specification, and its ports, flit format
and registers in the interface note.

Design
------

The block is a transmit path and a receive path built around sixteen
``fakeram7_64x256`` macros. Each channel has a replay pair on ``flit_clk`` and a
receive pair on ``core_clk``, with one macro for flit bits 255:0 and one for 511:256.
The units, their first cell estimates and their place in the floorplan are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
     - Placed in
   * - ``ring_ingress``
     - 8,000
     - logic region, under ``ring_in_*``
   * - ``hazard_table``
     - 4,000
     - logic region, below staging
   * - ``tx_arbiter``
     - 800
     - logic region, below staging
   * - ``flit_packer``
     - 5,000
     - packer register in the logic region, count insertion, CRC and flit output
       register at the south end of the transmit channel
   * - ``replay_buffer``
     - 3,500
     - transmit channel
   * - ``rx_unpacker``
     - 5,500
     - south end of the receive channel
   * - ``rx_buffer``
     - 4,500
     - receive channel
   * - ``ring_egress``
     - 1,500
     - north end of the receive channel, under ``ring_out_*``
   * - ``link_ctrl``
     - 1,200
     - logic region, above the sideband pins
   * - ``apb_regs``
     - 2,500
     - west strip
   * - ``clock_reset``
     - 300
     - root gates and enable counter at the centre of the logic region,
       reset synchronizers in the west strip
   * - Total
     - 36,800
     -

These are synthesis figures. Placement adds repeaters on the 512-bit buses, hold buffers
at the crossings between the core and divided clocks, the clock trees and the scan
logic. The plan allows about a third for these (some 13,000 cells), so the plan counts
about 50,000 placed cells. All cell figures in this plan are estimates until trial
synthesis.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Setup uncertainty
   * - ``core_clk``
     - port, uncore PLL
     - 1 GHz
     - 1.0 ns
     - 30 ps
   * - ``flit_clk``
     - generated, core/2
     - 500 MHz
     - 2.0 ns
     - 60 ps
   * - ``sb_clk``
     - generated, core/4
     - 250 MHz
     - 4.0 ns
     - 120 ps
   * - ``apb_clk``
     - port, asynchronous
     - 100 MHz
     - 10 ns
     - 300 ps

These are the 1 GHz grade's (release 3.1). The setup uncertainty is 3% of each period, and
hold uncertainty is 10 ps on all clocks. The 800 MHz grade (release 2.2) runs at 800, 400,
200 and 100 MHz with 38, 75, 150 and 300 ps (specification, Speed grades).

``core_clk`` enters at the middle of the west edge and runs as a trunk to a single
root at the centre of the logic region. There, three integrated clock gates of the same
cell, placed side by side, start the core, flit and sideband trees. The flit gate is
enabled every second core cycle and the sideband gate every fourth by the enable
counter, and the core gate by a register that is 1 from reset on, so each branch
carries one gate at the root. The counter, its reset phase and its alignment by
``div_align`` are described in the specification, section Clocks and resets. Each macro
pair also has a clock gate of its own in its channel (Clock trees, Memory clock gates).

* ``flit_clk`` and ``sb_clk`` are generated clocks on the gate outputs, with
  ``-edges {1 2 5}`` and ``-edges {1 2 9}`` of ``core_clk``. Their high phase is one
  core half period (500 ps). No path uses the falling edge.
* Paths among ``core_clk``, ``flit_clk`` and ``sb_clk`` are timed as synchronous, with
  no exception between them. The timer takes the closest pair of edges, so every
  core-to-flit and flit-to-core path is one core period. The core logic launches and
  samples flit-domain data with the counter's flit-edge enable.
* ``apb_clk`` is asynchronous to the rest. Its crossings go through two-flop
  synchronizers and the request/acknowledge handshake, and are bounded by
  ``set_max_delay -ignore_clock_latency`` of one core period with no hold check.

There are two modes:

* ``func``: the four clocks above, with ``scan_mode`` and ``scan_en`` held low.
* ``shift``: ``core_clk`` and ``apb_clk`` at 100 MHz, ``scan_mode`` = 1 and
  ``scan_en`` = 1. ``scan_mode`` drives the test enables of the three root gates and
  the eight memory gates, so the flit and sideband trees run at the core clock and
  every macro is clocked, without a mux in the clock path.
  There are eight chains, chain 7 on ``apb_clk``. Each chain stays within one clock
  tree branch or has a lockup latch where it changes branch. All ports have 5.0 ns in
  and 5.0 ns out.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle sized at 52% starting utilization, with the macros
counted.

* Macros: 16 x 33.25 x 46.8 um = 16 x 1,556.1 um² = 24,898 um². The plan counts the LEF
  footprint. The macro's Liberty gives 1,517.4 um², which the plan does not use.
* Cells: 50,000 x 0.17 um² = 8,500 um². The plan takes 0.17 um² as the average ASAP7
  cell in this design, where about a fifth of the cells are scan flops (``SDFHx1``, 0.36
  um²) and the rest are mostly gates of 0.06 to 0.13 um².
* Core area: (24,898 + 8,500) / 0.52 = 64,230 um². At 3:2 the height is
  sqrt(64,230 / 1.5) = 206.9 um, so the core is 310 x 207 um (64,170 um²).

Working back from the chosen core, 52% of 64,170 um² is 33,368 um². The macros take
24,898 um² of it (38.8% of the core), which leaves 8,470 um² (13.2%) for standard cells,
or about 49,800 cells at 0.17 um². The planned 50,000 cells just fill it, so the
starting outline has no spare cell area. The die adds a margin of 2.16 um (eight rows)
on each side, which makes the block about 314.3 x 211.3 um.

Over the 39,272 um² not under macros the cells reach only about 22% density, because
the strip and the channels are sized for tracks rather than cells. A change in cell area
mostly moves the width of the logic region. Each 1,000 cells (170 um²) add
170 / 0.52 = 327 um² of core, about 0.8 um of width and 0.5 um of height.

The 50,000 are placed cells. The final outline was fixed at RTL freeze from the
synthesized area at the same 52%, and synthesis gives fewer cells than placement. The
netlist of run 007 has 6,078.4 um² of standard cells, so the rule gives

* core area: (24,897.6 + 6,078.4) / 0.52 = 59,569 um², and a height of
  sqrt(59,569 / 1.5) = 199.3 um at 3:2,
* which is below the 4 x 46.8 + 2 x 8 = 203.2 um that a macro column needs with 8 um
  at each end, so the height is raised to 203.2 um and rounded up to 753 rows
  (203.310 um),
* and a width of 1.5 x 203.310 um, rounded up to the site grid (304.992 um).

The fixed figures are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um²)
   * - Core
     - 2.160, 2.160
     - 307.152, 205.470
     - 304.992 x 203.310
     - 62,007.9
   * - Die
     - 0, 0
     - 309.312, 207.630
     - 309.312 x 207.630
     - 64,222.4

The core's aspect ratio is 1.5001. Cells and macros start at 50.0% of the core, and
placement raises that to about 54%. The floorplan settings hold these figures, not the
rule, so a later netlist moves neither the outline nor the macro columns and pins. The
floorplan check holds the outline to them and the core to 3:2.

Macro columns and regions
~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in two column pairs, each column four macros high. Each row of a pair
holds one channel's two macros, and each row has a read mux in the channel. The macro
pins are on the left edge on M4, so the west column of each pair is mirrored about the
vertical axis, and both columns' pins face the channel between them.

.. list-table::
   :header-rows: 1

   * - Region
     - x from the core's west edge (um)
     - x to (um)
     - Width (um)
   * - West strip (APB registers, reset synchronizers, scan ports)
     - 0
     - 20
     - 20
   * - Transmit west column, mirrored (replay)
     - 20
     - 53.25
     - 33.25
   * - Transmit channel
     - 53.25
     - 93.25
     - 40
   * - Transmit east column (replay)
     - 93.25
     - 126.5
     - 33.25
   * - Logic region
     - 126.5
     - 203.5
     - 77
   * - Receive west column, mirrored
     - 203.5
     - 236.75
     - 33.25
   * - Receive channel
     - 236.75
     - 276.75
     - 40
   * - Receive east column, flush with the east edge
     - 276.75
     - 310
     - 33.25

The pairs and the strip take 20 + 2 x (2 x 33.25 + 40) = 233 um, which leaves
310 - 233 = 77 um for the logic region. A column is 4 x 46.8 = 187.2 um high, and the
remaining 19.8 um of height is split evenly above and below the columns. That leaves
about 9.9 um at each end of a channel for its end stages and for the pin wiring to turn
into it, more than the 8 um kept as the least.

The logic region holds ring ingress and staging under ``ring_in_*``, the hazard table
and arbiter below them, the packer south of those, and link control above the sideband
pins. The transmit channel holds the replay write and read datapath, with the flit
output stage at its south end above ``flit_tx_*``. The receive channel holds the flit
input stage and unpacker at its south end above ``flit_rx_*`` and the ring egress stage
at its north end below ``ring_out_*``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Span
     - Layer
   * - North
     - ring ingress, then ring egress, each with bit 0 westmost (the ring stop's order)
     - 328 + 328
     - ingress over the logic region (about 0.22 um a pin), egress over the receive pair
       (about 0.31 um a pin)
     - M5
   * - South
     - ``flit_tx_*``, sideband, ``flit_rx_*``, west to east
     - 514, 66, 513
     - flit groups centred on their channel at 0.096 um (49 um wide), sideband at the
       centre of the edge at 0.192 um
     - M5
   * - West
     - scan, ``div_align`` and ``core_rst_n`` below ``core_clk``, ``apb_clk``,
       ``apb_rst_n`` and APB above it
     - 20 + 1 + 83
     - ``core_clk`` at mid-height, others at 0.96 um
     - M4

On M5 (48 nm pitch) the flit groups use one track in two, so each flit bit runs
straight up into its channel's south end.

Routing layers and channel tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power. The macro LEF obstructs M1 to M4
over the whole footprint. Over a column, M5 and M7 run vertically and M5 also carries
the supply straps, so a bus crosses a column from east to west on M6 only. M6 at 64 nm
gives 187.2 / 0.064 = 2,925 tracks over a column, against the few hundred bits that
cross one (the packer's beat fields, about 330 bits, into the transmit channel).

Each 40 um channel carries about 1,050 vertical signals at its lowest row (design
review R8). The vertical tracks through it are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 40 um
   * - M3
     - 36 nm
     - 1,111
   * - M5
     - 48 nm
     - 833
   * - M7, two of every three tracks
     - 64 nm
     - 417 of 625
   * - Total
     -
     - 2,361

With 75% of these usable for signals, after the supply straps, pin access and via
blockage, a channel offers about 1,770 tracks, so the 1,050 signals take about 59% of
them. The first 20 um channels gave 1,180 tracks and 885 usable, which was short.

On M7 the block uses two of every three tracks and leaves every third track, over the
whole block, to the top for its neighbours' die-crossing buses. M7 tracks lie at
x = 0.016 + 0.064 k um from the die's west edge, and the top owns those with
k mod 3 = 2. The 4,833 M7 tracks
cross the block, and 1,611 of them belong to the top. The block puts no wire and
no via on them.

Power grid
~~~~~~~~~~

* M1 and M2 rails follow the cell rows.
* M5 straps run vertically over the cell area and over the macros, where they land on
  the macros' M4 supply stripes.
* M8 (horizontal) and M9 (vertical) form the mesh. The block's supply pins are on M9.
* Via stacks from M5 to M8 pass M6 and M7 and land only on the block's own M7 tracks.

For IR analysis each macro is taken as 3 mW, 48 mW for all sixteen, or 76 mA at
0.63 V. This is an assumption, and the macro has only a typical model, so the macro
share of the drop is an estimate. The cells' load comes from the workload run's
activity. The limit is a static drop of 3% of the supply on each of VDD and VSS, fed
at the M9 pins. Sign-off takes the drop at the typical corner (0.70 V), where 3% is
21.0 mV. The integration notes give how the limit is
shared with the top.

Clock trees
-----------

The three core-derived trees are built from the matched gates at the root. The targets
are:

* skew at most 80 ps within each clock,
* skew at most 80 ps between the core and the divided clocks at crossing registers,
* insertion delay, pin to sink, at most 350 ps for ``core_clk`` and 420 ps for
  ``flit_clk`` and ``sb_clk``.

The trunk from the west pin to the root is about 165 um long and crosses both transmit
columns on M6. No cell may sit over a macro, so its buffers stand in the west strip,
the transmit channel and the logic region. Registers on port paths must lie within 5%
of the period of the mean arrival at every corner (62 ps for ``core_clk``), so port
registers, ``div_align``'s first register included, are leaf registers.

The plan aims for far less than 80 ps between the core and divided clocks at the
crossing registers, because late capture costs hold buffers. At FF a scan flop's
clock-to-q is about 37 ps, so with 80 ps of late capture and 10 ps hold uncertainty a
crossing bit needs some 50 ps of added minimum delay, about three small buffers, on more
than a thousand bits.

The divided branches are balanced against ``core_clk`` as the latency file judges them:
by the larger of the gaps between their earliest and between their latest arrivals at SS,
memory pins included, read on global routes. Release 2.0 stopped padding a branch once its
latest sink came within 30 ps of the core branch's, and read mean arrivals on the
placement estimate, which put the sideband branch 8 to 13 ps later against ``core_clk``
than the routed layout did, because the router lays its long wires on M6 and M7 with
double spacing. Its sideband branch stopped one pad short and ended 46.7 ps from
``core_clk`` in the latency file. From release 2.1 a pad stays only if it narrows the
larger gap, and each pad is sized from ``BUFx2`` to ``BUFx12`` to narrow it most. We aim
for 25 ps, as in releases 1.0 and 1.1. A later ``sb_clk`` takes hold margin from the
core-to-sideband paths, which the hold repair of the clock and ECO stages covers.

Memory clock gates
~~~~~~~~~~~~~~~~~~

From release 2.0 the clock of each macro pair runs only in the cycles that access the
pair. Each of the eight pairs has one integrated clock gate (``clock_gate``, an
``ICGx2``) whose enable is the pair's access enable (``access``):

.. list-table::
   :header-rows: 1

   * - Pairs
     - Clock
     - Enable
   * - Replay
     - ``flit_clk``
     - ``write_select | read_select``
   * - Receive
     - ``core_clk``
     - ``write_enable | read_grant``

The test enable is ``scan_mode``, as at the root gates. The macros keep their own enable
on the same signal. A closed gate holds its output low, and the macro then holds its
read data exactly as it does with its enable low, so no read path changes.

Each gate stands in the macro channel beside its pair and drives a ``BUFx12`` tap next
to it, which drives the pair's two clock pins. The gate alone cannot. An ``ICGx2`` into
two clock pins of 25 fF gives about 358 ps of transition at SS, above the macro's
227 ps limit (design review P1).

The branch from the root feeds the gates' clock pins. The tree's balance counts gate and
tap in the path to each macro, so each macro's clock arrives with the registers it talks
to, within the skew targets above. The gate's clock pin therefore sees the clock ahead of
the macros by the delay of gate and tap, which the enables pay for (Timing budgets,
Memory clock gate enables).

Power of release 2.0
--------------------

The gates save the clock power of the macros in the cycles that do not access them. We
derived the expected workload power of release 2.0 from release 1.1's sign-off (run 017:
the workload run on the final netlist, typical corner, 3,866.35 ns) before any layout of
2.0 existed.

The 96.53 mW of release 1.1 split as follows. Each macro figure comes from the run's
power of each instance and the macro's Liberty view.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Computed as
   * - Macro clock pins
     - 25.87
     - 1.345 pJ at each rising and each falling edge, at the toggle rate of each
       macro's clock pin in the run's activity (8.67 mW replay, 17.20 mW receive)
   * - Macro data pins
     - 0.22
     - the macros' internal and switching power less their clock pins
   * - Macro leakage
     - 2.06
     - 128.9 uW a macro
   * - Added by the limits
     - 48.00
     - 3.0 mW a macro for IR and power, which does not scale with activity
   * - Clock tree
     - 3.97
     - sign-off's clock group
   * - The rest
     - 16.41
     - sequential and combinational cells
   * - Total
     - 96.53
     -

The gate of a pair passes both edges of each cycle in which its enable is 1 at the rising
edge, and no edge of the others. We counted those cycles over the whole workload run,
settling and backpressure phases included, because the power check charges the whole
run. A monitor bound beside the bench counts, on the RTL of 2.0 (``make
macro-enables``), the rising edges of each pair's clock, those at which its enable is 1
and those that leave its gate. The last two agree for every pair. The run has the
sign-off run's length (3,093 core cycles) and the same port trace.

.. list-table::
   :header-rows: 1

   * - Pair
     - Clock edges in the run
     - Enabled edges
     - Share
   * - Replay 0
     - 1,558
     - 324
     - 20.8%
   * - Replay 1
     - 1,558
     - 321
     - 20.6%
   * - Replay 2
     - 1,558
     - 323
     - 20.7%
   * - Replay 3
     - 1,558
     - 324
     - 20.8%
   * - Receive 0
     - 3,090
     - 710
     - 23.0%
   * - Receive 1
     - 3,090
     - 710
     - 23.0%
   * - Receive 2
     - 3,090
     - 712
     - 23.0%
   * - Receive 3
     - 3,090
     - 710
     - 23.0%

``flit_clk`` has more edges than the 1,546 flit periods in the run's length, because it
runs at the core rate while the core reset holds the enable counter. The counts agree
with run 017's activity of every macro: the clock edges with half the toggles of its
clock pin, the receive enables with the duty of ``ce_in`` over the run at 800 MHz, and
the replay enables with half the toggles of ``ce_in``. The duty gives no count for a
replay pair, because its enable rises at the core edge halfway through the flit cycle,
when the packer register loads, and is high for only about half of each enabled cycle.

With the counts, the macro clock pins take 2 x 2 x 1.345 pJ for each enabled edge of a
pair, 1.80 mW for the replay pairs and 3.95 mW for the receive pairs. The eight gates and
taps are priced from Liberty at the typical corner as if they passed every edge of their
clock: the internal energy of the ``ICGx2`` and the ``BUFx12`` at 20 ps input transition,
the largest of each pin's conditions, and the charge of the gate's clock pin and the
tap's input, 9.4 fJ a pair and cycle. The taps' outputs are not added, because the clock
tree is taken as in release 1.1, where it charges the macros' clock pins at every edge.
Every other part stays as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (mW)
     - Release 2.0, derived (mW)
   * - Macro clock pins
     - 25.87
     - 5.75
   * - Gates and taps
     -
     - 0.05
   * - All other parts
     - 70.66
     - 70.66
   * - Total
     - 96.53
     - 76.46

The gates save about 20.1 mW. The goal for release 2.0's workload power is the derived
figure plus at most 2 mW, which is 78.4 mW, 18.1 mW below release 1.1's 96.5 mW. The
release must come in at least 10 mW below 96.5 mW. ``make power-derivation`` repeats the
figures from a sign-off folder (``POWER_BASELINE``, run 017's for release 1.1) and
fails where the monitor's counts and that folder's activity differ.

Every macro figure here rests on the macro's typical-only view and on the 3 mW a macro of
the IR assumption, and the gates and taps on Liberty alone, so the split and the derived
figure are estimates.

Timing budgets
--------------

Setup and hold must be met in both modes at SS with 5% OCV, and hold also at FF. The
port budgets are given with the ports in the interface note. The table shows what they
leave inside the block at SS at 1 GHz, with a scan flop's clock-to-q of 80 ps and setup
of 30 ps (``SDFHx1``, LVT) and before OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Input / output budget
     - Left for the input path
     - Left for the output path
   * - Ring
     - 1.0 ns
     - 448 / 448 ps
     - 492 ps
     - 442 ps
   * - Flit
     - 2.0 ns
     - 1.00 / 0.88 ns
     - 910 ps
     - 980 ps
   * - Sideband
     - 4.0 ns
     - 1.80 / 1.80 ns
     - 2,050 ps
     - 2,000 ps
   * - APB
     - 10 ns
     - 5.0 / 5.0 ns
     - 4,670 ps
     - 4,620 ps

Each port is registered at the boundary, so these remainders carry only the wire and
buffers between pin and register.

Core-to-flit crossing
~~~~~~~~~~~~~~~~~~~~~

The hardest path is from the packer register (``core_clk``) through the replay
multiplexer, count insertion and the CRC to the flit output register (``flit_clk``).
It has one core period:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Core period
     - 1,000
   * - Setup uncertainty of the capturing ``flit_clk``
     - -60
   * - Clock-to-q
     - -80
   * - Setup
     - -30
   * - OCV on the clock branches, 5% of 350 + 420 ps
     - -39
   * - Left, before the data derate
     - 791
   * - Left for logic and wire, after the 5% data derate (791 / 1.05)
     - 753

The clock OCV term is taken before pessimism removal on the shared trunk, so it is
slightly high. The timing trial measured 25 ps for it after pessimism removal, and at
most 20 ps of adverse skew at crossing registers (The 1 GHz grade). If the capturing
clock arrived the full 80 ps that the target allows before the launching one, about
675 ps would remain. That must hold the 512-bit replay mux, the count fields, a CRC
tree of about nine levels of two-input XOR over 496 bits, and the wire across the
transmit east column into the channel. Flit-to-core crossings are captured with
``core_clk``'s 30 ps uncertainty and keep about 780 ps.

Other one-cycle paths, worked the same way:

.. list-table::
   :header-rows: 1

   * - Path
     - Left for logic and wire
   * - Hazard search with the grant (core to core)
     - about 785 ps
   * - Packer register to replay macro write (core to flit)
     - about 720 ps (estimate)
   * - Flit check stage to receive macro write (flit to core)
     - about 760 ps (estimate)
   * - Receive macro read to the egress stage (core to core)
     - about 630 ps (estimate)

The macro rows are estimates because ``fakeram7_64x256`` has only a typical model
(0.7 V, 25 C), with 218 ps read and 50 ps setup. Sign-off derates an instance that has
only a typical view by 10%, which gives 240 ps and 55 ps, and the timing trial read
239.8 ps from a receive macro's clock pin to its data. The true SS figures may be
larger.

Memory clock gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~

Each memory gate takes its pair's exact enable. The enable must meet the gate's setup at
the gate's clock pin, which sees the clock about 86 ps before the macros (gate and tap at
SS). With the gate's setup, a little longer than the macro's, each enable loses about
95 ps against the macro's own enable pin. The worst setup slack on the macros' enable
pins in release 1.1 (run 017's layout, SS, extracted) leaves every enable at least 289 ps:

.. list-table::
   :header-rows: 1

   * - Enable pins
     - Worst path starts at
     - Slack in release 1.1
     - Left at the gate
   * - Receive, channel 2 low
     - ``u_rx_buffer.beat_available``
     - +384.5 ps
     - +289.5 ps
   * - Receive, the other seven
     -
     - +385.0, +387.2, +388.3, +397.3, +405.0, +419.1, +424.7 ps
     - +290.0 to +329.7 ps
   * - Replay, channel 0
     - the packer's channel register (``core_clk`` to ``flit_clk``)
     - +442.9 and +447.3 ps
     - +347.9 and +352.3 ps
   * - Replay, channels 1 to 3
     - ``flit_tx_ready`` (input delay 1.25 ns)
     - +537.5 to +621.2 ps
     - +442.5 to +526.2 ps

No enable is therefore registered a cycle ahead. A replay pair could not take a
registered enable anyway, because its enable holds ``flit_tx_ready``, which arrives
1.25 ns into the flit cycle (design review P2).

At 1 GHz the margin was measured rather than estimated. On the timing trial's routed
layout (run 026, SS, extracted, tree in) the worst enable at a gate had +185.6 ps, at a
receive gate, and the gate and tap led their macros by 90.5 to 92.8 ps. No receive enable
is short, so none is registered a cycle ahead at 1 GHz either. The replay pairs keep their
exact enable, with ``flit_tx_ready`` arriving 1.00 ns into the flit cycle.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the default and is unrestricted. SLVT may be used on at most 25% of the cells,
about 15,000 of 60,000. It is spent first on the hazard search with the grant and on
the CRC at the core-to-flit crossing.

The flow caps the SLVT share from the power goal. An SLVT cell leaks about ten times its
LVT twin at TT, the corner of the power figure (a ``BUFx2`` 13.6 against 1.3 nW, a
``NAND2x1`` 10.1 against 1.0 nW), so a swap adds roughly 10 to 20 nW. The 2 mW between
release 3.0's expected workload power and its goal (Power of release 3.0) would allow
some 100,000 swaps, more than the block has cells, so the power goal does not bind and
the cap is the specification's 25%. Each repair stage counts the share first and bars
SLVT cells from repair once it reaches the cap. The timing trial's layout had 7.7%.

Repair margins
~~~~~~~~~~~~~~

The flow repairs to margins beyond the limits, because its own timing and extraction are
not sign-off's. Routing repairs on global routes, and the ECO stage repairs on the
extracted routed layout and reroutes what it changed.

.. list-table::
   :header-rows: 1

   * - Item
     - Route stage (global routes)
     - ECO stage (extracted)
   * - Setup slack, every mode at SS
     - 0
     - 10 ps
   * - Hold slack, every mode at SS and FF
     - 20 ps
     - 12 ps
   * - Slew, below the library's limit
     - 20%
     - 10%
   * - Capacitance, below the library's limit
     - 10%
     - 10%

The hold margin comes on top of the 10 ps hold uncertainty of the constraints. At
global route it is 20 ps, because detailed routing took about 10 ps of hold back at FF
on the first layouts. On the extracted layout the flow is close to sign-off, and on the
side of caution. On the layout of run 008 the two compare as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off
   * - Setup, func, SS
     - 106.8 ps
     - 115.0 ps
   * - Hold, func, FF
     - 16.1 ps
     - 16.6 ps
   * - Hold, shift, FF
     - 12.9 ps
     - 16.6 ps

The ECO stage first kept 5 ps of hold, a little over the largest of these gaps. On the
first layout of release 2.0 the gap turned the other way: the stage read +7.7 ps at FF
where sign-off read +2.3 ps, on the hold of a ring input (run 019). The stage now keeps
12 ps, which covers that 5.4 ps gap and the 4 to 6 ps that flat timing at the top can take
from hold inside a block, so that the block keeps its hold at FF in the top. The 10 ps of setup is under 1% of the core period and covers the 8 ps gap. Slew
and capacitance keep half of the route stage's slew margin, since extracted wires no
longer move. The ECO stage repairs setup or hold only where an end misses its margin.
With every end inside it, the stage changes nothing and the routed layout goes on as it
is.

The 1 GHz grade
---------------

Release 3.0 is release 2.1's RTL, outline, pins, memory gates and spare cells closed at
1 GHz (specification, Speed grades). A core-period path loses 250 ps against 800 MHz and
gains 8 ps of uncertainty, so a path with slack s at 800 MHz has about s - 242 ps. Flit
paths lose 485 ps and sideband paths 970 ps.

Timing trial
~~~~~~~~~~~~

We built release 2.1's RTL and flow at the 1 GHz constraints through routing (run 026 in
runs/) and timed each path class at SS with ``make path-classes``. Only the core-to-flit
class missed, by 8.6 ps on two CRC bits, and only once the tree was in:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks (ps)
     - Routed, extracted (ps)
   * - Reset distribution
     - +156.5
     - +196.2
   * - Hazard search and grant
     - +127.7
     - +118.1
   * - Core to flit
     - +25.3
     - -8.6 (2 endpoints)
   * - Flit to core
     - +72.0
     - +102.5
   * - Core and sideband, both ways
     - +111.3
     - +171.5
   * - Gated memory enables, at the gate
     - +235.8
     - +185.6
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

The trial's routed layout gave the terms that the tree adds and ideal clocks miss:

* gate and tap lead at the memory gates, 90.5 to 92.8 ps;
* clock-path OCV on the worst crossing paths, 24.2 to 25.3 ps (the slack with the clock
  paths' derates set to 1, less the derated slack);
* adverse skew at crossing registers, launch less capture arrival, at most 20.2 ps over
  1,216 crossing endpoints within 300 ps of failing, memory gates left out;
* smallest enable margin, +185.6 ps at a receive gate, with the lead in;
* macro read time 239.8 ps, the typical-only model with the 10% derate, so an estimate.

The two CRC bits missed because of hold pads. Each replay macro's write data pin needs
50 ps of hold, and its net also feeds the CRC, so the hold repair padded the shared net
ahead of the CRC tree by about 110 ps. After the ECO stage the trial met at +19.4 ps, but
the stage is meant to take only the last few picoseconds.

Fixes by class
~~~~~~~~~~~~~~

Only the core-to-flit class needed a fix. Its cause is the hold pads, not the CRC's
depth, so the RTL stays as it is: the placement stage puts the macro pins of every write
data net that also feeds logic behind a buffer of their own, and the pads go in behind it.
The other classes met with at least 87 ps after routing, so we kept them as they are:

* The reset synchronizer's two stages, which the placer had left 120 um apart, stand side
  by side at the centre of the logic region. The output drives the tree that placement
  repair builds for its fanout, and the reset met with +196 ps in the trial, so the cones
  are left as synthesized.
* The hazard search stays one core cycle and unchanged, with +118 ps.
* No enable is short, so no receive enable is registered a cycle ahead, and the replay
  pairs keep their exact enable.
* The crossing registers stay where the placer puts them, the flit output register at the
  south end of the transmit channel among them. The other crossings met with at least
  +102.5 ps in the trial, and core to flit with +60.1 ps once its pads moved (run 027).
  The flow gives no register useful skew, so the skew at crossing registers is what the
  branch balance leaves (20.2 ps in the trial).
* The ring port registers met with +87.5 ps where the placer put them, so they are not
  fixed to the north edge.
* No cell is swapped to SLVT by the flow beyond what repair chooses.

Placement model of the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placed timing uses ideal clocks. The placement stages therefore add the trial's terms as
setup uncertainty on top of each capture clock's own, and remove them once the tree is
built:

.. list-table::
   :header-rows: 1

   * - Paths
     - Term
     - Added (ps)
   * - Enables at the eight memory gates' clock pins
     - gate and tap lead, largest of the trial
     - 93
   * - Crossings among ``core_clk``, ``flit_clk`` and ``sb_clk``, both ways
     - clock-path OCV, largest of the trial, rounded up
     - 26
   * - The same crossings
     - adverse skew at crossing registers, largest of the trial, rounded up
     - 21

We take the measured skew rather than the 80 ps that the target allows, because the flow
balances the branches to well under it, and a crossing's skew at the routed layout is
what the record of each run checks. With these terms and with scan flops, clock gates,
OCV and uncertainty in, placed timing at SS must have a worst slack of at least -50 ps.
The placement stage repairs setup against them.

Power of release 3.0
~~~~~~~~~~~~~~~~~~~~

Release 2.1 drew 76.78 mW on the workload run at 800 MHz (run 024): 48 mW of fixed macro
power (3 mW a macro), 2.09 mW of leakage and 26.69 mW of internal and switching power.
Only the last scales with the clock:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Internal and switching power of release 2.1, times 1.25
     - 33.36
   * - The trial's 1,511 more logic cells (59,210 against 57,699), their dynamic power
     - 0.09
   * - Leakage of the trial's layout
     - 2.16
   * - Fixed macro power, which does not scale
     - 48.00
   * - Expected workload power at 1 GHz
     - 83.6

The trial's own workload power at 1 GHz was 83.60 mW (sign-off's power check on its
layout), and the cells' share is what is left of it after the other three rows. The goal
on ``power_mw`` is 83.6 + 2 = 85.6 mW, under the 88.0 mW ceiling of the grade. Every
figure rests on the macro's typical-only model and is an estimate.

Both grades from one tree
-------------------------

From releases 2.2 and 3.1 both grades come from one tree, with release 3.0's flow: the
macros' write data pins behind buffers of their own, the tree terms modelled at
placement, the reset synchronizer at the centre and the SLVT cap. The core period is the
only setting that differs. ``constraints/speed_grade.sdc`` takes it from ``CORE_PERIOD``
(1000 ps, or 1250 ps for the 800 MHz grade) and derives the setup uncertainties and port
budgets of the specification's table (Speed grades), and the flow's placement model and
the model accuracy check read the same figures. ``make`` builds the 1 GHz grade in
build/flow and ``make GRADE=800`` the 800 MHz grade in build/flow-800. Each grade has its
own sign-off configuration, with the same planted faults, crossings and bench runs.

At 800 MHz the flow's terms leave more room than release 2.1's flow did, and cost little
power. Release 3.0's RTL built this way at 800 MHz met setup by 162.6 ps and hold by
17.4 ps at FF and drew 76.74 mW on the workload run (run 029), against release 2.1's
76.78 mW. The 800 MHz grade therefore keeps the goal of release 2.0, 78.4 mW (Power of
release 2.0), and the 1 GHz grade keeps 85.6 mW (Power of release 3.0).

Spare cells
-----------

From release 2.1 the layout carries spare cells, so that a later change to the function can
be made in the metal layers. They stand in clusters on a square grid over the standard-cell
area, and every cluster holds the same mix.

We took the mix from the cells that ECO 1 and hold repair used. ECO 1 added 366 cells
(Bounds of ECO 1). Apart from the window unit's comparators (113 adder cells and the 119
inverters that set their polarity) its units held about one inverter for each register (13
of each in the sideband unit), and XOR2 and XNOR2, two-input gates and AND-OR gates in
about equal numbers (36, 37 and 32). Hold repair on release 2.0 added only buffers, 5,263
in the tree and route stages and 275 in the ECO stage, about three quarters of them
``BUFx2``. The library has no multiplexer, so a 2:1 select is an ``AO22`` with an inverter
for the select.

We size the spares for a mixed change of 20 gates in these proportions: 6 inverters (the
selects' own among them), 4 two-input gates, 5 AND-OR gates of which 2 are selects, 3 XOR2,
a buffer and a register. Each cluster holds the following, and the change draws on three
clusters at most, for its inverters and its XOR2.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - A 20-gate change needs
     - Clusters needed
   * - ``INVx1``
     - 2
     - 6
     - 3
   * - ``NAND2x1``
     - 1
     - 2
     - 2
   * - ``NOR2x1``
     - 1
     - 2
     - 2
   * - ``AOI21x1``
     - 1
     - 2
     - 2
   * - ``OAI21x1``
     - 1
     - 1
     - 1
   * - ``XOR2x1``
     - 1
     - 3
     - 3
   * - ``AO22x1`` (2:1 select)
     - 1
     - 2
     - 2
   * - ``BUFx2``
     - 1
     - 1
     - 1
   * - ``SDFHx1``
     - 1
     - 1
     - 1
   * - ``TIELOx1``, for the inputs
     - 1
     -
     -

Every logic cell must therefore have three clusters within 40 um.

The narrowest part of the cell area is the 20 um west strip, which holds one column of
clusters. A cell at the strip's far edge, 15 um off the column and midway between two
clusters, has its third cluster at sqrt(15^2 + (1.5 p)^2) for a pitch p, which is 40 um at
p = 24.7 um. We take 20 um. The columns are set so that the transmit channel's centre
line, where its memory gates stand, lies midway between two of them (the receive channel's
lies 2.7 um off midway), because the tree builder takes fixed cells as obstacles and must
have room beside each memory gate. The top and bottom rows of the grid lie in the bands
along the north and south edges, beside the port buffers. This gives two columns in each
channel, three in the logic region and one in the west strip, and clusters over the macro
columns in the edge bands only. The grid holds 104 clusters,
1,144 cells, or 2.7% of the 41,891 synthesized cells. At 1% (about 38 clusters, a pitch
near 30 um) the strip would have its third cluster some 47 um away, and a mixed change
would find only about three spares of each kind within 40 um. The spare report (``make
spare-report``) gives 17.5 um from any placed logic cell to the nearest cluster and 39.8 um
to the third nearest.

Each flop is clocked by the branch (``core_clk``, ``flit_clk`` or ``sb_clk``) that clocks
most registers within half a pitch of its cluster, or else by the branch of the nearest
register, so that a change never moves a clock pin. Of the 104 flops, 72 are on the core
branch, 25 on the flit branch and 7 on the sideband branch. Each flop's D, SI and SE are
tied low, and the flops are on no scan chain (the chain report lists them off the chains).
Every cell of a cluster is named ``spare_COLUMN_ROW_KIND_N`` (``spare_12_9_nand2_0``), so
that the frozen check of a later ECO can list them.

Functional ECOs
---------------

A change to a released layout is made as an ECO on its routed database. The released
RTL, constraints and flow stay as they are, so that make still rebuilds the release
byte for byte. The ECO's RTL change is a patch that make applies to a copy, and its
bench change is a second patch on the same copy.

Release 1.1 was built so, as ECO 1 on the layout of release 1.0, and this section and
the next describe how. Its patches, units, scripts and sign-off configuration stand at
commit f0c510f, where ``make release-1.1`` rebuilds it. Release 2.0 carries its
function in the RTL and the bench themselves, as a new netlist and layout.

The ECO's own logic is written as small units on the signals that the routed database
already carries, with the polarity that they have there (the scan flops give QN only).
Each unit is synthesized alone. One netlist edit, a set of procedures shared by two
sessions, finds every register and net that the units join by name and joins them in.
The first session makes the edit on the released synthesized netlist. The result keeps
the released structure in every cone that the ECO does not touch, so it is the netlist
that sign-off compared the ECO layout with, and ``make eco1-equiv`` proved it equal to
the patched RTL. The second session makes the same edit on the routed database and then
places, repairs and routes.

The ECO script places each new cell at the mean place of the cells it joins, and
legalizes it into the nearest free sites with every other cell locked. Every start cell
is marked don't-touch before repair, so repair can only add buffers in free sites and
swap the new cells between threshold voltages of one footprint. It removes no buffer.
Any start cell that repair shifts to make room is put back before the new cells are
legalized.

Only the nets whose pins changed lose their wires. The router otherwise moves the wires
of neighbouring nets to make way, so every other net's wiring is copied as special
wires, which the router keeps fixed, for the length of the route. Where a held wire
shuts in a pin of a new cell, or corners a new wire into a rule violation, the nets over
that pin or next to that violation are released and routed again. The checks and guard
bands are those of the flow's ECO stage (Repair margins).

Bounds of ECO 1
~~~~~~~~~~~~~~~

ECO 1 makes four changes: the sideband input register, the window check ahead of the
sequence checks, the receive check on the next link state, and the port valid register.
The bounds on the layout difference follow from the netlist edit and two budgets, which
the ECO script enforces: repair adds at most one buffer for each cell that the edit
adds, and at most 100 start nets are released from hold. The edit's figures were those
of ``make eco1-synth`` on the released synthesized netlist, which the edit on the routed
database repeated cell for cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Cells added
     - 732
     - The edit adds 366 cells: the sideband unit (13 registers and 14 gates), the
       window unit (333), the valid unit (4), the receive unit (one inverter) and the
       port register. Repair may add one buffer for each of them.
   * - Cells removed
     - 0
     - The old logic keeps loads of its own (``tx_sent`` and the CRC). Where a buffer or
       inverter of ``link_up`` feeds rx_unpacker alone, the edit moves it whole at its
       input, so no cell is left without a load. Repair removes no buffer.
   * - Cells resized
     - 0
     - Every start cell is don't-touch. Only new cells may change threshold voltage.
   * - Cells moved
     - 0
     - Start cells are locked through legalization and put back after repair.
   * - Nets rerouted
     - 1,581
     - Sign-off counts every net that the ECO routes, new ones included. The edit adds
       443 nets. It joins 280 pins of new cells to start nets and moves 26 pins, so at
       most 306 start nets change their pins (163 in the synthesized netlist, where no
       buffer splits a net). Each repair buffer adds one net and splits one more (at
       most 732), and at most 100 start nets are released from hold.

Hazard table size
-----------------

``HAZARD_ENTRIES`` is 40 as built and may be set from 16 to 40. It bounds the
writebacks in flight before the writeback channel stalls at the ring.

A writeback is two beats, and at the full link rate the writeback channel sends one
every 4 core cycles. An entry is held from staging until the peer's credit covers the
last flit, so with N entries a writeback stream stalls once that round trip exceeds
4N core cycles. At 32 entries that is 128 core cycles (160 ns), the same as the 64-flit
credit window of the channel, and at 40 it is 160 core cycles. Beyond 32 the credit
window stalls the channel first.

The value is the setting in range that brings the placed design nearest 50,000 cells.
At the first placement with 32 entries the design held 47,341 cells, and the table cost
about 230 cells an entry (its address, sequence number, comparators and its bit in each
snoop mask), nearly twice the plan's estimate. Even 40 entries stay under 50,000, so
40 is built (49,481 placed cells, run 003 in runs/). No function was added or cut to reach the
size.

Estimates
---------

The following figures rest on the macro's typical-only model and are estimates until a
slow-corner model exists:

* the macro read and setup times in the path budgets above,
* the 3 mW per macro in the IR analysis, and with it the macro share of the drop,
* the split of release 1.1's workload power and the derived power of releases 2.0 and
  3.0 (Power of release 2.0, Power of release 3.0),
* the macro read time that the timing trial measured (The 1 GHz grade),
* any timing figure reported for a path that starts or ends at a macro pin.

The cell counts, the 0.17 um² average cell and the placement allowance are estimates
until trial synthesis.

Measured
--------

The measured figures stand in the README's table of targets, with the run that gave
each, and the runs behind them in runs/. They are not repeated here.
