==========================
Tenterden-AME verification
==========================

The engine is checked at its ports by one self-checking testbench,
``tb/ame_tb.sv`` (top ``ame_tb``, the design instantiated once as ``dut``). It
was written from the `specification <specification.rst>`_ and the
`interface specification <interface.rst>`_, not from the RTL, and it takes
every expected result from the Python reference model
(``model/ame_model.py``). The bench has nine runs, selected with
``+test=NAME``, and each run ends with the line ``BENCH PASS`` or
``BENCH FAIL``.

How a run works
===============

A generator, ``tests/gen_cases.py``, builds each run with the reference model
and writes its stimulus and its expected results into ``tests/cases/NAME/``.
The files are committed, and each begins with a comment naming the generator.
The bench reads them with ``$readmemh`` and needs nothing else, so a run is
the same under every simulator and on every netlist.

The bench keeps four independent senders and one checker. The job, original
and fill senders each walk their own list, and every entry may wait on a gate
before it is offered: a number of fill beats accepted, results received, job
beats taken, or marks set by the script, followed by a delay in cycles. The
generator uses these gates to keep the fill rule of the interface
specification (section Fill rule). For example, in the workload run the fill
stripe for job k+5 waits for the result of job k, and the header of job k+5
waits for that stripe. The generator also checks the rule itself and refuses
to write a run in which a fill could land in the rectangle of a job that may
still be running or stored, unless the fill is marked as one with two allowed
outcomes.

Senders hold a beat until it is taken and insert random gaps, and the checker
drives ``result_ready`` at random. Each result is compared with the next
expected one, all 160 bits. Where the specification leaves the outcome to
timing, the generator computes both allowed results with the model and the
bench accepts either. A script run by the bench orders the rest: resets, ring
operations, waits and the back-pressure settings.

The generator frames both streams exactly as the engine must (beats dropped
until a header or ``orig_first``, malformed jobs, units ended by the next
``orig_first``) and pairs jobs with units by the tag rule, then scores every
paired job with the model. The expected results of odd streams therefore come
from the same rules as the ordinary ones.

When the bench applies a core reset it waits until the ports have closed, then
finishes sending the job and the unit that the reset cut (the engine must drop
those beats) and resends every job whose result has not arrived, with its
unit. The fill list is not rewound, so every fill beat taken before the reset
has to be in the window when the resent and later jobs read it.

Files
-----

The first line after the comment of each file holds the number of entries.

===============  ===============  ==========================================================================
File             One line per     Fields
===============  ===============  ==========================================================================
``job.hex``      job beat         [127:0] beat, [128] ``job_last``, [129] first beat of a job that may be
                                  resent, [223:144] gate
``orig.hex``     original beat    [127:0] beat, [135:128] tag, [136] ``orig_first``, [137] ``orig_last``,
                                  [223:144] gate
``fill.hex``     fill entry       [255:0] tile or pattern, [264:256] address, [266:265] kind, [282:267]
                                  burst length, [291:283] address step, [375:296] gate
``result.hex``   result           [159:0] expected, [319:160] second allowed result, [320] second result
                                  present, [335:328] candidates, [343:336] subblocks per candidate,
                                  [359:344] first job beat, [375:360] first original beat
``script.hex``   script step      [7:0] operation, [23:8], [39:24] and [55:40] arguments, [195:64] chain
                                  value
===============  ===============  ==========================================================================

A gate holds, from bit 0, the fill beats accepted (16 bits), the results
received (16), the marks (8), the job beats taken (16) and the delay (16).
A fill entry is one explicit tile, a rectangle of tiles drawn from a pattern,
or a burst of tiles with hashed contents that steps through the addresses.
The pattern is two triangle waves over absolute picture coordinates with a
little hashed noise, and the bench and the generator compute it the same way,
which keeps the files small.

Checks
======

=============================  ===========================================================================
Check                          Rule
=============================  ===========================================================================
results                        every result equals the expected one, in order, and none is missing or
                               extra
result port                    once ``result_valid`` is high it stays high with ``result_data`` unchanged
                               until the transfer, except across a core reset
reset, closing                 no transfer on any port once ``rst_n`` has been low at five falling clock
                               edges, until it rises
reset, opening                 no transfer until ``rst_n`` has been high at four falling clock edges,
                               unless ``test_mode`` bypasses the synchronizer
reset, port levels             the readies and ``result_valid`` low once ``rst_n`` has been low at four
                               falling clock edges. After a reset of at least 8 cycles without
                               ``test_mode``, the readies low until ``rst_n`` has been high at four
                               falling edges and high at the fifth (or the sixth, for a release on a
                               clock edge), and ``result_valid`` low through the sixth
first open edge                after a reset marked for it, the job, original and fill ports each take
                               the beat offered during the reset on the first edge at which they are open
reset setting                  a reset marked quiet falls with no beat offered, no result waiting and
                               every job sent already answered, and no beat is offered until it rises. A
                               reset marked for a waiting result falls while ``result_valid`` is high
                               and ``result_ready`` low
chain readback                 the chain, rotated once, reads exactly the value the script gives
unknown values                 no X or Z on ``result_valid`` or the readies after the first reset, on
                               ``result_data`` with ``result_valid``, or on ``ring_out`` out of ring reset
ring status                    bits [7:4] read 0 after every capture
shift during a capture         when the host rotates the chain right after raising ``ring_capture``, every
                               bit but [7:4] comes out as the last readout left it, and the snapshot
                               loaded afterwards passes the checks below
applied configuration          ``round_limit`` in bits [10:8] of the snapshot is the one the script set
jobs done, fill beats          the snapshot lies between the bench's own counts since the last core reset,
                               taken before the capture and after it
candidates scored              equals the sum over results of candidates plus 8 per round run, when the
                               capture is taken with no job in flight
fill stall cycles              at most the fill beats accepted
round turnaround               at most 20 cycles in every capture, and not 0 once a round has run. The
                               captures of the turnaround sweep are judged together at its end
sustained rate                 at least 85% on the workload run
watchdog                       a run fails after a set number of cycles, or after 40,000 cycles without a
                               transfer or a ring step
=============================  ===========================================================================

The rate is measured at the ports as the specification defines it (section
Throughput). The work of a job is its subblocks per candidate times its scored
slots, which are 4 per start batch plus 8 per round run. It is summed over the
results and divided by the cycles from the first job beat accepted to the last
result transferred.

Every run ends with a ring capture and prints ``FIGURE round_turnaround_cycles``
(the largest value of all its captures), ``FIGURE conflict_stall_cycles``,
``FIGURE fill_stall_cycles`` and ``FIGURE cycles``. The workload run also
prints ``FIGURE sustained_rate_pct``.

Runs
====

Items R1 to R12 and S1 to S4 are those of the `design review
<design_review.rst>`_.

===============  ============================================================================  ============
Run              What it drives                                                                Items
===============  ============================================================================  ============
``workload``     24 jobs on 16x16 units along a row, eight unrelated start candidates each.    R1, R2
                 Half end after round 3 and half run four rounds, and a quarter of all jobs
                 are six-parameter. A 64-tile stripe is refilled for every job. No
                 back-pressure.
``sizes``        Both models at 16x16, 32x16, 16x32 and 32x32 with one candidate.              R10
                 Six-parameter start candidates a quarter sample off in v2x only and in v2y
                 only, which only round 2 can correct. Two jobs on a flat region where start
                 candidates and neighbours tie on cost.
``limits``       v0x at 2^17 - 1 with a rectangle past tile column 1023, v0y at -2^17 held in  none
                 range by the affine terms, neighbour steps leaving the 18-bit range,
                 subblock vectors clipped at both ends of the range, the bandwidth fallback
                 in both models, ten fallback jobs that lane 2 decides (see below), a
                 candidate exactly at each rectangle edge against one 1/16 sample past it, a
                 rectangle across the ring's wrap, a job whose candidates are all
                 rejected, and a job at v0x = -2^17 won by the neighbour that lane 1 scores
                 right after its own step of v0x left the range (see below).
