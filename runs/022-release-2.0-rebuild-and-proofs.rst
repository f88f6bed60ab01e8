022: Release 2.0 rebuilt, and the proofs on release 2.1's RTL
============================================================

Release 2.1 starts from release 2.0, so 2.0 is now rebuilt from its own commit like the
releases before it. ``make release-2.0`` checks commit 1576137 out into a worktree under
build/releases, runs that commit's ``make`` and compares the routed DEF with
runs/release-2.0.sha256, which holds run 021's checksum. It ran once on commit 257bd29,
in 3.5 minutes:

::

    build/releases/2.0/build/flow/eco.def: OK
    build/releases/2.0/build/flow/final/viseu_ioa.def: OK

The rebuild's scan shift simulation passed all eight chains, and its clock report gave
run 021's figures (``SS PASS skew core_clk 49.6 ps (limit 80)``).

Taken-phase proof
-----------------

Release 2.1 resets the flit and sideband domains from the synchronizer's output at their
first edge after it rises, the edge at which the packer register is reset too
(specification, Reset). ``make taken-phase-proof`` ran on that RTL with its late bound
cut from five edges to four, and the register names of the new domain holds:

::

    reach   reachable in step 79 (core cycle 39)
    late    unreachable
    anew    unreachable
    window  unreachable
    proof   unreachable
    taken-phase proof: the mutant is equivalent: no output of the slice differs, and flit_tx_valid is the same in every core reset
    taken-phase proof: PASS: no output of the slice differs while core_rst_n is high

The mutant that starts ``taken_phase`` at 1 is now equivalent at the slice's outputs, in
every core reset as well as outside one. The packer register's beat is never taken for
the port in a core reset (anew), and ``flit_tx_valid`` is low once four edges have
sampled ``core_rst_n`` low (late). With the bound at three edges the same model finds
the port still high (step 47), as the specification's table has it for the phase with
flit edges at 2 and 4. The anew question is now decided by construction, since the flit
domain's reset includes the core domain's. ``make test-taken-phase-proof`` still fails
the packer that keeps ``taken_phase``, in step 55. The proof covers the slice from the
reset state only, as before (runs/014-taken-phase-proof.rst).

Equivalence test
----------------

``make test-equiv`` on release 2.1's RTL, commit 257bd29's form, gave:

.. list-table::
   :header-rows: 1

   * - Bad RTL
     - Budget
     - Verdict
   * - Idle ack interval out of reset at 33 (tests/cases/idle_ack_reset_value.patch)
     - 300 s
     - NOT-EQUIVALENT, about a minute in
   * - Receive window no longer gating the sequence checks
     - 300 s
     - NOT-EQUIVALENT in the first try, INCONCLUSIVE (no relation between the
       registers found) in the second
   * - The same
     - 5 s
     - INCONCLUSIVE (the wall budget ran out)

On release 2.0's RTL the window gate case ended INCONCLUSIVE, so no test showed that the
proof finds a real difference. The changed reset value is now that test. The window gate
case at the full budget gave different verdicts in two runs on a loaded machine, and any
verdict but a pass counts there. The case at 5 s is the test that an undecided proof
fails.
