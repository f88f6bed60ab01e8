004: first routed layout and the whole sign-off
===============================================

The design at 40 hazard entries (commit 6c4d1b8 with the clock, routing and GDS steps of
fcff6b7) was taken through the clock tree, routing, fill and the GDS merge, and the
whole sign-off ran on it in the functional and shift modes. Routing ended with no
overflow and no router violation. Timing and the clock checks passed at SS and FF.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  structure    5 of 7 items passed
    FAIL  crossings    2 of 3 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 7 ports meet logic with no buffer or pad between
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 107 of 'Max. vertical width of M6 : 640nm'
            fail rule/V7.M7.EN.1: 105 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    ERROR mutants, FAIL gatesim (test=hazard)
    SIGNOFF FAIL viseu_ioa (not signed off): 22 passed

Figures: setup slack +158 ps, hold slack +5.5 ps, 41,324 synthesized cells, core
62,008 um2, 96.3 mW.

Causes and fixes:

* structure: the reserved flit bits and sideband bits 27:8 are constant outputs, and
  the unused APB write data bits, the ignored sideband bits and ``apb_penable`` are
  unread inputs, all as the interface note specifies. They are listed under
  ``[[allow]]`` with their reasons.
* crossings: the APB handshake had no entries. The request, acknowledge and ready
  levels are listed as synchronizers, and the held access fields and read data as
  qualified by them.
* electrical: timing repair after the clock tree folded seven APB input buffers into
  the logic they drive. The port buffers are now held (dont_touch) from detailed
  placement on.
* drc: the power stacks from the M5 straps to the M8 mesh. The M6 pads took the full
  height of the 1.6 um M8 strap, over the 640 nm limit, and the generated M7-M8 via has
  no M7 enclosure, which fails on a pad one track wide. The stacks are now one column of
  the kit's fixed vias (VIA56, VIA67, VIA78), whose pads meet both rules.
* mutants and gatesim failed because the testbench was edited while this run read it.
  The same runs passed before and after (run 005).

Not checked in this run: the clock report and latency file of the project's own
scripts (run separately, run 005).
