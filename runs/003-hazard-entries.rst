003: hazard table size
======================

The specification sets ``HAZARD_ENTRIES`` within 16 to 40, at the value that brings the
placed design nearest 50,000 cells. At 32 entries the design placed 47,341 cells, and
the table costs about 230 cells an entry, so the largest setting is the nearest. The
same RTL was placed again with 40 entries.

================= ========== ==========
Figure            32 entries 40 entries
================= ========== ==========
synthesis cells   39,314     41,340
placed cells      47,341     49,481
hazard_table      7,374      9,181
core_clk setup    +142.6     +123.4
flit_clk setup    +103.5     +124.3
hold, worst       0.0        +28.0
utilization       51.1%      52.8%
================= ========== ==========

The design is built with 40 entries. It stays 519 cells under the planned 50,000 with
the setting at the top of its range, and no function was added to close the gap. The
picture is the placed design at 40 entries (``make run-picture STAGE=placed``).

.. image:: placed-hazard40.png