``framing``      Beats before any header, a header inside a job, wrong beat types, early and   R6, S1
                 missing ``job_last``, ``job_last`` on a header, a job with no unit
                 (unpaired), units of 1, 15, 17, 65, 64 and 144 beats, a unit ended by the
                 next ``orig_first``, stray original beats, older units dropped at tag
                 distances 255 and 128, and a job older than the unit by 127, with tags
                 wrapping past 255.
``core_reset``   Two core resets in mid-traffic, one between clock edges and one on an edge,   R5, R6, R8,
                 each landing while the right half of the window is refilled, with one and     S1, S2
                 then two ring updates before them. The jobs after each reset read the tiles
                 filled around the reset edge. A third reset during a ring update, and a
                 fourth with ``test_mode`` at 1 in the middle of a job. Two resets while a
                 running job holds off a fill stream into one bank, pairing across a reset
                 in both directions (see below), and two pulses of one and three cycles,
                 shorter than the interface allows, each while one job runs and another
                 waits. Then a reset with nothing in flight, one during which a header, a
                 unit and a fill beat wait at the closed ports, one while a result waits at
                 the result port, and one followed by a ring update on the first
                 ``ring_clk`` edge after it.
``ring``         A 32x32 job during which two updates and a capture complete. A ring reset     R7, R8, R11,
                 alone, a shift on the first edge after a ring reset, an update raised with a  S3
                 capture, a ring reset two cycles after an update, one on the update's own
                 edge and one during a capture, and both resets together. Two captures that
                 complete while the host shifts, one mid-job during a full rotation of the
                 chain and one with ones shifted into the snapshot's bits. A ring reset while
                 the host shifts and a job runs, and an update and a capture on the first
                 edge after a ring reset. The chain is read back after two of the resets.
                 Each applied limit is read back and used by the next job.
``fills``        A fill into the running job's rectangle, three times with different delays,   S4
                 and fills outside the running job's rectangle that later jobs read, one tile
                 written twice.
``turnaround``   Four six-parameter jobs whose start candidates include four translations      R2, R3
                 each (-16, +4) samples from the last. Bursts of eight fills to one bank,
                 outside the rectangle, run through each job in the order of the banks that
                 every phase reads first. Then six 32x32 jobs, each started on an idle
                 engine, whose four start lanes hold translations 16 rows apart, so all four
                 want the same banks at different words for the whole start phase. Then the
                 round turnaround sweep: one job after each of 160 core resets, with fills
                 into all eight banks at the end of its start phase (see below).
``random``       18 jobs of random size, model, count and lambda with some rejected            none
                 candidates, malformed and unpaired jobs, and refills between them. In 12 of
                 the 14 scored jobs lambda is chosen so that its lowest bit changes the
                 result. Random back-pressure on every port.
===============  ============================================================================  ============

R4 and R12 are layout and timing items and are covered by the flow's reports
and sign-off. R9 is covered by running all nine runs from random register
contents, which the sign-off command does on the netlists, and by the
four-state simulation after reset. The bench judges no output before its first
reset has been held for 16 cycles.

Fill into a running job
-----------------------

The interface specification (section Requests that meet) leaves the result
unspecified when a fill lands in a running job's rectangle, because each read
may see the old or the new tile. We build the one case where only two results
are possible. The tile is read by a single subblock of candidate 0, once, at
its last footprint sample, with nonzero fractions. On a flat region candidate
0 wins with the new tile and candidate 1 wins with the old one, and no other
candidate or neighbour of candidate 1 reads that tile. In the last run of the
bench two of the three jobs took the new tile and one the old.

Fills at the reset edge
-----------------------

Two of the core resets fall while a job runs on the left half of the window
and the fill port streams tiles into one bank of the right half, a beat every
cycle. The job's reads on that bank hold off the head of the fill buffer, and
the next beat waits behind it. Nine beats in the middle of the stream write
tiles of that bank that two later 32x32 jobs read, and the reset falls at the
fifth of them. The generator checks that putting back the old contents of any
one of the nine tiles changes a later result, so every beat taken on the last
open edges, and every beat still in the buffer, must reach the window.

The ports show that the buffer was full when the reset came. In both resets the
fill port was held off in 4 of the 8 cycles before ``rst_n`` fell, and 2 and 1
beats were then taken before the ports closed, against 3 in each of the two
earlier resets in mid-fill. Whether a lane read that bank in the very cycle of the last
transfer cannot be seen at the ports.

Pairing across a core reset
---------------------------

The last two resets of ``core_reset`` cut the job and unit streams at
different points. The tags follow the pairing rule of the interface
specification (section Pairing).

=================================  ===============================  ==============================================
Stored when the reset falls        Sent after the reset             Expected
=================================  ===============================  ==============================================
job 255, none of its unit          unit 255, then job 0 and unit 0  No result for job 255. Unit 255 is older than
                                                                    job 0 (d = 255) and is dropped, and job 0 is
                                                                    scored against unit 0.
unit 77, job 77 not yet sent       job 77, then unit 78 and job 78  Job 77 returns unpaired when unit 78 reaches
                                                                    the head (d = 1), and job 78 is scored against
                                                                    unit 78.
=================================  ===============================  ==============================================

The two units of each case hold different samples, and the generator checks
that scoring the later job against the other unit would change its result.
The generator marks job 255 and unit 77 as lost and leaves them out when it
pairs the streams. Neither has an expected result, so the bench does not
resend them after the reset.

Fallback decided by one lane
----------------------------

With the bandwidth fallback every subblock of a candidate takes the one
vector at the unit centre, and each lane works out that vector for the
candidates it scores. A fault in one lane's centre vector therefore shows only
in a job where a fallback candidate scored by that lane decides the result.
The first fallback jobs of ``limits`` are won in lane 0, so ten more jobs are
decided in lane 2. In each of them the original is the exact prediction of the
intended winner and the predictor equals it, so the winner pays only its rate
and nothing else comes close.

Two jobs are won by a start candidate in lane 2. In the other eight the start
candidate is one step from the winner, which is neighbour 2 or 6 of round 1 or
round 3, the two neighbours that lane 2 scores. Such a neighbour adds the step
to v0y or v1y and moves the unit-centre y sum (``my`` before rounding, in
units of 1/2048 sample) by 256 in round 1 and by 64 in round 3. The start
points are placed so that this addition carries across zero or a power of
two.

===  =====  ======================  ========  ===============================
Tag  Model  Winner                  x vector  Centre y sum, start to winner
===  =====  ======================  ========  ===============================
6    four   start candidate 2 of 8  20
7    six    start candidate 6 of 8  150
8    four   round 1, neighbour 2    32        -128 to 128
9    four   round 1, neighbour 6    -47       16,128 to 16,384
10   four   round 3, neighbour 2    61        -64 to 0
11   four   round 3, neighbour 6    -11       32,704 to 32,768
12   six    round 1, neighbour 6    75        -16,448 to -16,192
13   six    round 3, neighbour 6    -75       -64 to 0
14   six    round 1, neighbour 6    35        65,408 to 65,664
15   four   round 1, neighbour 2    107       -32,896 to -32,640
===  =====  ======================  ========  ===============================

The x vector is in 1/16 sample. The jobs have three to eight start
candidates, all of them fallback candidates with centre vectors of both signs,
so every lane scores some. A step of one moves the vector by half a sixteenth
at most, so the round-3 jobs use lambda 32, and the rate then keeps rounds 1
and 2 from moving off the start candidate.

The generator checks each job with the model, with lane 2's centre vector
bent on purpose. Each bit from 8 to 16 of the rounded x vector that is 0 is
forced to 1, and in the neighbour jobs each bit from 10 to 26 of the y sum is
inverted. Every one of these faults must change the result, or the generator
stops. Smaller changes can leave a start candidate ahead of the others, so
they are not required.

