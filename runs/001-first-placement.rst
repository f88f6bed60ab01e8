001: first placement of the full design
=======================================

The first synthesis of the whole RTL (commit 5c76b13, ``HAZARD_ENTRIES`` = 32) was
placed on the planned floorplan with ideal clocks at SS. Core, sideband and APB paths
met, and ``flit_clk`` missed by 868 ps.

::

    clock       setup_wns    setup_tns   hold_wns     hold_tns
    core_clk        159.4          0.0       26.2          0.0
    flit_clk       -868.3    -355178.4       21.8          0.0
    sb_clk          646.3          0.0       74.0          0.0
    apb_clk        1088.5          0.0        8.2          0.0

Every failing path ended in the receive CRC check. The check was written as a
bit-serial loop over the 496 message bits, which synthesis kept as a chain of about 60
XOR gates (about 3 ns). The packer already used one parity mask per check bit and was
not on the list.

Cells at synthesis and placement against the plan's estimates:

============== ========= ========= ============
Unit           Synthesis Placed    Plan
============== ========= ========= ============
ring_ingress   16,525    16,500    8,000
hazard_table   7,346     7,346     4,000
flit_packer    6,108     6,070     5,000
rx_unpacker    5,505     5,465     5,500
ring_egress    1,590     1,585     1,500
replay_buffer  1,062     1,787     3,500
apb_regs       981       974       2,500
rx_buffer      344       1,108     4,500
others         2,266     2,159     2,300
added by flow  0         5,909
total          41,727    48,903    about 50,000
============== ========= ========= ============

The staging FIFOs hold 16 beats of 324 bits in flops with their write enables and read
multiplexers, which is why ``ring_ingress`` is twice its estimate. Fix: the receive CRC
as parallel masks (run 002).
