018: Releases 1.0 and 1.1 rebuilt from their commits
===================================================

Release 2.0 replaces the ECO with a full netlist and layout, so the earlier releases are
now rebuilt from their own commits. ``make release-1.0`` and ``make release-1.1`` check
commit b7fb4f5 and commit f0c510f out into worktrees under build/releases, run each
commit's own ``make`` there, and compare the routed DEF with the recorded checksum.

The checksum of release 1.1 (runs/release-1.1.sha256) was taken from run 017's DEF,
which was still at hand in that run's build folder. Run 017's sign-off report lists the
same checksum among its inputs, so the file is the layout that release 1.1 signed off.
No rebuild of 1.1 was signed off again for the record.

Both targets ran once, side by side, on commit f9b6767:

::

    build/releases/1.0/build/flow/route.def: OK
    build/releases/1.0/build/flow/final/viseu_ioa.def: OK
    build/releases/1.1/build/eco1/eco.def: OK
    build/releases/1.1/build/eco1/final/viseu_ioa.def: OK

Release 1.0's ``make`` took 5 minutes, and release 1.1's, which builds 1.0 first and then
the ECO, 14 minutes. Both runs of 1.0's scan shift, clock tree and latency checks, which
each commit's ``make`` includes, passed with the same figures (skew 47.8 ps within
core_clk and 45.0 ps at crossings, insertion 332 ps for core_clk, at SS). Neither sign-off
configuration was run on the rebuilds, since their DEFs are the signed-off ones byte for
byte.
