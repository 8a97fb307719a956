===========================
Tenterden-AME design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. Each of them worked
concrete cases through one kind of failure (ordinary operation, limits with
errors and mode changes, and the budgets) and reported only faults that could
be shown. Their findings are R1 to R12, and each was fixed in the plan. A second
set of cases, S1 to S4, came later from reading the plan, and each of them
was fixed in the interface or the design. The last column
names the testbench run (``test=NAME``), the layout report or the sign-off
check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A job that ends early (round 1 and round 3 won by the centre)
       reaches its final decision at cycle 13, and a one-entry job store only
       then loads the next job, whose first read comes about 24 cycles after
       the last read. Even without that delay each phase of such a job pays
       a gap, so its ceiling is 128/144 (88.9%), not the 90.9% assumed.
     - serious
     - Two-entry job store. The next job's start candidates and first
       descriptors are prepared during the current job, and its first read
       follows the final decision within three cycles. The throughput budget
       is stated per phase. Known deviation: after round 4 the next job also
       waits for the final decision, about 16 cycles after the last read,
       because the next unit only becomes visible when the current one is
       released. The four-round ceiling falls from 90.9% to 88.9%. A second,
       next-unit view of the unit store would remove the gap.
     - ``test=workload``, which measures the job-to-job gap through
       ``sustained_rate_pct`` (at least 85) on early-ending and four-round
       jobs
   * - R2
     - With two footprint registers a four-tile footprint uses all four cycles
       of a subblock, so any refused read stalls all lanes. Two translational
       start candidates offset by (-16, +4) samples move two tiles left and
       one down, which maps each tile to the same bank in the same order.
       With a fixed tile order that costs 8 stall cycles per 64-cycle batch,
       and with fill traffic an early-ending job falls to 83 to 85%.
     - serious
     - Three footprints per lane (computing, complete, assembling). Fetchers
       ask for any outstanding tile, and a rotating-priority allocator grants
       each bank once and each lane once per cycle.
     - ``test=workload`` (conflict stall count), ``test=turnaround`` (the
       (-16, +4) pair)
   * - R3
     - A job's fill traffic has 8 tiles for each bank. Sent back to back to
       the bank that a round's first tile needs, they push that read to cycle
       24, past the 20-cycle bound.
     - serious
     - Two-entry fill buffer with ready straight from a register. Lane reads beat
       fills, and a fill refused once wins its bank in the next cycle. With
       any-order fetch the first read of a round always finds a free bank.
     - ``test=turnaround`` (bank-ordered fill bursts at each turnaround),
       ``round_turnaround_cycles`` at most 20 in all runs
   * - R4
     - About 1,300 wires cross each bank column's face, against about 44
       usable vertical tracks per um. A 5 um halo carries about 220, and each
       bank pin needs a separate M4 escape.
     - serious
     - A channel of about 30 um at each face, made of a 5 um hard halo and a
       placement density cap. The selects and the west port registers sit at
       its inner edge. The channel is proven at global route first.
     - global-route overflow report of the first placed run, floorplan check
       script
   * - R5
     - ``fill_ready`` fell one edge after the reset acted, while the logic
       behind it reset on that same edge. A tile accepted on that edge was
       dropped, and the window kept stale data without any sign.
     - serious
     - Both edges of ``rst_n`` are synchronized. The ready flip-flops clear
       before the logic behind them resets, so the last accepted beat
       completes.
     - ``test=core_reset`` (reset aligned to an edge in mid-fill, transfer in
       the first cycle after reset)
   * - R6
     - A core reset after candidate 1 of an eight-candidate job made the
       engine read candidate 2 as a header, and seven leftover original beats
       misframed all later units.
     - serious
     - Every job beat carries its type, and ``orig_first`` and ``orig_last``
       frame units. After a reset, beats are dropped until a header or
       ``orig_first``. A count or length mismatch returns a malformed result
       and discards the unit.
     - ``test=core_reset``, ``test=framing``
   * - R7
     - Two ring updates 1.6 us apart during a 2.3 us job either cancelled
       each other (level compare) or gave the core a mix of two shadows.
     - serious
     - Four-phase update request and acknowledge. The core copies into a
       staging register soon after the request, the ring stays busy until the
       acknowledge has fallen, and the staging register applies at the next
       job start.
     - ``test=ring`` (back-to-back updates during a job, readback of the
       applied limit)
   * - R8
     - With a toggle handshake, a core reset after two updates left the core
       on defaults while the ring read back the second shadow, and a ring
       reset alone made the core copy defaults.
     - serious
     - Level handshake. A ring reset withdraws a request and never starts
       one, and a core reset reloads the ring's shadow before the first new
       scored job. The core's half of each handshake is reset by the ring
       reset and not by a core reset, which could otherwise answer one request
       twice and lose the next update, so both resets are asserted at
       power-up.
     - ``test=ring`` (ring reset alone and during an update),
       ``test=core_reset`` (reload)
   * - R9
     - With the lane clock gates closed during reset, stage valid bits and
       reject flags kept their power-up values and corrupted the first job.
       Four-state simulation showed X on ``result_valid``.
     - serious
     - Every clock-gate enable includes its domain's reset.
     - four-state simulation after reset, all testbench runs from a random
       initial state
   * - R10
     - Six-parameter rounds rotating (v0, v1), (v0, v2) could end the
       quarter-sample rounds after a centre win in round 1 before v2 was
       tried, leaving v2x 3/16 sample off.
     - minor
     - Six-parameter rounds 1 and 3 step v0 and v1, rounds 2 and 4 step v0
       and v2, and all four rounds run.
     - ``test=sizes`` (six-parameter case with v2 a quarter sample off)
   * - R11
     - A synchronizer on ``ring_rst_n`` swallowed the first two shifts after
       its release.
     - minor
     - ``ring_rst_n`` is synchronous to ``ring_clk`` and acts without a
       synchronizer.
     - ``test=ring`` (shift in the first cycle after a ring reset)
   * - R12
     - The 60 ps SRAM clock advance at SS shrinks to about 35 ps at FF, which
       leaves a flop wired straight to an SRAM input with no hold margin.
     - minor
     - A hold buffer is budgeted on each SRAM input.
     - sign-off hold at the fast corner
   * - S1
     - After a core reset, jobs and units could pair out of step, and each
       later job was then scored against another unit's samples with no way
       to recover.
     - serious
     - A tag in the header and on ``orig_tag``. The head job and head unit
       pair on equal tags, and otherwise the older of the two is returned
       unpaired (a job) or dropped (a unit).
     - ``test=core_reset``, ``test=framing``
   * - S2
     - A core reset could lose fill tiles that the port had already accepted,
       leaving stale tiles in the window.
     - serious
     - The reset closes the ports first, then drains the fill buffer for four
       cycles with lane reads blocked, and only then resets the core.
     - ``test=core_reset``
   * - S3
     - A ring reset during an update could stage the default configuration or
       a mix of the old and default shadows in the core.
     - serious
     - The ring reset clears the request at once and the shadow one
       ``ring_clk`` cycle later, and the core copies only while the
       synchronized request is high. This holds under the ratio between the
       clocks that the specification requires.
     - ``test=ring``. The mixed-word case cannot be shown in RTL simulation
       and rests on that ordering.
   * - S4
     - The fill rule protected only the running job's rectangle, but the
       encoder cannot see when a stored job starts, so a fill could change
       tiles under a stored job.
     - serious
     - Fixed in the interface. Every fill into a job's rectangle must be
       accepted before the job's header, and the rectangle stays protected
       until that job's result has transferred.
     - ``test=fills`` and the interface specification

