Runs
====

One row per run that decided something. Timing is the flow's own report at SS (setup
and hold WNS over all clocks, TNS of the worst clock), in ps, with ideal clocks before
the clock tree and propagated clocks after it. Cells are placed standard cells without
taps and fill. Area is the core. The records beside this table give the cause and the
fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Core area
   * - `001 <001-first-placement.rst>`_
     - 5c76b13
     - placement
     - -868.3 (flit_clk)
     - -355,178
     - +8.2
     - not routed
     - not routed
     - 48,903
     - 305.0 x 203.3 um
   * - `002 <002-receive-crc.rst>`_
     - 26b759d
     - placement
     - +103.5 (flit_clk)
     - 0
     - 0.0 (apb_clk)
     - not routed
     - not routed
     - 47,341
     - 305.0 x 203.3 um
   * - `003 <003-hazard-entries.rst>`_
     - 6c4d1b8
     - placement
     - +123.4 (core_clk)
     - 0
     - +28.0
     - not routed
     - not routed
     - 49,481
     - 305.0 x 203.3 um
   * - `004 <004-first-signoff.rst>`_
     - 6c4d1b8
     - sign-off
     - +158 (signoff)
     - 0
     - +5.5 (signoff, FF)
     - 0
     - 212 (M6.W.2, V7.M7.EN.1)
     - 54,094
     - 305.0 x 203.3 um
   * - `005 <005-second-signoff.rst>`_
     - 7eb5a3b
     - sign-off
     - +153 (signoff)
     - 0
     - +15.1 (signoff, FF)
     - 0
     - 0
     - 56,962
     - 305.0 x 203.3 um
   * - `006 <006-signoff-pass.rst>`_
     - 47d80a4
     - sign-off, PASS
     - +151 (signoff)
     - 0
     - +14.9 (signoff, FF)
     - 0
     - 0
     - 57,213
     - 305.0 x 203.3 um
   * - `007 <007-link-fix-signoff.rst>`_
     - 2c003d3
     - sign-off, PASS
     - +115 (signoff)
     - 0
     - +16.6 (signoff, FF)
     - 0
     - 0
     - 57,920
     - 305.0 x 203.3 um
   * - `008 <008-release.rst>`_
     - 260fc7b
     - sign-off, PASS (release attempt; four-state bench failed)
     - +115 (signoff)
     - 0
     - +16.6 (signoff, FF)
     - 0
     - 0
     - 57,920
     - 305.0 x 203.3 um
   * - `009 <009-release.rst>`_
     - 449a29f
     - sign-off, PASS, release 1.0
     - +115 (signoff)
     - 0
     - +16.6 (signoff, FF)
     - 0
     - 0
     - 57,920
     - 305.0 x 203.3 um
   * - `010 <010-eco1.rst>`_
     - 1747174 (1.0 with eco/rtl.patch)
     - sign-off, release 1.1 (ECO 1); 1.0 again
     - +117 (signoff)
     - 0
     - +14.9 (signoff, FF)
     - 0
     - 0
     - 58,397
     - 305.0 x 203.3 um
   * - `011 <011-eco1-constraint.rst>`_
     - 99edd80 (1.0 with eco/rtl.patch)
     - sign-off, release 1.1 (ECO 1, same layout as 010); 1.0 again
     - +117 (signoff)
     - 0
     - +14.9 (signoff, FF)
     - 0
     - 0
     - 58,397
     - 305.0 x 203.3 um
   * - `012 <012-layout-proof.rst>`_
     - 9e95056 (1.0 with eco/rtl.patch)
     - sign-off, release 1.1 (same layout as 010) with the layout proof; 1.0 again
     - +117 (signoff)
     - 0
     - +14.9 (signoff, FF)
     - 0
     - 0
     - 58,397
     - 305.0 x 203.3 um
   * - `013 <012-layout-proof.rst>`_
     - 2d02a6f (1.0 with eco/rtl.patch)
     - sign-off, release 1.1 (same layout as 010) with the layout proof; 1.0 again
     - +117 (signoff)
     - 0
     - +14.9 (signoff, FF)
     - 0
     - 0
     - 58,397
     - 305.0 x 203.3 um
   * - `014 <014-taken-phase-proof.rst>`_
     - 8a487cf (1.0 with eco/rtl.patch)
     - sign-off, release 1.1 (same layout as 010), equiv tried again; 1.0 again
     - +117 (signoff)
     - 0
     - +14.9 (signoff, FF)
     - 0
     - 0
     - 58,397
     - 305.0 x 203.3 um
   * - `015 <014-taken-phase-proof.rst>`_
     - cc2c7ea (1.0 with eco/rtl.patch)
     - sign-off, release 1.1 (same layout as 010) with the mutant proof; 1.0 again
     - +117 (signoff)
     - 0
     - +14.9 (signoff, FF)
     - 0
     - 0
     - 58,397
     - 305.0 x 203.3 um
   * - `016 <016-eco1-revised.rst>`_
     - cbf76f5 (1.0 with eco/rtl.patch)
     - sign-off, release 1.1 revised (registered sideband inputs), PASS
     - +101 (signoff)
     - 0
     - +13.7 (signoff, FF)
     - 0
     - 0
     - 58,516
     - 305.0 x 203.3 um
   * - `017 <017-release-1.1.rst>`_
     - f0c510f (1.0 with eco/rtl.patch)
     - clean make signoff, releases 1.0 and 1.1, both PASS
     - +101 (signoff)
     - 0
     - +13.7 (signoff, FF)
     - 0
     - 0
     - 58,516
     - 305.0 x 203.3 um
   * - `018 <018-release-rebuilds.rst>`_
     - b7fb4f5 and f0c510f
     - make release-1.0 and make release-1.1, both DEFs equal to their checksums
     - as runs 009 and 017
     - 0
     - as runs 009 and 017
     - 0
     - 0
     - 57,920 and 58,516
     - 305.0 x 203.3 um
   * - `019 <019-release-2.0-first-layout.rst>`_
     - 905de37 (1.1's function, memory clock gates)
     - sign-off with 1.0's configuration, all passed but record
     - +152 (signoff)
     - 0
     - +2.3 (signoff, FF)
     - 0
     - 0
     - 56,977
     - 305.0 x 203.3 um
   * - `020 <020-release-2.0-signoff.rst>`_
     - 905de37
     - sign-off of release 2.0, PASS
     - +152 (signoff)
     - 0
     - +15.4 (signoff, FF)
     - 0
     - 0
     - 57,252
     - 305.0 x 203.3 um
   * - `021 <021-release-2.0.rst>`_
     - 905de37
     - clean make signoff, release 2.0, PASS
     - +152 (signoff)
     - 0
     - +15.4 (signoff, FF)
     - 0
     - 0
     - 57,252
     - 305.0 x 203.3 um
   * - `022 <022-release-2.0-rebuild-and-proofs.rst>`_
     - 1576137 and 257bd29
     - make release-2.0 (DEF equal to its checksum), taken-phase proof and test-equiv on
       2.1's RTL
     - as run 021
     - 0
     - as run 021
     - 0
     - 0
     - 57,252
     - 305.0 x 203.3 um
   * - `023 <023-release-2.1-first-layouts.rst>`_
     - f3b740b
     - sign-off of release 2.1, failed on the port register check
     - +98.5 (signoff)
     - 0
     - +15.1 (signoff, FF)
     - 0
     - 0
     - 57,701 and 1,144 spare
     - 305.0 x 203.3 um
   * - `024 <024-release-2.1-signoff.rst>`_
     - cef968c
     - clean make signoff of release 2.1 with the figures recorded, PASS
     - +113.7 (signoff)
     - 0
     - +16.7 (signoff, FF)
     - 0
     - 0
     - 57,699 and 1,144 spare
     - 305.0 x 203.3 um
   * - `025 <025-release-2.1-record.rst>`_
     - f44f711
     - clean make signoff of release 2.1 on its recorded figures, PASS
     - +113.7 (signoff)
     - 0
     - +16.7 (signoff, FF)
     - 0
     - 0
     - 57,699 and 1,144 spare
     - 305.0 x 203.3 um
   * - `026 <026-release-3.0-timing-trial.rst>`_
     - 22a4c9d
     - timing trial of release 2.1 at 1 GHz, routed, ECO and power
     - -8.6 (core to flit, routed); +19.4 after the ECO stage
     - -15.8 (global route)
     - +18.3 (FF)
     - 0 (122 over the adjusted capacity, all with free tracks)
     - 0
     - 59,210 and 1,144 spare
     - 305.0 x 203.3 um
   * - `027 <027-release-3.0-first-closure.rst>`_
     - 4d77b1a
     - release 3.0 at 1 GHz, sign-off with the figures recorded, PASS
     - +71.2 (signoff)
     - 0
     - +15.3 (signoff, FF)
     - 0 (51 over the adjusted capacity, all with free tracks)
     - 0
     - 60,176 and 1,144 spare
     - 305.0 x 203.3 um
   * - `028 <028-release-3.0-signoff.rst>`_
     - ce30bdd
     - clean make signoff of release 3.0 on its recorded figures, PASS
     - +71.2 (signoff)
     - 0
     - +15.3 (signoff, FF)
     - 0 (51 over the adjusted capacity, all with free tracks)
     - 0
     - 60,176 and 1,144 spare
     - 305.0 x 203.3 um
   * - `029 <029-grades-from-one-tree.rst>`_
     - edf19ac
     - both grades from one tree on release 3.0's RTL, to GDS; sign-off's slack and power
       at 800 MHz
     - +162.6 at 800 MHz (signoff); 1 GHz DEF equal to release 3.0's
     - 0
     - +17.4 (signoff, FF, 800 MHz)
     - not recorded
     - 0
     - 58,607 and 1,144 spare (800 MHz)
     - 305.0 x 203.3 um
   * - `030 <030-releases-2.2-and-3.1.rst>`_
     - 3c12ee6
     - releases 3.1 (1 GHz) and 2.2 (800 MHz), sign-off with the figures recorded; faults
       failed 12 of 16 on each, then passed alone after its fix
     - +99.1 (3.1), +85.8 (2.2) (signoff)
     - 0
     - +16.2 (3.1), +12.0 (2.2) (signoff, FF)
     - 0 (69 and 76 over the adjusted capacity, all with free tracks)
     - 0
     - 59,048 (3.1) and 58,969 (2.2), each with 1,144 spare
     - 305.0 x 203.3 um
   * - `031 <031-releases-2.2-and-3.1-signoff.rst>`_
     - 0360c5e
     - clean make signoff of releases 3.1 and 2.2 on their recorded figures, PASS at
       both grades
     - +99.1 (3.1), +85.8 (2.2) (signoff)
     - 0
     - +16.2 (3.1), +12.0 (2.2) (signoff, FF)
     - 0 (69 and 76 over the adjusted capacity, all with free tracks)
     - 0
     - 59,048 (3.1) and 58,969 (2.2), each with 1,144 spare
     - 305.0 x 203.3 um
