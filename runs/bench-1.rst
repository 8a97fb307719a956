=====================================================
bench-1: testbench checks on the new reset pulses
=====================================================

After signoff-3 the four surviving control mutants were studied one by one (test plan,
section Control survivors). The reset sequencer's mutant, in which a sequence no
longer runs on by itself once begun, was seen only with a reset pulse shorter than the
interface allows, which no run drove. ``core_reset`` now ends with pulses of one and
three cycles, and ``limits`` with a job at v0x = -2^17 that builds the one case in
which search lane 1's surviving mutant differs from the RTL.

``signoff run signoff/ame.toml -j 8 --only lock,design,bench,coverage,mutants,gatesim
--record`` at commit f0780e7, on that testbench and the frozen RTL, passed every check
it ran::

   PASS  bench        13 of 13 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  gatesim      18 of 18 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 772 s
   N/A   record       5 figures were written to runs/signoff.csv, not compared

=====================================  ==============  ==============
Figure                                 signoff-3       bench-1
=====================================  ==============  ==============
Mutants, all modules                   27 of 30        27 of 30
Mutants, control logic                 16 of 20        17 of 20
Coverage, lines and branches           100%, 100%      100%, 100%
``limits`` results, cycles             22, 13,880      23, 14,374
``core_reset`` results, cycles         26, 26,475      30, 32,205
Sustained rate, largest turnaround     88.0%, 19       88.0%, 19
=====================================  ==============  ==============

The workload's figures did not move, so ``runs/signoff.csv`` came out unchanged. The
other three control survivors stay: lane 2's slot head reset to 1 only swaps the
lane's two slots, lane 0 is never offered an idle descriptor, and search lane 1's
reloaded derivative differs only for a rejected candidate and for one cycle in which
no descriptor is formed. The test plan says where each of these rests on reasoning
rather than on a run.