Release 1.1
===========

The change of release 1.1, which lets the next job pair during a job's last
phase (specification, Job to job), was reviewed in the same way before any
design work, from the requirements and the plan of the change. The findings are
E1 to E5. Writing the specification from the plan gave one more, E6, and the
testbench of the first version of the change found two more, E7 and E8 (run
eco-1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A result is lost under result port back-pressure. Job N-1's result
       waits in the result register with ``result_ready`` low and the pending
       slot empty, job N+1 pairs early, N's decision fills the pending slot,
       and N+1's decision (a four-candidate job at limit 0, about 80 cycles
       later) overwrites it. N's tag is never returned.
     - serious
     - Early pairing only while both result slots are empty. Otherwise the
       next job pairs at the final decision as in 1.0.
     - ``test=overlap``: short jobs at limit 0 with ``result_ready`` held low
       across a last phase, and with it high one cycle in 50; every tag
       returned once, in order
   * - E2
     - The head check after the current job's decision drops the early-paired
       job's unit. N (tag 7) is in round 4, N+1 (tag 8) pairs early with unit
       8, and N+2 (tag 9) becomes the head job. At N's decision unit 7 is
       released, unit 8 becomes the head unit, and a head check sees d = 255
       and drops unit 8 while N+1 reads it.
     - serious
     - An early-paired job is in flight until its own final decision, so no
       pairing test is made at the current job's decision.
     - ``test=overlap``: three jobs and units queued back to back through a
       round-4 phase, results equal to the model's
   * - E3
     - The second view pairs with a unit that is still arriving. While unit 8
       is open in its buffer, its tag is written but the length is the
       previous unit's, so N+1 pairs and reads unwritten words, and a 32-beat
       unit for a 16x16 job is scored instead of made malformed.
     - minor
     - The second view shows whether the unit is complete, and early pairing
       requires it.
     - ``test=overlap``: the next unit's beats still arriving before, during
       and after the window; a 32-beat and a 15-beat unit behind a 16x16 job
   * - E4
     - The pairing test is made only in the cycle in which the last batch
       moves, before the next job's first descriptor is formed and parked
       about four cycles later, so early pairing never happens.
     - minor
     - The test stays open from the move until the final decision.
     - ``next_job_gap_cycles`` within the bound on ``test=workload`` and
       ``test=overlap`` (goal of the ECO's sign-off configuration)
   * - E5
     - New scan flops unbalance a chain. The change needs registers of its
       own; stitched into one chain they make it longer than the other seven,
       and the chain check fails.
     - minor
     - At most one new flop on each chain, on a chain that serves its clock
       leaf.
     - The chain check and the scan flush on the ECO layout (``make
       final-checks-eco``)
   * - E6
     - The plan counts the next-job gap from the current job's last tile read
       to the next job's first. After an early pairing the next job's first
       footprint is fetched while the current job's last ones still are, so
       its first tile read can come before the current job's last one, and a
       gap on tile reads says nothing about idle lanes.
     - minor
     - The specification counts the gap on unit-buffer reads, which the lanes
       make as they start computing a subblock, two cycles apart inside a
       job. Its bound is 4 cycles.
     - ``next_job_gap_cycles`` (testbench, from the unit-buffer reads)
   * - E7
     - A fill holds the next job's first footprint back at the boundary. Three
       fill beats into the bank that the four lanes' first footprints want are
       each refused once and then forced, so that bank serves the lanes only
       every other cycle, and the next-job gap is 6 against the bound of 4.
     - serious
     - The fill head is not forced while a job is early paired, so in the
       overlap it writes only a bank that no lane asks for. It may then wait
       for the overlap (about 20 cycles).
     - ``test=overlap`` (0 to 3 fill beats into that bank at the boundary),
       ``next_job_gap_cycles`` at most 4 on every run
   * - E8
     - Lanes whose footprints lie in the same banks collide in every cycle.
       Each footprint asked first for its top-left tile and then for the next
       one in turn, so two lanes with footprints in the same banks asked for
       the same bank in every cycle and one was refused each time; at a job
       boundary that gave a gap of 5.
     - serious
     - A footprint that takes the slot freed by a start begins at the tile in
       the bank of the lane's index modulo 4, so four-tile footprints taken at
       one start begin, and stay while none is refused, in four different
       banks.
     - ``test=overlap_resets``, ``next_job_gap_cycles`` at most 4 on every
       run, and the workload's conflict stalls (770 before, 612 after)

Release 1.1.1
=============

Three more faults came up after release 1.1: E9 and E10 from a sweep of the
next-job gap outside the sign-off runs (``make gap-sweep``), E11 from a new own
check of the scan enable (``make scan-enable-timing``). Release 1.1.1 fixes E9
and E11 on the ECO layout. E10 stays open in 1.1.1 and is fixed in release
1.2 (run eco-5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E9
     - The next job pairs in the cycle of the current job's decision. Its unit
       completes in exactly that cycle, so the pairing test passes while the
       decision, which hands over only to a job that had paired before,
       closes the scoring. The next job is then scored with a cleared
       incumbent and with the registers of the job behind it. In the new case
       the results after a delay of 6 cycles came back wrong at limits 0 and 1,
       and the engine stopped transferring. Release 1.1 has this fault.
     - serious
     - No early pairing in the decision's own cycle. The next job then pairs
       at the decision, as in 1.0.
     - ``test=overlap``: the next unit completing at each of 48 cycles around
       the decision, at limits 0 and 1 (fails on the 1.1 RTL at results 13 and
       109, passes on 1.1.1)
   * - E10
     - A lane that finishes the current job's last footprint late is refused
       its next first footprint. Its last footprint was refused twice, so the
       other lanes had moved on to their second footprints in the same banks,
       which keep their priority, and the late lane was refused three more
       times. The next-job gap was 5 against the bound of 4, in 3 of 4,151
       gaps of the sweep, all after a job at limit 0.
     - minor
     - Open in 1.1.1, whose bound of 4 stays missed in those gaps (the miss
       stands in ``signoff/pending``). In release 1.2 the lanes keep apart
       while two jobs overlap and they hold the next job's first footprints,
       and the bound is 2 (see M1).
     - ``make gap-sweep`` (fails on three of its 48 runs, run gap-1); on the
       1.2 RTL every gap is 2 (``make gap-sweep-eco2``, runs gap-2 and gap-4),
       and the sweep is an own check of the 1.2 layout's sign-off (run eco-5)
   * - E11
     - ``scan_en`` reaches the first stage of the reset synchronizer without a
       buffer. Under its shift budget, changing no earlier than the mean
       register arrival, that pin misses hold by 35 ps at SS and 11 ps at FF on
       the 1.0 and 1.1 layouts. Both modes hold ``scan_en`` constant, so no
       check timed it.
     - minor
     - Three ``BUFx2`` in front of that pin, added by the ECO's repair stage.
       The 1.0 layout keeps the miss.
     - ``make scan-enable-timing``, an own check on the ECO layout (and run by
       hand on the 1.0 layout, where it fails)

Release 1.2
===========

The plan for release 1.2 first fixed E10 by ranking head-slot requests first
in the allocator, as a metal-only change. Its review found three faults in
that plan. The fix that was built instead changes the lanes' fetch order
while two jobs overlap and the lanes hold the next job's first footprints
(specification, Fetch and allocation), and leaves the allocator as it was.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Head-first priority does not bound the gap. The next job's four first
       footprints are four-tile, all in banks 0 to 3 at words 0, 1, 6 and 4,
       and lanes 1 and 2 finish the current job's last footprint one cycle
       late. Every head mark is 0 in the cycle before the start and in the
       start cycle, so the rotating order alone refuses lanes 2 and 3, then
       lanes 1 and 3, and after the start late and on-time lanes meet by
       rotation again. The last first tile arrives at cycle 9 instead of 6, a
       gap of 5 as in 1.1.1. Lanes resume at the same quadrant and step
       through the same banks together.
     - serious
     - While two jobs overlap and a slot holds the next job's first
       footprint, a lane asks a first choice only in the bank of its index
       plus the allocator's count, modulo 4, and each slot starts its search
       there. First choices of lanes never meet in a bank. Five other orders
       were judged and rejected (run gap-2).
     - The next-job gap sweep on the 1.2 RTL with this case and the three
       gap-5 streams of gap-1 among its streams, every gap 2 (run gap-2), and
       the testbench's directed cases for them
   * - M2
     - The order function misses the address path. The head mark goes through
       spare gates and 80 to 90 um of wire, and the result must drive every
       load of the allocator's priority register, so it reaches the bank
       address gate about 100 ps after the request against 27 ps of slack.
     - serious
     - The allocator is not touched. The change sits at the D pins of the
       lanes' first-choice bank registers and start pointers, whose setup
       slack on the 1.1.1 layout is at least 45.7 and 47.1 ps at SS
       (``make eco2-estimate``, run gap-2). Its 287 gates are more than the
       spare gates within reach, and lanes 1 to 3 need six new flag
       registers, so it is made as a functional ECO.
     - Timing of the 1.2 layout at both corners: the worst changed path at SS
       has +22.3 ps in the flow's report, and sign-off finds +28.7 ps of setup
       at SS overall (run eco-5)
   * - M3
     - A metal-only script stops at the first input it moves, since the spare
       group's tie net is dont_touch and a pin cannot be taken off such a net.
     - minor
     - The ECO scripts' spare-gate step already clears dont_touch on the tie
       net before it moves an input, as well as on the gate and the tie cell
       (from the first ECO of release 1.1).
     - Run eco-3, whose ECO took 157 spare gates that way, and run eco-5,
       whose ECO took 34

Release 1.3
===========

A trace of the 1.2 RTL found E12. Release 1.3 fixes it in the RTL and is a new
layout of the whole design rather than an ECO (run turn-1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E12
     - The round turnaround reads 21 cycles, over the bound of 20, on legal
       input. Lane 0 still needs one tile of subblock 62 while lanes 1 to 3,
       each first in the rotating order in its cycle, take its bank three
       cycles running. Meanwhile lane 0's second choices read both tiles of
       subblock 63. The phase's last read is then subblock 62's, whose four
       compute cycles fall inside the turnaround. The two-cycle wait of a
       two-tile last footprint covered two refusals only, and a four-tile last
       footprint had none.
     - serious
     - A candidate's last footprint asks for no tile while the footprint ahead
       of it in the lane still has one outstanding, so the phase's last read
       is always a tile of a last footprint. The bound becomes 19 cycles
       (specification, Round turnaround).
     - The round turnaround sweep of ``test=turnaround`` (160 runs, 24 of
       them at 21 on the 1.2 RTL, at most 19 with the fix)