Lanes on one bank
-----------------

The last six jobs of ``turnaround`` are 32x32 units whose four start lanes
hold translations 16 rows apart. That moves each tile by four tile rows, so
the bank stays and the word changes, and all four lanes want the same banks at
different words through the whole start phase. Each job starts on an idle
engine, with bursts of fills outside the rectangle. The results must not
depend on the order of reads, and the bench checks them as usual.

Round turnaround sweep
----------------------

The specification bounds the round turnaround at 20 cycles, and derives 19
from the lanes' order whatever the allocator and the fills refuse (section
Round turnaround). The
last part of ``turnaround`` holds that bound against fills timed at the end of
a start phase. One job runs 160 times, each time after its own core reset: a
32x32 six-parameter unit at (496, 108), lambda 18/256, a rectangle of 7 tile
columns from column 61 and 32 rows from row 25, and eight start candidates with
the predictor equal to the first. ``round_limit`` 1 is shifted in and updated
once before the first reset, so each reset's reload brings it back and the
job's only turnaround is the one from its start phase to round 1. The job's
beats follow back to back, and its unit's 64 beats come one every other cycle.

Edges count from the core reset, edge 1 being the first that samples ``rst_n``
high. The header and the unit's first beat come on edge 308, 309, 310 or 311,
so the job starts on each value of the allocator's rotating priority count.
Eight fill beats outside the rectangle, one into each bank (``fill_addr`` 8,
23, 38, 53, 68, 91, 106 and 121), are offered back to back from one of edges
932 to 971. Without fills, the start phase's last tile read came on edge 972
on the release 1.2 RTL whichever edge the header took, so the fills start in
each of the 40 cycles before it. Every pair of header edge and fill start runs once.

A script step waits for the edge before the header's, and the bench checks
that the header, the unit's first beat and the first fill beat came on the
edges that the script gives, so the sweep cannot drift. After each result a
capture takes the ring's snapshot. The capture completes before the next core
reset, and the chain is shifted out while that reset and the next job go on,
which the interface allows (a core reset leaves the ring alone) and which
nearly halves the sweep's length. Each run's turnaround is printed with its edges. At
the end the sweep prints its largest turnaround, and it fails the run through
the bench's usual error if any run read more than 20 cycles or if fewer than
160 captures were read. The run's ``FIGURE round_turnaround_cycles`` includes
the sweep's captures.

The sweep is part of ``turnaround`` rather than a run of its own because the
sign-off command's design check allows the bench twelve runs, and all twelve
are taken.

On the release 1.2 RTL the sweep failed. 24 of its 160 runs read 21 cycles:
those whose fills start on edges 938 to 940 and 946 to 948 (cycles 630 to 632
and 638 to 640 after edge 308), with the header on each of the four edges
(design review, E12). With the header on edge 308 and no fills, the first tile
read comes 131 cycles after the header, the start phase's last at 664 and
round 1's first at 682. On the release 1.3 RTL every run passes: 24 runs read
17 cycles, 112 read 18 and 24 read 19, the bound that the specification
derives, and all 160 results are correct (run turn-1). The run takes 3.3 s of
CPU in the sign-off command's simulator, against 0.22 s without the sweep.

Reset cases
===========

The core reset closes the job, original, fill and result ports. It also holds
off the ring's update, because the reload that follows it keeps
``update_busy`` set and a ``ring_update`` sampled then is ignored (interface
specification, section Update and capture). The ring reset closes the ring's
shift, update and capture. At every port that it closes, each reset is driven
alone with nothing in flight (a), in mid-traffic (b), and with an access in
the first cycle after it ends (c). Besides these, both resets act together at
the start of every run and once more near the end of ``ring``.

In the tables a case is named by its function or script flag in
``tests/gen_cases.py``, and the last column gives the bench check (section
Checks) or the expected result that it must meet. Every row was read back in
the generated case files and in the bench log of the last run, from its core
reset reports and its capture lines. A scratch build with a monitor on the
ports confirmed the timing of the new ring cases. The ring reset during a
shift fell 78 cycles after the header of job 8 and 374 cycles before its
result, and the update and the capture after a ring reset were each sampled at
the first ``ring_clk`` edge with ``ring_rst_n`` high.

Core reset, all in ``core_reset``:

.. list-table::
   :header-rows: 1
   :widths: 12 6 40 42

   * - Port
     - Case
     - Covered by
     - Checked by
   * - job
     - (a)
     - ``RESET_QUIET``, the reset after the short pulses
     - port levels (``job_ready`` low in reset, high at edge 5), the capture
       after it (jobs done, candidates scored and fill beats 0) and the next
       job's result
   * -
     - (b)
     - ``mid_traffic``, whose two resets each cut a job after its header, and
       the reset with job 255 stored
     - closing and port levels, the resent jobs' results, no result for job 255
   * -
     - (c)
     - ``RESET_FIRST_ACCESS``, a header offered while the port is closed
     - first open edge (taken at edge 6), port levels, that job's result
   * - original
     - (a)
     - ``RESET_QUIET``
     - port levels and the next job's result
   * -
     - (b)
     - ``mid_traffic``, whose resets each cut a unit, and the reset with unit
       77 stored
     - closing and port levels, the resent jobs' results, job 77 unpaired
   * -
     - (c)
     - ``RESET_FIRST_ACCESS``, the unit's first beat offered while the port is
       closed
     - first open edge, and the result of the job paired with that unit
   * - fill
     - (a)
     - ``RESET_QUIET``
     - port levels, and the capture's fill beats at 0
   * -
     - (b)
     - ``mid_traffic`` and ``fills_at_close``, beats taken on the last open
       edges and beats still in the fill buffer
     - closing and port levels, and the results of the later jobs that read
       those tiles (the generator checks that losing any of them changes a
       result)
   * -
     - (c)
     - ``RESET_FIRST_ACCESS``, one tile offered while the port is closed
     - first open edge, and the result of the next job but one, which reads
       that tile (checked by the generator in the same way)
   * - result
     - (a)
     - ``RESET_QUIET``
     - port levels (``result_valid`` low in reset and until edge 6)
   * -
     - (b)
     - ``RESET_RESULT_WAITING``, a result held at the port with
       ``result_ready`` low when the reset falls
     - reset setting, port levels, and the results, in which the withdrawn
       result must come once, from the resent job
   * -
     - (c)
     - ``RESET_FIRST_ACCESS`` with ``result_ready`` high from the first cycle
     - port levels, since no result can be owed before a job has been taken
   * - ring update
     - (a)
     - ``RESET_QUIET``
     - the capture after it, in which the reload has brought back limit 2
   * -
     - (b)
     - the reset that falls right after ``OP_RING_UPDATE`` (the third reset)
     - the next two jobs, scored with the new limit 2, and the captures after
       them
   * -
     - (c)
     - ``RESET_RING_UPDATE``, an update with limit 1 sampled at the first
       ``ring_clk`` edge after ``rst_n`` rises
     - the capture and the next job, with limit 2 or 1 and never the default
       (the design took 1)

Ring reset, all in ``ring``:

.. list-table::
   :header-rows: 1
   :widths: 12 6 40 42

   * - Port
     - Case
     - Covered by
     - Checked by
   * - shift
     - (a)
     - ``OP_RING_RESET`` alone, followed by ``OP_RING_CHECK``
     - chain readback (limit 4 and every other bit 0)
   * -
     - (b)
     - ``RING_RESET_SHIFT``, the reset after four shifts of ones, with the
       host shifting on through it while job 8 runs
     - chain readback, the capture after it (limit 2) and the results of job 8
       and the next job
   * -
     - (c)
     - ``OP_RING_LOAD`` on the first edge after ``OP_RING_RESET``
     - the captures that follow (limit 3 once the update is through) and the
       next job's result
   * - update
     - (a)
     - ``OP_RING_RESET`` alone
     - chain readback (``update_busy`` 0), and limit 1 kept in the next
       capture and the next job
   * -
     - (b)
     - ``OP_RING_RESET`` two cycles after an update, and on the update's own
       edge
     - the captures and jobs after each (the new limit, then either limit, and
       never the default)
   * -
     - (c)
     - ``OP_RING_UPDATE`` on the first edge after ``OP_RING_RESET``, with 1
       shifted in before the reset
     - the capture and the next job, both with the default limit 4 that the
       reset left in the chain
   * - capture
     - (a)
     - ``OP_RING_RESET`` alone
     - chain readback (``capture_busy`` 0) and the next capture's checks
   * -
     - (b)
     - ``OP_RING_RESET`` two cycles after ``ring_capture``
     - the capture that follows it, which must pass as usual
   * -
     - (c)
     - a capture on the first edge after ``OP_RING_RESET``
     - that capture's checks (limit 4, jobs done, candidates scored, fill
       beats)

Every case passed on the RTL, so there is no miss to list. Two of the rows are
weaker than the others. The update at the first ``ring_clk`` edge after a core
reset may meet the reload, so the bench accepts either limit there. The first
open edge after a core reset released exactly on a clock edge is allowed one
edge more, as the interface specification says, and only the second resets of
``mid_traffic`` and ``fills_at_close`` are released that way.

Running
=======

