=====================================================================
turn-1: round turnaround of 21 cycles and the last footprint's wait
=====================================================================

A trace of the 1.2 RTL found a round turnaround of 21 cycles, over the bound
of 20, on legal input: one 32x32 six-parameter job of eight candidates at
``round_limit`` 1, with eight fill beats outside the rectangle, one in each
bank, offered from cycle 630 after the header. The fills only moved the
lanes' alignment. In cycles 661 to 663 lane 0 still needed one tile of
subblock 62 in bank 5, and lanes 1, 2 and 3 each asked bank 5 in one of those
cycles while first in the rotating order, so lane 0 was refused three times
running. Its second choices meanwhile read both tiles of subblock 63, a
two-tile footprint whose two-cycle wait had run out. The bank-5 tile came at
cycle 664 and was the phase's last read, so subblock 62's four compute cycles
fell inside the turnaround: subblock 63 started five cycles after the last
read instead of two, and round 1's first read came at 685 instead of 682.

The wait of a two-tile last footprint covered two refusals only, a forced
fill could add one more, and a four-tile last footprint had no wait at all.

Test
====

The bench's ``turnaround`` run gained a sweep of this case (test plan, Round
turnaround sweep): 160 runs, each after its own core reset, with the header on
edges 308 to 311 after the reset (all four allocator counts) and the fill
burst's first offer on each of the 40 cycles before the start phase's last
read. Each run checks its result and reads its capture's turnaround.

Fix
===

A candidate's last footprint now asks for no tile, as a first or a second
choice, while the footprint ahead of it in the lane still has a tile
outstanding (``ame_lane.v``, the ``last_waits`` and ``new_asks`` terms of each
grant outcome). The phase's last read is then always a tile of a last
footprint, and the specification (Round turnaround) derives a bound of 19
cycles from that and the existing two-cycle wait. The throughput model has the
same rule as rule 1.3.

Results
=======

The bench of ``signoff run signoff/ame.toml --only lock,design,bench`` on the
RTL before (9e42ca3 with the sweep) and after the fix (78ca6af with the sweep):

=====================================  ===================  ===================
Figure                                 1.2 RTL              with the fix
=====================================  ===================  ===================
Sweep runs over 20 cycles              24 of 160 (21)       0 of 160
Sweep turnarounds (cycles: runs)       17: 24, 18: 112,     17: 24, 18: 112,
                                       21: 24               19: 24
Sweep results equal to the model       160 of 160           160 of 160
Workload rate                          89.71%               89.71%
Workload conflict and fill stalls      596, 280             596, 280
Workload turnaround, next-job gap      19, 2                19, 2
=====================================  ===================  ===================

The runs with 21 on the 1.2 RTL had the fill burst's first offer 32 to 34 or
24 to 26 cycles before the start phase's last read, on every header edge, and
the same runs read 19 with the fix.

The workload never met the case, so its figures did not move, and neither did
the model's estimate (90.48%, next-job gap 2). The largest turnaround with
the fix, 19, is the derived bound: in those runs subblock 62 waited for its
own tiles, its last read came two cycles before subblock 63's, and subblock
63 started four cycles after the phase's last read (counted as in the
specification's table), as a trace of the run showed.
