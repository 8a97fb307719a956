=================================================
signoff-6: release 1.0 at 6b4ba67
=================================================

Commit 9a5e8a1, which first named release 1.0, does not pass its own ``make
signoff``: the sign-off command fails ``record`` there, because the recorded
figures of signoff-5 were committed only afterwards, in 6b4ba67. That commit
differs from 9a5e8a1 in documents and run records alone (README, integration
notes, ``runs/``), so its build is the same. This run was to show that its own
sign-off passes.

``signoff run signoff/ame.toml -j 4`` ran at a checkout of 6b4ba67, with no
folder beside it, on the build of a clean ``make signoff`` of 9a5e8a1 (the
build of signoff-5). The own checks were not repeated; they had passed on that
build in signoff-5.

After 112 minutes the run was killed by the kernel for want of memory, while it
ran the DRC windows. A second whole run (eco-1, of the ECO layout) had been
started beside it, against the rule of one whole run at a time, and the two
needed more than the machine's 48 GB. By then 25 checks had passed and 3 were
not applicable (frozen, lock, antenna)::

   PASS  rebuilt, size, design, structure, placement, grid, crossings, coverage,
         equiv, lvs, electrical, parasitics, slack, corners, bench, macros, power,
         exceptions, constrained, clocks, sdc, gatesim, rtl, ir, routing

``drc``, ``mutants``, ``faults``, ``goals`` and ``record`` were not reached.

The same run was then made again alone, at eight threads, in 56 minutes::

   PASS  drc          3 of 3 items
   PASS  mutants      2 of 2 items
   PASS  goals        5 of 5 items
   PASS  faults       4 of 4 items
   PASS  record       21 of 21 items
   SIGNOFF PASS ame: 30 passed; not applicable: lock, frozen, antenna, levels

``record`` compared the 21 figures of signoff-5 that 6b4ba67 holds and passed,
where 9a5e8a1 fails it. Release 1.0 is therefore named at 6b4ba67. The own
checks were not repeated; they passed on this build in signoff-5.
