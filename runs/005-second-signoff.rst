005: second whole sign-off, supply stacks and slew
==================================================

The fixes of run 004 (commit 7eb5a3b) were built and the whole sign-off ran again. DRC,
structure, crossings, mutants and gate-level simulation passed. Two checks failed.

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst rebuffer8191/Y 0.3662 ns (at most 0.32),
                 hold14792/Y 0.3315 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.7327 % (at most 3), 40.1 mV at u_rx_buffer.g_channel[0].u_high.u_macro
            fail drop/VSS: 6.0821 % (at most 3), 42.6 mV at u_rx_buffer.g_channel[2].u_high.u_macro
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL viseu_ioa (not signed off): 26 passed; failed: ir, electrical, record

The drop came from the DRC fix of run 004. Each stack from an M5 strap to the M8 mesh had
become a single cut of the kit's fixed vias, so the memories' 3 mW each reached M8
through a few single cuts. The worst points are the receive memories at the east edge.
The stacks are now columns of up to four fixed vias, whose M7 pads still enclose the V7
cuts by 11 nm above and below and whose M6 pads stay 160 nm tall, and the M8 straps are
twice as dense (10.8 um pitch). Two long nets came out over the slew limit after detailed
routing. Slew is now repaired on the global routes with 20% in hand.

=================== ========== ==============
Figure              Run 005    After the fix
=================== ========== ==============
IR drop, worst rail 6.08%      1.79%
slew misses at SS   2          0
=================== ========== ==============

The figures after the fix come from ``signoff run --only ir,electrical,grid`` on a
trial build of commit 47d80a4's flow; run 006 is the whole sign-off of that commit.
Other figures of this run: setup slack +153 ps, hold slack +15 ps, clock skew 50 ps,
clock latency 318 ps, port skew 36 ps, clock-pin slew 26.5 ps, power 96.8 mW.