``python3 tests/gen_cases.py`` writes all nine runs, and ``python3
tests/gen_cases.py NAME`` writes one. It takes about 15 seconds and prints a
summary of each run. The sign-off command builds the bench with Verilator
(``--binary --timing``) and runs it from the repository root, once for each
plusargs entry in ``design.json``. By hand, for example::

   verilator --binary --timing --timescale 1ns/1ps --top-module ame_tb -Mdir build/bench \
      -Wno-fatal -Wno-lint -Wno-style tb/ame_tb.sv rtl/*.v sim/fakeram7_64x256.v \
      sim/fakeram7_128x64.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/bench/Vame_tb +test=workload +period_ns=0.889

``+period_ns`` sets the core clock (the default is 0.889), ``ring_clk`` runs at
10 ns, and ``+seed=N`` changes the back-pressure.

Results
=======

The last run of all nine on the RTL, built as the sign-off command builds
it, gave the figures below. Together the runs took 5.3 s of simulator time.

==============  ======  =======  =======  ==========  =========  ========  ===========
Run             Result  Results  Cycles   Turnaround  Conflict   Fill      Rate
                                                      stalls     stalls
==============  ======  =======  =======  ==========  =========  ========  ===========
``workload``    pass    24       16,239   19          778        254       88.00%
``sizes``       pass    12       16,048   19          0          0
``limits``      pass    23       14,374   19          93         0
``framing``     pass    23       7,992    19          2          0
``core_reset``  pass    35       40,127   19          33         0
``ring``        pass    11       46,059   19          34         0
``fills``       pass    6        5,520    19          70         12
``turnaround``  pass    10       19,509   18          3,119      652
``random``      pass    18       17,936   19          161        0
==============  ======  =======  =======  ==========  =========  ========  ===========

Stall counts are those of the final capture, so in ``core_reset`` and
``ring`` they cover only the time since the last core reset. All nine also
passed with every register and memory starting from ones, and from three
random states, each with its own back-pressure seed.

On the runs as they stand here, with the reset cases, the sign-off command's
design, bench, coverage and mutant checks passed. Coverage reached all 1,337
lines and 586 branches, and the mutant check caught 27 of 30 mutants drawn
over all modules (90%) and 17 of 20 in control logic (85%), with the same six
survivors as in bench-1. Its gatesim check has not been run on these runs. In
bench-1, before the reset cases, the same checks and gatesim passed with the
same figures. In signoff-3, before the short reset pulses and the last
``limits`` job were added, the same draw gave 27 of 30 and 16 of 20, and
before the lane-2 fallback jobs and the 32x32 jobs it gave 24 of 30 and 16 of
20.

=====================================================================  ==============
Mutant caught by the new jobs                                          Run
=====================================================================  ==============
bit 13 of lane 2's centre x vector stuck at 1                          ``limits``
carry out of bits 7 to 13 inverted in lane 2's stepped centre y sum    ``limits``
a second-choice bank grant forced in the allocator                     ``turnaround``
=====================================================================  ==============

The forced grant gave wrong results, not only different timing. The three
survivors over all modules are unit buffer 0's enable held high, one bit of
lane 2's second-choice tile mask, and lane 1's flag that another lane wants
its bank. The four control survivors of signoff-3 are discussed under
Control survivors below. One of them now fails ``core_reset``, and bench-1
caught it.

To show that the checks can fail, the design was wrapped in a scratch build by
a module that injects one fault at the ports. Each fault failed the runs
below and passed the others, on the bench as it stood before the reset cases.

=====================================================================  =====================================
Fault                                                                  Runs that failed
=====================================================================  =====================================
cost bit 0 flipped in the third result                                 all nine
tag bit 0 flipped in the fifth result                                  all nine
``result_valid`` withdrawn for one cycle while a result waits          ``random``
fill beats taken but dropped in the first three cycles of a reset      ``core_reset``
``job_ready`` shown high during a core reset                           ``core_reset``
job port throttled to one beat in 80 cycles                            ``workload`` (61.9%)
``round_limit`` bit 0 inverted as it is shifted in                     ``core_reset``, ``ring``
core reset ignored                                                     all nine
fill beat dropped on the last open edge of the fifth and later resets  ``core_reset`` (result 18)
fill beats dropped on the last two open edges of the same resets       ``core_reset`` (results 18 and 21)
``ring_capture`` one ``ring_clk`` cycle late, lost if the host shifts  ``ring``
the eighth shift after a capture missed, as if the snapshot cut in     ``ring``
=====================================================================  =====================================

The last two faults passed the ``ring`` run as it stood before the captures
during a shift were added. Case files with wrong expectations fail in the same
way. With job 255 scored after the reset, job 77 scored against the unit stored
before the reset, or the two R10 jobs keeping the start candidate's v2, the
bench reports the first result that differs.

The reset cases were checked in the same way, with a new wrapper, on the bench
as it stands here. Each fault below failed the runs named and passed the
others.

=====================================================================  =====================================
Fault                                                                  Runs that failed
=====================================================================  =====================================
``fill_ready`` high in a core reset while no fill beat waits           ``core_reset``, ``ring`` (port levels)
``job_ready`` and the beat held back at the first open edge            all nine (port levels)
a result waiting at a core reset kept on the port until taken          ``core_reset`` (port levels)
the ring reset withheld while ``ring_shift`` is high                   ``ring`` (chain readback)
``ring_update`` ignored on the first edge after a ring reset           ``ring`` (limit 2 read, 4 expected)
``ring_capture`` ignored on the first edge after a ring reset          ``ring`` (limit 0 and no counts read)
the ring reset withheld while shift, update and capture are low        ``ring`` (chain readback)
=====================================================================  =====================================

The first fault acts only after power-on, and the second after every core
reset, power-on included. On the bench and runs as they stood before, the
first six of these passed ``core_reset`` and ``ring``, and the second passed
``workload`` too. The last failed ``ring`` there only at the reset of both
domains near its end. Changed case files fail too. With the quiet flag moved to the reset that has a
result waiting, the bench reports traffic in flight. With the waiting-result
flag moved to the quiet reset, it reports that no result waits. With the
header of the first-access case delayed by 40 cycles, so that it arrives after
the reset, it reports that the job port took no beat at the first open edge.

A copy of the bench with the turnaround limit lowered below the measured value
failed ``turnaround`` in the same way.

Control survivors
-----------------

Each of the four control survivors of signoff-3 was applied by hand to a
scratch copy of the RTL and run through all nine runs. The sign-off command's
mutant check, repeated in bench-1 on the changed runs, caught the first and
left the other three.

===================================================================  =========================================
Mutant                                                               Outcome
===================================================================  =========================================
reset sequencer, ``armed & !core_rst`` stuck at 0 in ``running``     fails ``core_reset`` (short pulses)
lane 2, ``head`` reset to 1 instead of 0                             survives, outputs equal in lockstep
lane 0, ``hold_idle`` loaded under the inverted condition            survives, outputs equal in lockstep
search lane 1, ``gen_d_ver_y`` loaded in every cycle                 survives, outputs equal in lockstep
===================================================================  =========================================

With ``running`` reduced to ``rst_sync``, a reset pulse that leaves the
synchronizer after fewer than four cycles closes the ports and opens them again
without ever asserting ``core_rst``. The specification (section Core reset)
says that such a pulse still resets the core, so ``core_reset`` now ends with
pulses of one and three cycles. On the RTL the first transfers after them came
9 and 7 cycles after ``rst_n`` rose. On the mutant the one-cycle pulse alone
fails the run. The running and the waiting job both return their results from
before the pulse and again after the resend (results 28 and 29 differ), and the
next capture reads 6 jobs done where 4 are expected. The mutant passed all nine
runs before the pulses were added.

The other three change registers whose effect the specification does not
expose at the ports, so no test there can kill them, and we keep evidence
instead. ``make lockstep`` (outside CI) runs each of them beside the frozen
RTL. It copies the RTL named in ``design.json`` twice, applies the mutant's
patch from ``tests/mutants`` to the second copy and renames the modules of both
copies apart. A generated wrapper named ``ame`` holds the two copies, drives
both from the testbench's inputs and hands the first copy's outputs to the
testbench, which runs unchanged. One picosecond after every edge of ``clk`` and
``ring_clk`` the wrapper compares all seven outputs of the two copies in the
four-state simulator, so an unknown also counts as a difference, and the run
stops at the first edge where any of them differ. All nine runs are repeated
with their own plusargs and the ``clk`` period, and a run passes only if the
testbench passes and the outputs stayed equal. Each patch also names probes,
signals inside the mutated instance whose copies are counted wherever they hold
two different known values, to show that the run reaches the mutant.

==========================================  ================  =================================================
Mutant                                      Probe             Edges at which the probe differs
==========================================  ================  =================================================
lane 2, ``head`` reset to 1                 ``head``          12,010 to 100,280 in every run
lane 0, ``hold_idle`` inverted load         ``hold_idle``     8,933 (``core_reset``), 3,957 (``ring``), none
                                                              in the other seven
lane 0, same mutant                         ``source_idle``   none in any run
search lane 1, ``gen_d_ver_y`` every cycle  ``gen_d_ver_y``   8,595 (``core_reset``), 3,951 (``ring``),
                                                              340 (``limits``), none in the other six
==========================================  ================  =================================================

For each mutant the outputs were equal at all 367,478 ``clk`` edges and 32,691
``ring_clk`` edges of the nine runs. The three mutants take about 70 seconds
together. To show that the comparison can fail, the same target runs the caught
reset-sequencer mutant (``make lockstep LOCKSTEP_MUTANTS=reset_running``). It
fails ``core_reset`` at the first one-cycle reset pulse, where ``job_ready`` and
``fill_ready`` stay high in the mutant, and passes the other eight runs. The
target takes the design description (``LOCKSTEP_DESIGN``), the folder the
testbench runs from (``LOCKSTEP_ROOT``) and the SRAM models
(``LOCKSTEP_MODELS``), so that the same check runs on the patched copy of
release 1.1 (``make lockstep-eco``, section Release 1.1). The mutant copy runs
on its own copies of the SRAM models, with their modules and packages renamed,
so that the bench of 1.1, which counts the reads of the unit buffers it finds,
sees only the two of the unmutated copy.

Lane 2's ``head`` points at the older of the lane's two fetch slots. The lane
treats the two slots alike in every expression, and the other slot registers
are either reset with ``head`` or written before they are read. Starting with
``head`` at 1 therefore swaps the roles of the slots until the next reset,
which the probe shows for most of every run.

Lane 0's ``hold_idle`` is read only through ``source_idle``, while the skid
register holds a descriptor. The mutant loads it in every cycle in which the
RTL does not, so the copies hold different known values only after a core
reset, while the offered ``fp_idle`` is still 1. Lane 0 is never offered an
idle descriptor. A start batch always has a candidate in lane 0, a second start
batch exists only for five or more candidates, and every round fills all four
lanes. The skid register also cannot fill before two descriptors have been
taken. ``source_idle`` never differed.

In search lane 1, ``gen_d_ver_y`` already equals the map of the slot's control
points between loads, because the affine map is exact and linear. Reloading it
in every cycle changes it only in two cases: where the RTL carries a stale
value across a reset (``core_reset`` and ``ring``), and where lane 1's step of
v0x leaves the 18-bit range, which the last job of ``limits`` builds (340
edges). That candidate is rejected, and the specification does not fix the
order of tile reads. At the swap to batch 1 the mutant's derivative is wrong
for one cycle, and the first descriptor of a batch comes three cycles after the
swap, so it is never used.

These runs show only that, for these nine stimuli, every output of each mutant
equalled the RTL's at every clock edge, and that each mutant was reached in the
runs named above. They are not a proof for every stimulus. That no input makes
the outputs differ still rests on three arguments: the symmetry of the two
slots for lane 2, that lane 0 is never offered an idle descriptor, and that no
stimulus brings the first descriptor of a batch within two cycles of a swap in
lane 1. For lane 0 and search lane 1, only the runs with core resets, and
``limits``, reach the difference at all.

Own checks on the layout
========================

Besides the sign-off command, a few own scripts check the layout. CI runs the
first five on the placed design, and ``make signoff`` runs them again on the
final layout with the clock report. The top check (``make top-check``) reads
the hand-off views. Each has been seen to fail on the input in the last
column. The first, second, fourth and fifth were broken on purpose in a scratch
folder, the top check's input is written by ``scripts/bad_views.py``, and the
other two were real runs.

==================  ========================================  ================================================
Check               What it requires                          Bad input it was seen to fail on
==================  ========================================  ================================================
Chain trace         every scan flop on one chain, one clock   routed netlist with one SI pin moved onto
                    a chain, each chain from its ``scan_in``  another chain's net (a fork, a cut chain, 1,906
                    to its own ``scan_out``                   flops on no chain)
Chain flush         a pattern shifted through every chain     routed netlist with one flop's SE tied low
                    comes out whole                           (chain 6, 2,609 of 2,609 bits wrong)
Four-state check    no control output unknown after both      routed netlist with ``scan_out`` counted as a
                    resets                                    control output (unknown in 3,284 of 3,284
                                                              samples)
Vt mix              SLVT at most 28% of cells                 routed DEF with every LVT cell renamed to its
                                                              SLVT twin (99.97%)
Floorplan check     utilization, outline, banks, pin sides,   a copy with M5 as the top signal layer (8,952
                    chains, routing and supply layers         nets above it)
Clock report        skew at most 30 ps over every register,   the routed database of signoff-3 (31.6 ps at SS)
                    SRAM advance 40 to 80 ps at SS
Top check           every signal pin on its edge and layer,   views of signoff-4 with ``fill_valid`` moved to
                    supply straps on M7, the same pins in     the east edge and ``job_valid``'s setup 500 ps
                    the abstract and the Liberty, every port  longer at slow ("fill_valid on east M5, not
                    within its budget (setup at slow, hold    north M5", "job_valid setup slack -267.5 ps",
                    at fast)                                  TOP CHECK FAIL at both corners)
==================  ========================================  ================================================

The floorplan check also failed once on a real fault of its own. On the first
routed DEF it followed the chains through buffers only, stopped at the
inverters that repair puts on some shift paths, and reported four chains cut;
it now follows inverters too.

Faults repeated in sign-off
---------------------------

Four of these bad inputs are planted again in every whole sign-off run, as
faults of the sign-off configuration (``signoff/ame.toml``). The sign-off
command copies the project and its build, damages one routed file with
``tests/faults/plant.py``, and runs the own check on the copy. The check must
fail and print the words in the last column, and the same command must pass on
an undamaged copy.

==================  ===================================================  ========================
Check               Planted in the routed layout                         Words
==================  ===================================================  ========================
Chain trace         the first SI pin of the netlist tied low             ``SCAN CHAINS FAIL``
Chain flush         the SE pin of the first scan flop tied low           ``SCAN FLUSH FAIL``
Vt mix              every LVT cell of the DEF renamed to its SLVT twin   ``VT MIX FAIL``
Floorplan check     the first M7 segment of a signal net moved to M8     ``FAIL  routing_layers``
==================  ===================================================  ========================

Each check is given the damaged file through its make variable
(``SCAN_NETLIST``, ``VT_DEF`` or ``FLOORPLAN_CHECK_DEF``). A check that is
given any file other than the placed default takes it, and the floorplan DEF,
as they stand, so no part of the flow runs in the copy. On the layout of
signoff-3 the cut left chain 4 ending at the tied net with 2,084 of 16,899
scan flops on no chain, the tied SE pin made all 2,609 bits of chain 4 wrong,
the renamed cells came to 99.97% SLVT, and the moved segment put one net
above M7. Together the four take about a minute and a half.

The other two checks are not planted. The four-state check was shown to fail
through a change to its own testbench, not to the design. The clock report
reads the router's database, which the planting script does not edit; it was
seen to fail on a real miss, the routed layout of signoff-3 (31.6 ps at SS),
and it passes on the layout of signoff-5 (22.0 ps).

Not covered
===========

* Verilator has two states, so the checks for unknown values act only in a
  four-state simulator. The four-state run after reset is a separate script.
* The job-to-job gap of R1 is checked only through the workload's rate, not
  job by job.
* The candidates-scored counter is checked exactly only in captures with no
  job in flight. In mid-job captures it is only checked not to fall behind the
  results already received.
* A ring reset on the same edge as its update accepts the old or the new limit,
  as the interface specification allows, so that case only shows that the core
  never takes the default or a mix. The same holds for the snapshot of a
  capture raised together with an update, and for an update sampled at the
  first ``ring_clk`` edge after a core reset, which may meet the reload.
* The port levels after a core reset are judged only for resets of at least
  8 cycles without ``test_mode``. No case makes a result transfer on the last
  open edge of a core reset.
* Core reset pulses shorter than the 8 cycles that the interface requires are
  driven only twice, for one and three cycles, between clock edges and without
  a ring reset or ``test_mode``.
* Scan shift and the clock gates' test enable are held at 0 and are not
  exercised here. ``test_mode`` is raised only around one core reset.
* On the synthesized and the routed netlist the nine runs are made only by the
  sign-off command's gatesim check (from three random starts and from all ones),
  which passed in signoff-1 and signoff-2 and has not yet been run with the
  reset cases; CI makes them on the RTL alone, with coverage and the mutants.
* The specification fixes neither the order of tile reads nor the exact
  conflict and fill stall counts, so the bench checks only their bounds. Lane
  1's flag that another lane wants its bank changes only how refused cycles
  are split between the two counters, and one bit of lane 2's second-choice
  tile mask changed neither the results nor the cycle counts of any run we
  tried. Both mutants survive.
* Unit buffer 0's enable held high only adds reads in cycles where the buffer
  is not read. The specification does not say that a unit buffer holds its
  read data between reads, and no result changed, so that mutant survives as
  well.

Release 1.1
===========

Release 1.1 lets the next job pair during a job's last phase (specification,
Job to job). The frozen bench, cases and model stay as they are, and the bench
of 1.1 is a patch in ``eco/`` that ``make eco-src`` applies to a copy of the
sources under ``build/eco1/src``, together with the patched RTL and model. The
copy's generator writes the copy's cases, and each run reads them through
``+cases=``.

What changes in the bench
-------------------------

* The reference model and its throughput estimate take the last-phase rule and
  the early pairing (both result slots empty, the limit taken at the pairing).
  Each expected result also says whether it ended in a last phase and whether
  the next job could pair early.
* The unit buffers' model of 1.1 (``sim/fakeram7_128x64.v`` in the copy)
  publishes each instance's read count in a package that the bench reads, so
  the bench sees unit reads without reaching into the design, in RTL and in
  netlists alike. The bench checks that every scored job reads its unit twice
  per subblock, all from one buffer, and that no read is left over.
* ``FIGURE next_job_gap_cycles`` is the largest number of cycles from a job's
  last unit read to the next job's first, over the boundaries after a last
  phase where the next job's beats and its unit's beats had all been
  accepted, and no earlier result waited at the port, by the middle of the
  current job's last batch. Each such gap above the specification's bound of
  4 cycles fails the run.
* Three runs are added, so the bench has twelve.
* The check that exactly two unit buffers count their reads runs once the
  power-on reset has been applied. The models number themselves in initial
  blocks, which a simulator may run after the bench's own. The project's
  simulator did, so until the check moved the bench of 1.1 passed only in
  Verilator, which the sign-off command uses, and stopped at once in the
  project's simulator. The sign-off runs were not affected.

======================  =============================================================================
Run                     What it drives
======================  =============================================================================
``overlap``             E2 (three jobs and units back to back through round 4, both models); E1
                        (short jobs at limit 0 with ``result_ready`` low for 900 cycles, then high
                        one cycle in 50); ``result_ready`` falling after an early pairing and staying
                        low through both decisions; E3 (the next unit arriving one beat in three,
                        complete before, early in, late in and after the window; a 32-beat and a
                        15-beat unit behind a 16x16 job); a last phase followed by a job whose unit
                        comes after the decision, an older unit, an older job, a malformed job and a
                        wrong length; E4 (next jobs whose four start lanes want one bank, with 0 to
                        3 fill beats into that bank at the boundary); single jobs at limit 0 with
                        forced fills into one bank, so that a lane refused the last tile of its head
                        footprint wins its second choice in the footprint behind it
``early_limits``        chains of three four-parameter and three six-parameter jobs under every
                        limit from 0 to 4, and 7; four-parameter jobs that end before a last phase;
                        all-rejected jobs
``overlap_resets``      two core resets while the next job has paired early, one after it has read
                        its unit and one a cycle earlier, each with a header, a unit and a fill beat
                        at the first open edge; a ring reset in the overlap with a shift on the
                        first ``ring_clk`` edge after it; three ring updates copied between the
                        early pairing and the decision, each with a capture on the first edge after
======================  =============================================================================

Results of 1.1
--------------

The sign-off command's bench check on the patched copy in the release run
(signoff-7, at 60124f3) gave the figures below. Run bench-4, at 41862fd, gave
the same except in ``overlap``, which did not yet hold the forced-fill case
(39,217 cycles, 509 conflict and no fill stalls).

==================  ======  =======  ==========  ==============  =========  ========
Run                 Result  Cycles   Turnaround  Next-job gap    Conflict   Fill
                                                                 stalls     stalls
==================  ======  =======  ==========  ==============  =========  ========
``workload``        pass    15,970   19          3               612        281
``sizes``           pass    15,902   19          2               0          0
``limits``          pass    14,183   19          2               69         0
``framing``         pass    7,992    19          none measured   8          0
``core_reset``      pass    39,790   19          2               4          0
``ring``            pass    46,048   19          none measured   17         0
``fills``           pass    5,486    19          2               59         48
``turnaround``      pass    18,835   18          none measured   1,782      1,041
``random``          pass    17,823   19          2               163        0
``overlap``         pass    47,205   19          2               529        89
``early_limits``    pass    42,498   19          2               399        0
``overlap_resets``  pass    33,868   19          2               107        0
==================  ======  =======  ==========  ==============  =========  ========

The workload's rate is 89.71% (88.00% in 1.0). The nine runs of 1.0 pass with
their checks unchanged, and only their cycle counts moved. The frozen 1.0 RTL
fails the gap check in every run that measures a gap (16 to 20 cycles), so the
check can fail. Coverage reached all 1,368 lines and 613 branches. The mutant
check caught 28 of 30 over all modules (one more proved equivalent and one set
aside by its rule) and 17 of 20 in control logic.

The first version of the change (run bench-3, at 7761bde) failed two runs.
In ``overlap`` three fill beats into the bank that the next job's four first
footprints wanted were each refused once and then forced, so that bank served
the lanes only every other cycle and the gap was 6 (zero to two beats gave 2,
3 and 4). In ``overlap_resets`` two lanes whose footprints lay in the same four
banks asked for the same bank in every cycle, one of them was refused each
time, and the gap was 5. Both are fixed in the design (design review, E7 and
E8): the fill head is not forced while a job is early paired, and a footprint
that takes the slot freed by a start begins in the bank of the lane's index
modulo 4. The second change also took the workload's conflict stalls from 770
to 612 and its rate from 88.94% to 89.71%.

The two survivors over all modules survived in 1.0 too, and both are in the
lanes' choice logic. One bit of lane 2's second-choice tile mask is used only
in the outcome where a second choice is granted while no slot still wants a
tile, and we argue that this outcome cannot occur, because the refused first
choice stays outstanding. Lane 1's flag that its other slot wants tiles only
withholds a second choice, so the lane fetches that tile a cycle later and
every result is the same.

A third survivor appeared with the new start order and is now caught. In lane 2
the quadrant recorded for a second choice taken from the other slot was forced
to 3. Four runs caught it with 1.0's fetch order, but with the new one no run
left lane 2 fetching its head footprint when the slot behind it asked. Twelve
single jobs at the end of ``overlap``, each with forced fills into the bank of
lane 2's second tile, now refuse lane 2 the last tile of its head footprint so
that its second choice wins, and the mutant's wrong tile changes five results.
The kill depends on that timing, so it must be checked again after any change
to the fetch.

The control survivors are the three of 1.0 (section Control survivors).

``make lockstep-eco`` (outside CI) runs all five survivors beside the patched
RTL over the twelve runs, as ``make lockstep`` does for 1.0. The figures below
are of the 1.1.1 RTL and its bench (section Release 1.1.1). On the 1.1 RTL the
outcomes were the same, over 611,363 ``clk`` edges. The patches in
``tests/mutants`` whose names begin with ``eco1_`` are the sign-off command's
mutants written for the 1.1 lane, whose instances already take the lane index
as a parameter, so the index selects the mutated lane.

================================================  ==============================  ==================================
Mutant                                            Outputs in lockstep             Edges at which the probe differs
================================================  ==============================  ==================================
lane 2, second-choice mask shifted one quadrant   equal in all twelve runs        ``second_mask``: none in any run
lane 1, other slot's want stuck at 0              differ in ``fills``,            ``second``: 25 to 309 in every run
                                                  ``overlap`` and ``workload``
lane 2, ``head`` reset to 1                       equal in all twelve runs        ``head``: 11,936 to 210,893 in
                                                                                  every run
lane 0, ``hold_idle`` inverted load               equal in all twelve runs        ``hold_idle``: 8,933
                                                                                  (``core_reset``), 3,957 (``ring``),
                                                                                  192 (``overlap_resets``)
search lane 1, ``gen_d_ver_y`` every cycle        equal in all twelve runs        8,595 (``core_reset``), 3,951
                                                                                  (``ring``), 340 (``limits``)
================================================  ==============================  ==================================

Equal means equal at all 710,419 ``clk`` edges and 63,208 ``ring_clk`` edges
of the twelve runs. Each mutant takes about 30 seconds.

The lane 2 mask mutant was never reached, since its probe held one value in
both copies at every edge, so for it the runs add nothing to the argument
above. The lane 1 mutant is reached in every run and moves the ports' timing
in three of them: ``fill_ready`` differs at ``clk`` edge 3,473 of
``workload``, and in ``fills`` and ``overlap`` the ring's captured stall
counts differ (``ring_out`` at ``ring_clk`` edges 815 and 3,371). Its
results stay equal, and the bench, which checks results, bounds and figures
but no exact cycle, passes. This is an open weakness of the bench. Killing the
mutant needs a cycle-exact expectation of the fetch, which neither the
specification nor the model gives, so ``make lockstep-eco`` fails on it, and it
stays in the target as a listed miss. The three control survivors behave on
the patched RTL as on 1.0, and the runs show no more for them than section
Control survivors says.

Faults were also planted by hand in a scratch copy of the new pairing logic.
Pairing early with a result waiting, pairing with an incomplete unit, skipping
the length check, judging the head job at the decision after an early pairing,
taking the limit at the decision, treating only round 4 as a last phase and
treating round 3 as one were each caught. Dropping the pending-slot,
``port_rst`` or configuration-valid term from the pairing condition was not
caught. In the first case the result register is then also full, and the
other two cannot hold in a last phase of a scored job, so we read them as
redundant, which the runs do not prove.

Release 1.1.1
=============

Release 1.1.1 corrects the early pairing of 1.1 (design review, E9) and the
scan enable's hold at the reset synchronizer (E11). Its bench is that of 1.1
with one more part in ``overlap``. Two checks run outside CI (the gap sweep and
the lockstep run of the survivors), and one more own check joins those of the
ECO layout (the scan enable's timing).

Results of 1.1.1
----------------

The sign-off command's function checks on the 1.1.1 copy (``make bench-eco``
at 201dfc2, run bench-5) gave the figures of 1.1 in eleven runs. In
``overlap`` the late-unit part added 96 pairs of jobs: 96,711 cycles, a largest
turnaround of 19, 31 gaps measured with a largest of 2, 1,810 conflict and 95
fill stalls. The workload's rate is 89.71% and its largest gap 3, as in 1.1.
Coverage reached all 1,368 lines and 613 branches, and the mutant check caught
28 of 30 over all modules and 17 of 20 in control logic, with the same five
survivors as 1.1.

Late units
----------

``overlap`` now begins with 96 pairs of jobs at limits 0 and 1. In each pair
the next job waits from the start, and its unit begins a number of cycles
after the current job's sixteenth read from the end, 0 to 47 in turn, so that
the unit completes before, in and after the cycle of the current job's
decision. The part comes first, where the count of reads that it waits for is
exact, and it draws from a random generator of its own, so the jobs after it
are those of 1.1. On the 1.1 RTL it fails at delay 6 at both limits: results
13 and 109, the next jobs of those pairs, come back all rejected with the
largest cost where the model scores them, and after the second the engine
stops transferring (no transfer for 40,000 cycles). On the 1.1.1 RTL it
passes. None of the twelve runs of 1.1 had failed on it.

Next-job gap sweep
------------------

``make gap-sweep`` writes 48 streams of 96 jobs each and runs the bench on
them, two at a time (about three minutes). Every job ends in a last phase,
under limits 0 to 4, both models, all four unit sizes and one to eight
candidates, and the next job and its unit are sent early enough to be waiting.
Half the jobs walk the first footprints of the four lanes over every bank,
column offset and bank step between lanes (512 combinations). The others stack
the footprints in one bank at different words, place them in the banks of the
previous job's last footprints, cluster them or scatter them. At limit 0 the
current job's last batch is placed against the next job's first footprints,
fill bursts are timed against the last unit reads, and the result port is
paced at 100, 60, 25 or 8%. The target fails when a run lacks ``BENCH PASS``,
measures no gap, or when a log cannot be read or disagrees with its own count.

On the 1.1.1 RTL (run gap-1) it measured 4,151 gaps at 4,368 boundaries built
for one. 217 were not measured, most of them behind result back-pressure,
which the bench's rule for a gap excludes.

=====  ======  =====
Gap    Count   Share
=====  ======  =====
2      4,071   98.1%
3      71      1.7%
4      6       0.1%
5      3       0.1%
=====  ======  =====

The three gaps of 5 fail three of the 48 runs, so the target fails, and it
stays so as a listed miss (design review, E10). Each follows a job at limit 0.
In ``gap_sweep_11`` lane 3's four-tile last footprint was refused twice by
lane 2, so its subblock started late, and its next first footprint, in bank 3,
was then refused three more times by lanes 1 and 2, two of them fetching their
second footprints. The other two are of the same kind. Fill bursts made no
difference to the spread. The sweep judges only the boundaries where the
bench's conditions for a gap hold, and it says nothing of placements that it
did not draw. It was written after the RTL and by a different hand from the
bench, so it is no independent test of the bench either.

Scan enable timing
------------------

``make scan-enable-timing`` reads the final database with the shift
constraints, removes the case analysis on ``scan_en`` and requires every path
from the port, to the scan flops' select pins and the clock gates' test
enables, to meet setup and hold at each corner in a session of its own, with
the port's budget (2.5 ns late, 0 early, from the mean register arrival). It
fails on no path found or on any negative slack. On the 1.0 layout it fails:
one endpoint of 16,785, ``u_reset.u_rst_sync.stage1`` SE, misses hold by 35 ps
at SS and 11 ps at FF, while setup holds 554 ps. The ECO of 1.1.1 puts three
buffers in front of that pin, and the check passes on its layout (worst hold
26.9 ps at SS and 20.5 ps at FF in the trial of run eco-3). The 1.0 layout is
frozen and keeps the miss, so the check runs among the own checks of the ECO
layout only.

Release 1.2
===========

Release 1.2 keeps the lanes apart while two jobs overlap and a slot holds the
next job's first footprint (specification, Fetch and allocation), and its
next-job gap bound is 2 cycles (specification, Next-job gap). The bench of
release 1.2 is that of 1.1.1 with the changes below, kept as ``eco2/bench.patch``.

* The next-job gap check uses the bound of 2.
* A result entry can mark its job as one whose gap must be measured, and the
  bench fails if none was measured before that job.
* A script step starts traffic in a chosen slot of the allocator's rotating
  priority, counted from the last core reset. An illegal slot fails the run.
* The ``overlap`` run gains four directed cases, each run in all four slots:
  the worked case of design review M1, and the boundaries of ``gap_sweep_11``
  (result 50, with its fill burst), ``gap_sweep_2`` (result 93) and
  ``gap_sweep_47`` (result 71), where 1.1.1 gave gaps of 5. Every copy must
  measure its gap.
* Lane turns. One eight-candidate start phase at limit 0 with 40 fill bursts
  runs four times, each time with the candidates one lane on, the job and its
  fills one tile column (one bank) on and the start one priority slot on. The
  fetch rule treats the lanes alike but for the start bank and the priority,
  which move with them, so every turn must take its fill beats and make its
  unit reads in the same cycles as the first and count the same stalls. The
  expected values come from another lane of the same RTL, so a fault common
  to all four lanes is not caught. The check holds only outside the overlap
  and at limit 0, where round neighbours play no part; at limit 4 it fails on
  the correct RTL, because the neighbours do not rotate with the lanes.

=====================================  ================  ================
Directed case                          1.1.1 gaps        1.2 gaps
=====================================  ================  ================
M1 worked case (results 267 to 273)    5, 5, 3, 3        2, 2, 2, 2
``gap_sweep_11``, result 50            4, 5, 5, 5        2, 2, 2, 2
``gap_sweep_2``, result 93             2, 2, 3, 5        2, 2, 2, 2
``gap_sweep_47``, result 71            5, 3, 5, 5        2, 2, 2, 2
=====================================  ================  ================

The 1.1.1 gaps were taken with a scratch copy of the bench that does not stop
after eight errors; the bench itself fails ``overlap`` on the 1.1.1 RTL at
results 267 to 281, and ``workload`` with a gap of 3. In the M1 case the 1.1.1
trace shows lanes 1 and 2 one cycle late in two of the four slots, as the
review describes, and lane 1 two cycles late in the other two, where the gap
is 3.

Results of 1.2
--------------

``make bench-eco2`` (the sign-off command's function checks on the 1.2 copy):
all twelve runs pass in 9.6 s of simulation, with a next-job gap of 2 in every
run that measures one (``bench_next_job_gap_cycles`` and
``bench_max_next_job_gap_cycles`` both 2), a workload rate of 89.71%, a round
turnaround of 19, 596 conflict and 280 fill stall cycles. Coverage reached all
1,378 lines and 621 branches. The mutant check caught 29 of 30 and 17 of 20.
Lane 1's other-slot flag stuck at 0, which survived on 1.1.1 and moved the
ports' timing, now fails the lane turns in each of its three grant outcomes
("turn 1 counted 48 conflict and 47 fill stalls, the first turn 47 and 46").
The four survivors are those of 1.1.1 (lane 2's second-choice mask bit, lane
2's head reset, lane 0's ``hold_idle``, search lane 1's ``gen_d_ver_y``); run
in lockstep beside the 1.2 RTL on the new bench, all outputs stayed equal over
738,913 ``clk`` and 65,744 ``ring_clk`` edges of the twelve runs for each.

The next-job gap sweep on the 1.2 RTL (``make gap-sweep-eco2``, own check of
the 1.2 layout's sign-off) runs the 48 streams of 1.1.1 and the M1 case as a
49th stream; every one of its gaps is 2 cycles (run gap-2 for the order's
choice, and the own checks of each sign-off run of 1.2). On the 1.1.1 RTL the
sweep still fails as in gap-1, and that miss stands in ``signoff/pending``.

From 361988c lanes 1 to 3 keep a subblock-0 flag for each slot in place of the
subblock numbers (run gap-4). In the sign-off of the 1.2 layout (run eco-5) the
bench gave the same figures as above, coverage reached all 1,383 lines and 625
branches of that RTL, and the mutants caught 29 of 30 and 17 of 20 with the
same four survivors. ``make flag-probe``, outside the bench, compares each
loaded slot's flag with the subblock number that the simulated RTL still keeps,
in every cycle of the sweep's 49 streams and the bench's twelve runs: 14,115,618
checks and no difference. With a flag of 0 planted after the skid register
(``FLAG_PROBE_BAD=1``) it counts 185,292 differences: the probe sees that
planted wrong flag.

Release 1.3
===========

From release 1.3 the sources in ``rtl/``, ``tb/``, ``model/``, ``sim/`` and
``tests/`` are the release's own, with the patches of 1.1.1 and 1.2 folded in.
``make bench`` runs the sign-off command's function checks on them with
coverage and the mutants, and ``make gap-sweep``, ``make lockstep`` and ``make
flag-probe`` run on them too. The targets named above that build patched copies
(``make eco-src``, ``bench-eco``, ``bench-eco2``, ``gap-sweep-eco2``,
``lockstep-eco``) are those of commit 40d0ff5.

Results of 1.3
--------------

``make bench``: all twelve runs pass, the round turnaround sweep among them
(section Round turnaround sweep, run turn-1), with the figures of 1.2 on the
workload: a rate of 89.71%, a next-job gap of 2 in every run, a round
turnaround of 19, 596 conflict and 280 fill stall cycles. Coverage reached
every line and branch. The mutant check caught 29 of 30 and 17 of 20, with the
four survivors of 1.2. ``make lockstep`` runs those four beside the RTL, and all
outputs stayed equal over 1,284,756 ``clk`` and 114,324 ``ring_clk`` edges of
the twelve runs for each. The next-job gap sweep, an own check of the sign-off,
measured every one of its 4,247 gaps at 2 cycles (run route-2). ``make
flag-probe`` on the 1.3 RTL made 15,119,034 checks of the lanes' subblock-0
flags in the sweep's 49 streams and the bench's twelve runs and found no
difference, and with the planted wrong flag it counted 193,452.
