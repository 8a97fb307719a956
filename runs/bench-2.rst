======================================
bench-2: reset cases at every port
======================================

The test plan now lists, for the core reset and the ring reset, a reset alone,
a reset in mid-traffic and an access in the first cycle after it, at every
port that each reset closes (test plan, section Reset cases). Reading the runs
against that list showed these gaps. No core reset fell with nothing in
flight, and none while a result waited at the result port. No ring reset cut a
shift, and the chain's configuration bits were never read back after a ring
reset. No update or capture came on the first edge after a ring reset, and no
update on the first edge after a core reset. The first-cycle accesses after core resets were only
reported, and no check looked at a ready to which no beat was offered.

``core_reset`` and ``ring`` gained directed cases for these, and the bench
gained four checks: the port levels during and after a core reset, the first
open edge, a check that each marked reset falls in the state that its case
needs, and a readback of the chain. The other seven runs are unchanged.

``signoff run signoff/ame.toml -j 4 --only lock,design,bench,coverage,mutants``
on the frozen RTL passed every check it ran (the lock check found no locked
files to compare in that checkout and was not applicable)::

   PASS  design       14 of 14 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  bench        13 of 13 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 1059 s

=====================================  ==============  ==============
Figure                                 bench-1         bench-2
=====================================  ==============  ==============
Mutants, all modules                   27 of 30        27 of 30
Mutants, control logic                 17 of 20        17 of 20
Coverage, lines and branches           100%, 100%      100%, 100%
``core_reset`` results, cycles         30, 32,205      35, 40,127
``ring`` results, cycles               8, 33,554       11, 46,059
Sustained rate, largest turnaround     88.0%, 19       88.0%, 19
=====================================  ==============  ==============

Round turnaround per run was 19 cycles in every run but ``turnaround`` (18),
as before. Every new case passed, so no miss is listed. Faults injected at the
ports in a scratch build, and case files changed on purpose, failed the new
checks (test plan, section Results). The nine runs also passed from all ones
and from three random starts, each with its own back-pressure seed. The gatesim check was not
run, so the netlists have not yet seen the new cases.
