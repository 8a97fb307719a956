=================================================
signoff-6: release 1.0 at 6b4ba67, stopped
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

``drc``, ``mutants``, ``faults``, ``goals`` and ``record`` were not reached, and
``record`` is the check that 9a5e8a1 fails. So this run does not show that
6b4ba67 passes, and release 1.0 is not yet named at a commit whose own sign-off
has been seen to pass. The next step is this run again, alone.
