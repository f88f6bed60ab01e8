014 and 015: the equiv row tried again, and the surviving mutant proved outside reset
=====================================================================================

Run 014 tried sign-off's equiv check on release 1.1 once more, and it left the same 445
registers undecided. The rest of this record is about the one control mutant that
survives the bench in both releases, the reset value of ``u_flit_packer.taken_phase``.
Until now the project said that no input makes an output differ with it. A proof
written for it found that this was wrong, and proved what holds instead.

Run 014
-------

Run 014 ran ``make signoff`` on a clean checkout of commit 8a487cf with an empty build
folder, in 78 minutes, and exits 2 on 1.1's verdict::

    PASS sign-off 1.0: SIGNOFF PASS viseu_ioa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    FAIL sign-off 1.1: SIGNOFF OPEN viseu_ioa-eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels (exit status 0)
            error registers: 445 of 10351 registers' next states are undecided: u_flit_packer.out_crc[0], ...

Every own check passed on both layouts. Both DEFs came out byte for byte as before
(1.1's sha256 f85a8b80…, 1.0's as runs/release-1.0.sha256 holds), so the layout figures
of run 010 stand. Mutants were caught at 100% (all) and 95% (control) in both releases,
and the survivor in both is the taken_phase mutant.

The mutant
----------

The mutant starts ``taken_phase`` at 1 in place of 0 after the flit reset.
``packer_valid`` is ``packer_phase ^ taken_phase``, so the packer register reads full
where it is empty, until ``link_clear`` reloads the packer phase from ``taken_phase``.
From then on both phases are inverted, and ``packer_valid`` is the RTL's again.

``make taken-phase-proof`` (scripts/taken_phase_proof.py, formal/taken_phase_miter.sv)
puts two copies of the transmit slice, the packer, the transmit arbiter and the link
controller, side by side: one from the RTL and one with the mutant. They are the only
readers of ``packer_valid`` and ``tx_clear_done``. They share the clock and reset unit,
every port, and what the other units drive into them, as free inputs. Yosys turns the
model into AIGER, and ABC's ``dprove`` decides each question on it.

How the proof came to its form
------------------------------

Bounded runs by hand (SymbiYosys with Yices, not committed) showed the differences one
at a time, and each shaped the model:

- With every register at zero and ``core_rst_n`` free, the copies parted before the
  first reset: the link controller left its zero state with the link up. The model now
  starts in the reset state and holds ``core_rst_n`` low for the first 16 cycles.
- ``flit_tx_data`` differed while ``flit_tx_valid`` was low: the mutant had loaded a
  beat that the RTL had not. Data is now compared only in the cycles in which its
  reader takes it.
- ``take_new`` differed at the start of a core reset. The replay buffer writes such a
  flit into an entry whose count restarts at zero in the same reset, so it is written
  again before a replay can read it. ``take_new`` and ``packer_flit`` are not compared
  while ``flit_reset`` or ``link_clear`` is high.
- ``flit_tx_valid`` differed in the first cycles of a core reset that started with the
  link up. This is the mutant's real effect, shown below. Outputs are compared only
  while ``core_rst_n`` is high.
- With the reset contract folded into the compared output, signal correspondence merged
  almost nothing, since a broken contract lets the copies part for good. A reset
  generator now keeps the contract by construction.

Results
-------

The questions, on release 1.0's RTL and on the patched RTL of 1.1, with one free bit of
the beat's header and data and of a replayed flit:

::

    reach   reachable in step 81 (core cycle 40)      a flit is sent after the second core reset
    late    unreachable                              flit_tx_valid is low from the fifth core_clk
                                                     edge that samples core_rst_n low
    anew    reachable in step 47 (core cycle 23)      the packer register's beat is taken for the
                                                     port after the reset passed the synchronizer
    window  reachable in step 49 (core cycle 24)      flit_tx_valid differs while core_rst_n is low
    proof   unreachable                              no slice output differs while core_rst_n is high
    taken-phase proof: PASS: no output of the slice differs while core_rst_n is high

Each release's run takes under a minute. ``make test-taken-phase-proof`` makes the
packer keep ``taken_phase`` instead, a fault that the bench catches, and the proof
finds the difference in step 49. Without yosys on the path, or with a mutation that does
not occur once in the packer, the script fails.

``make taken-phase-proof-full`` keeps every data bit free. Run by hand on commit
cc2c7ea with the ``--full-data`` option that commit 0795011 adds, and a limit of 3,000 s
a question, it proved the same on 1.0's RTL in 1,225 s of ``dprove`` and on 1.1's in
2,682 s; the other four questions gave the verdicts above. The target now allows
6,000 s.

What it means
-------------

The mutant is not equivalent, and the README and the integration notes no longer say
that no input makes an output differ. It changes ``flit_tx_valid`` only in the first
four core edges of a core reset, where no specified behaviour tells it from the RTL,
and the bench does not look there. The same search found a property of the RTL itself:
in those edges the block can take its packer register's beat for the port once more,
after its own reset synchronizer has passed the reset. The specification (Reset) and
the integration notes (Reset contract) now say so, and that ``flit_tx_valid`` is low
from the fifth edge.

What was not proved: the units outside the slice are covered by reasoning only (those
that read the slice are held in reset in the cycles in which it can differ, and the
replay entry argument above). The model starts from the reset state, not from any
power-up state.

Run 015
-------

Run 015 ran ``make signoff`` on a clean checkout of commit cc2c7ea, which adds the
proofs to the own checks of both releases, with an empty build folder, in 79 minutes.
It exits 2 on 1.1's verdict::

    PASS sign-off 1.0: SIGNOFF PASS viseu_ioa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS taken-phase-proof
    PASS test-taken-phase-proof
    FAIL sign-off 1.1: SIGNOFF OPEN viseu_ioa-eco1 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels (exit status 0)
    PASS eco1-taken-phase-proof

Every other own check passed on its layout, as in run 014, and equiv left the same 445
registers undecided. The DEFs, the sign-off figures and the mutant verdicts are those
of run 014. CI (``.ci/run`` in a fresh clone with an empty HOME) passed 11 of 11 steps
in 9 minutes on the same commit, the three proof steps among them, and again in 8
minutes on commit b10c1fc, which adds the full-data target and these records.

What stays open
---------------

Release 1.1 is not signed off: equiv stays on the pending list as a limit of the
sign-off command, with the project's two proofs in its place. The taken_phase mutant
still survives the bench, now with a proof of where it can differ and where it cannot.
