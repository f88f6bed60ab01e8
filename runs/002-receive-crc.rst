002: receive CRC as parallel masks
==================================

The receive CRC check was rewritten with the packer's parity masks, one per check bit,
so its depth is about 9 XOR levels. The two forms were compared on the zero vector,
every single-bit vector, all ones and 100,000 random vectors with no mismatch. Because
both contain only XOR and NOT, agreement on the zero and single-bit vectors is a proof.
The same commit takes egress credits from the first cycle after reset and removes a
priority chain from the egress round robin.

============ ============ ============
Clock        Run 001      Run 002
============ ============ ============
core_clk     +159.4       +142.6
flit_clk     -868.3       +103.5
sb_clk       +646.3       +241.8
apb_clk      +1088.5      +406.2
hold, worst  +8.2         0.0 (apb_clk)
cells        48,903       47,341
============ ============ ============

The worst ``flit_clk`` path is now the packer's CRC between the core-clocked packer
register and the flit output register, with 103 ps to spare. The zero hold on
``apb_clk`` at placement is repaired at the clock step.
