=======================
Tenterden-AME interface
=======================

The engine has four transfer ports on ``clk``, a configuration ring on
``ring_clk``, and the scan ports. The job and original ports bring in the work,
the fill port keeps the reference window up to date, and the result port
returns one result per job. Every transfer port uses valid and ready, and
all port data is registered inside the block. The function behind the ports is
described in the `specification <specification.rst>`_.

Ports
=====

Budgets are the time used outside the block, counted from the clock edge (the
input or output delay). The ``func`` figures are listed, and in ``shift`` all
ports have 2.5 ns outside.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 10 8 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     -
     - south
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - south
     - core reset, active low
   * - ``job_valid``
     - in
     - 1
     - clk
     - 400 ps
     - west
     - job beat offered
   * - ``job_ready``
     - out
     - 1
     - clk
     - 400 ps
     - west
     - job beat taken on this edge if valid
   * - ``job_last``
     - in
     - 1
     - clk
     - 400 ps
     - west
     - last beat of a job
   * - ``job_data``
     - in
     - 128
     - clk
     - 400 ps
     - west
     - job beat
   * - ``orig_valid``
     - in
     - 1
     - clk
     - 400 ps
     - west
     - original beat offered
   * - ``orig_ready``
     - out
     - 1
     - clk
     - 400 ps
     - west
     - original beat taken on this edge if valid
   * - ``orig_first``
     - in
     - 1
     - clk
     - 400 ps
     - west
     - first beat of a unit
   * - ``orig_last``
     - in
     - 1
     - clk
     - 400 ps
     - west
     - last beat of a unit
   * - ``orig_tag``
     - in
     - 8
     - clk
     - 400 ps
     - west
     - unit tag, read with ``orig_first``
   * - ``orig_data``
     - in
     - 128
     - clk
     - 400 ps
     - west
     - one 4x4 subblock
   * - ``result_valid``
     - out
     - 1
     - clk
     - 445 ps
     - west
     - result offered
   * - ``result_ready``
     - in
     - 1
     - clk
     - 445 ps
     - west
     - result taken on this edge if valid
   * - ``result_data``
     - out
     - 160
     - clk
     - 445 ps
     - west
     - result
   * - ``fill_valid``
     - in
     - 1
     - clk
     - 578 ps
     - north
     - fill beat offered
   * - ``fill_ready``
     - out
     - 1
     - clk
     - 578 ps
     - north
     - fill beat taken on this edge if valid
   * - ``fill_addr``
     - in
     - 9
     - clk
     - 578 ps
     - north
     - tile address ``{ty, tx}``
   * - ``fill_data``
     - in
     - 256
     - clk
     - 578 ps
     - north
     - one tile
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - south
     - ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - 5 ns
     - south
     - ring reset, active low, synchronous
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - 5 ns
     - south
     - chain input, enters bit 131
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - 5 ns
     - south
     - shift the chain one bit
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - 5 ns
     - south
     - send the configuration to the core
   * - ``ring_capture``
     - in
     - 1
     - ring_clk
     - 5 ns
     - south
     - take a snapshot of the counters
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - 5 ns
     - south
     - chain bit 0
   * - ``scan_en``
     - in
     - 1
     - both
     - 2.5 ns, shift
     - south
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - both
     - 2.5 ns, shift
     - south
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - both
     - 2.5 ns, shift
     - south
     - chain inputs, 0 to 7 on ``clk``, 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - 2.5 ns, shift
     - south
     - chain outputs

Transfers
=========

A beat transfers on a rising ``clk`` edge at which valid and ready are both
high. ``job_ready``, ``orig_ready``, ``fill_ready`` and ``result_valid`` come
straight from flip-flops and do not depend on a valid in the same cycle. The
engine takes a beat only on a transfer edge, so a sender may change or
withdraw a beat that it has offered.

Once ``result_valid`` is high it stays high, with ``result_data`` unchanged,
until the result transfers. Only a core reset withdraws it. Any ready may stay
low for any number of cycles. While ``result_ready`` is low the engine goes on
until its job and unit stores are full and then holds ``job_ready`` and
``orig_ready`` low, and no beat or result is lost. The fill port does not
depend on the other ports.

======  ===========================================================================
Port    Rate
======  ===========================================================================
job     a predictor or candidate beat every cycle, and a header every other
        cycle (``job_ready`` is low in the cycle after a header is taken). A
        header that arrives while a job is open takes three cycles, because it
        first closes that job. A header waits while both entries of the job
        store are full.
orig    a beat every other cycle, because each beat is written as two words
        (``orig_ready`` is low in the cycle after each accepted beat). A first
        beat waits while both unit buffers are taken.
fill    one beat a cycle while the two-entry fill buffer has room, and the
        buffer's head waits at most one cycle for its bank. From release 1.1
        the head waits longer while two jobs overlap after an early pairing
        (about 20 cycles), since it then writes only a bank that no lane asks
        for; ``fill_ready`` stays low while both entries are full. From
        release 1.2 the lanes ask for other banks in part of that overlap
        (specification, Fetch and allocation), so the cycles in which the
        head is written, and those with ``fill_ready`` low, can differ from
        1.1.1's.
======  ===========================================================================

The order between ports is free. A job may arrive before or after its unit,
and fills are independent of both, within the fill rule below.

Job port
========

A job is a header beat, a predictor beat, and then exactly ``count`` candidate
beats, with ``job_last`` on the last candidate only. Bits [127:126] of each
beat give its type: 0 header, 1 predictor, 2 candidate, 3 reserved.

Header
------

==========  ========  ===========================================================
Bits        Field     Meaning
==========  ========  ===========================================================
[127:126]   type      0
[125:118]   tag       job tag, returned in the result and used for pairing
[117:105]   x0        unit x in picture samples, unsigned 13
[104:92]    y0        unit y in picture samples, unsigned 13
[91]        w32       width is 32 (else 16)
[90]        h32       height is 32 (else 16)
[89]        six       six-parameter model (else four-parameter)
[88:73]     lambda    unsigned 8.8
[72:63]     rect_x    first readable tile column, absolute (``X >> 3``), 10 bits
[62:52]     rect_y    first readable tile row, absolute (``Y >> 2``), 11 bits
[51:48]     rect_w    rectangle width minus 1, in tile columns (1 to 16)
[47:43]     rect_h    rectangle height minus 1, in tile rows (1 to 32)
[42:40]     count     number of candidates minus 1 (1 to 8 candidates)
[39:0]      zero
==========  ========  ===========================================================

Elsewhere in this document and in the specification, ``rect_w``,
``rect_h`` and ``count`` stand for the decoded values, one more than the
fields.

Predictor and candidates
------------------------

The predictor beat (type 1) and each candidate beat (type 2) carry six signed
18-bit components in 1/16-sample units.

==========  ========
Bits        Field
==========  ========
[127:126]   type
[125:108]   zero
[107:90]    v2y
[89:72]     v2x
[71:54]     v1y
[53:36]     v1x
[35:18]     v0y
[17:0]      v0x
==========  ========

Fields marked zero must be sent as zero. The engine's response to other values
is not specified.

Framing
-------

The engine drops beats until it sees a header, and after that it checks the
job beat by beat. Each header that it accepts yields exactly one result,
unless a core reset discards the job.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Any beat other than a header while no job is open (after reset, or
       after a job has ended)
     - dropped
   * - A header while a job is open
     - the open job ends malformed, and the header starts a new job
   * - A wrong beat type inside a job (a candidate in place of the predictor,
       a predictor in place of a candidate, or type 3)
     - the job ends malformed, and beats are dropped until the next header
   * - ``job_last`` on a beat before the last expected candidate
     - the job ends malformed
   * - No ``job_last`` on the last expected candidate
     - the job ends malformed, and beats are dropped until the next header

A job that ends malformed at the job port is not scored and does not wait for
a unit. If the unit at the head of the unit store has its tag when the job is
judged, once no job is in flight and no result waits behind the result port,
that unit is discarded with it. A unit with its tag that arrives after the
judgement meets the tag rule below against the next job. The result has the
malformed status and the header's tag and model bit. Malformed and unpaired
results are returned only when no job is in flight, so they keep their place
in job order.

Original port
=============

One beat carries one 4x4 subblock, with sample (r, c) at bits
``[8*(4r + c) +: 8]``. A unit's beats come in subblock raster order (subblock
x fastest), so a 16x16 unit is 16 beats, 16x32 and 32x16 units are 32, and a
32x32 unit is 64. ``orig_first`` marks the first beat and carries the unit's
``orig_tag``, and ``orig_last`` marks the last. A one-beat unit has both.

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
beat without ``orig_first`` while no unit is    dropped
open (after reset, or after ``orig_last``)
``orig_first`` while a unit is open             the open unit ends with the beats received,
                                                and a new unit starts
more than 64 beats                              beats past 64 are not stored but are counted
                                                (to 127, saturating)
==============================================  =============================================

The unit store holds two units, one in each unit buffer. A unit stays until
the job paired with it has finished, so with both buffers taken the port waits.

Pairing
-------

The job at the head of the job store pairs with the unit at the head of the
unit store when their tags are equal. Otherwise let
``d = (unit_tag - job_tag) mod 256``.

* If d is 1 to 127 the job is older. It returns an unpaired result and is not
  scored, and the unit stays for the next job.
* If d is 128 to 255 the unit is older. It is dropped without a result, and
  the job waits for the next unit.

For example, job 5 against unit 7 gives d = 2 and job 5 returns unpaired. Job
250 against unit 3 gives d = 9, so job 250 is older too. Job 5 against unit 200
gives d = 195 and the unit is dropped. A job waits at the head without a time
limit until a unit arrives. A paired unit whose length is not
``(W/4) * (H/4)`` beats makes the job malformed, and that unit is discarded.
Tags let the encoder resynchronize after a core reset or a lost unit,
provided it keeps fewer than 128 jobs in flight.

From release 1.1 the next job can also pair with the second unit in the
store while the current job is in its last phase (round 4, or the round at ``round_limit``),
but only when the tags are equal, that unit is complete with the right length,
and no result is waiting at the result port or behind it. The outcomes above
are the same. Only a clean pairing can happen early, and every other outcome
waits for the current job's final decision. What the encoder sees is that the
next job's result can come sooner, about 16 cycles sooner for each such job,
in job order as before. A unit buffer that holds the unit of an early-paired
job is read from the pairing on, so both buffers are then taken until the
current job's decision. A next unit that completes only in the cycle of the
current job's decision is paired at the decision, from release 1.1.1. The
frozen 1.0 design pairs only at the decision.

Fill port
=========

``fill_addr`` is ``{ty[4:0], tx[3:0]}`` and ``fill_data`` is one tile of 8
columns by 4 rows, with sample (c, r) at bits ``[8*(8r + c) +: 8]``. Picture
sample (X, Y) is in tile ``tx = (X mod 128) >> 3``, ``ty = (Y mod 128) >> 2``.
For example, sample (1005, 302) is column 5, row 2 of tile (13, 11), which is
``fill_addr`` 189, at bits [175:168] of the tile.

Fill rule
---------

The encoder must follow one rule. Every fill into a job's rectangle must be
accepted before the job's header is first offered (``job_valid`` high with the
header), and the rectangle then stays free of fills until that job's result has
transferred. The rectangle covers tile columns ``(rect_x + i) mod 16`` for i
from 0 to ``rect_w - 1`` and tile rows ``(rect_y + j) mod 32`` for j from 0 to
``rect_h - 1``. Fills elsewhere are
allowed at any time and do not change any result. A fill accepted before a
job's header is in the window before that job reads it.

The rule protects stored jobs as well as the running one, because the encoder
cannot see when a stored job starts.

Result port
===========

==========  ==============  ========================================================
Bits        Field           Meaning
==========  ==============  ========================================================
[107:0]     components      winner's v0x to v2y, laid out as in a candidate beat
[108]       six             model bit of the job's header
[132:109]   cost            24 bits
[140:133]   tag             job's tag
[143:141]   rounds          rounds run (0 to 4)
[144]       fallback        the winner used the bandwidth fallback
[145]       all rejected    all start candidates were rejected
[146]       malformed       the job or its unit was malformed
[147]       unpaired        the job was older than the unit at the head
[150:148]   index           start candidate that the winner descends from
[159:151]   zero
==========  ==============  ========================================================

At most one of the three status bits [147:145] is set. A result with one set
carries zero components, cost 24'hFFFFFF, rounds 0, fallback 0 and index 0, with
the job's tag and model bit. For the four-parameter model, v2x and v2y are the
start candidate's, unchanged. Results come in job order.

Configuration ring
==================

The chain is 132 bits long and shifts toward bit 0. At each rising
``ring_clk`` edge with ``ring_shift`` high, ``ring_in`` enters bit 131 and
the other bits move down one place. ``ring_out`` is the bit 0 flip-flop itself, so
before the first shift it shows bit 0 and after the k-th shift it shows the
old bit k. After 132 shifts the first bit shifted in sits in bit 0.

==========  ======  =================================  =========================================
Bits        Width   Field                              Written
==========  ======  =================================  =========================================
[2:0]       3       ``round_limit`` (default 4)        by shifting
[3]         1       reserved, shift in 0               by shifting
[4]         1       ``update_busy``                    each edge with ``ring_shift`` low
[5]         1       ``capture_busy``                   each edge with ``ring_shift`` low
[7:6]       2       zero                               each edge with ``ring_shift`` low
[11:8]      4       applied configuration              snapshot
[27:12]     16      jobs done                          snapshot
[51:28]     24      candidates scored                  snapshot
[75:52]     24      conflict stall cycles              snapshot
[99:76]     24      fill stall cycles                  snapshot
[123:100]   24      fill beats accepted                snapshot
[131:124]   8       largest round turnaround, cycles   snapshot
==========  ======  =================================  =========================================

The applied configuration is the core's staging register, which the next job
start uses. Jobs done counts all results transferred, whatever their status.
Candidates scored counts the busy lane slots of each batch, rejected
candidates included, and so also counts neighbours that were rejected for
leaving the 18-bit range. A conflict stall cycle is a cycle in which some lane's
tile request is refused because another lane holds the bank, and a fill stall
cycle is one in which a fill write took it. From release 1.2 no lane's first choice
is refused by another lane while the lanes keep apart, during the overlap of
two jobs (specification, Fetch and allocation), so the conflict stall count of
the same stream of jobs is lower than in 1.1.1 (596 against 612 cycles on the
workload, run gap-2), and the fill stall count can differ too (280 against
281). The round turnaround is defined
in the specification (section Round turnaround). The counters start from zero at a core reset and wrap at
their width, and the turnaround saturates at 255.

A ring reset sets bits [3:0] to the default configuration (4) and bits [131:8]
to zero.

Update and capture
------------------

Both operations are four-phase handshakes between the ring and the core.
``ring_update`` and ``ring_capture`` are sampled as levels at each
``ring_clk`` edge. Held high, each repeats its operation every time the ring
is no longer busy, so the host pulses them for one ``ring_clk`` cycle, with
``ring_shift`` low in that cycle.

* Update. The ring copies bits [3:0] into its shadow and raises its request,
  and ``update_busy`` is set. The core copies the shadow into its staging
  register when it sees the synchronized request, and acknowledges. The ring
  drops the request when it sees the acknowledge, and ``update_busy`` clears
  once the acknowledge has fallen again. A ``ring_update`` sampled while
  ``update_busy`` is set is ignored.
* Capture. The ring raises its capture request and ``capture_busy`` is set.
  The core copies all counters into a hold register in one cycle and
  acknowledges. The ring loads the snapshot into bits [131:8] when it sees
  the acknowledge, and ``capture_busy`` clears once the acknowledge has
  fallen.

Either operation completes within 10 ``ring_clk`` cycles of the edge that
sampled it, while ``clk`` runs at 889 ps. Each handshake crosses the
synchronizers twice in each direction, and the core side takes only a few
``clk`` cycles, which is well under one ``ring_clk`` cycle.

To set the configuration, the host must:

1. shift in 132 bits, which are the three ``round_limit`` bits (bit 0 first),
   a 0 for bit 3 and 128 zeros,
2. hold ``ring_shift`` low and raise ``ring_update`` for one cycle,
3. wait 10 cycles (or shift the chain out and see ``update_busy`` low).

Every job whose header is accepted after that uses the new configuration. A
job accepted earlier may use the old or the new one.

To read the counters, the host must:

1. hold ``ring_shift`` low and raise ``ring_capture`` for one cycle,
2. keep ``ring_shift`` low for 10 more cycles,
3. shift out 132 bits, shifting the current configuration back in as the
   first four bits, and check that ``capture_busy`` reads 0.

A snapshot that arrives while the host shifts is loaded at the next edge with
``ring_shift`` low, so a shift is never cut into, and ``capture_busy`` stays
set until the load. ``ring_update`` and ``ring_capture`` may be raised
together, and the two operations then proceed independently, so the snapshot's
applied configuration (bits [11:8]) is the old or the new one.

After a core reset the core reloads the ring's shadow through an update cycle.
``update_busy`` is set for that time and a ``ring_update`` is then ignored, so
after a core reset the host must read ``update_busy`` low before it sends an
update. ``ring_clk`` may stop between ring operations. The reload after a core
reset, and with it the start of every scored job, then waits until it runs
again.

Resets at the ports
===================

At power-up the host must assert ``rst_n`` and ``ring_rst_n`` together, with
both clocks running. After that the core reset and the ring reset act alone.
No port accepts a transfer while the logic behind it is in reset.

Core reset
----------

``rst_n`` must be held low for at least 8 ``clk`` cycles with ``clk`` running.
If edge 1 is the first ``clk`` edge that samples ``rst_n`` low, a transfer at
edge 3 is the last one, and ``job_ready``, ``orig_ready``, ``fill_ready`` and
``result_valid`` are low from edge 3 on. Fill beats accepted up to that edge
are written to the window during the four cycles before the core logic resets.
A result that transferred on that edge counts as delivered, and one that did
not is lost.

If edge 1 is the first ``clk`` edge that samples ``rst_n`` high again, the
core leaves reset at edge 3 and the readies are high from edge 5, so edge 6
can take the first transfer. When ``rst_n`` changes close to a ``clk`` edge,
the synchronizer can take one edge more. From then on:

* the window holds all tiles written before the reset,
* the running job, the stored jobs and the stored units are gone without
  results,
* the job port drops beats until a header and the original port until
  ``orig_first``, so a stream cut by the reset cannot misframe the next job,
* jobs and units pair by tag, so the two streams line up again even if the
  encoder restarts them at different points,
* the counters read zero,
* no scored job starts until the ring's reload has been taken (specification,
  section Core reset), but malformed and unpaired jobs can return their
  results before that.

The encoder resends the jobs whose results it has not received, with their
units. A transfer is allowed on the first edge at which a ready is high.

Ring reset
----------

``ring_rst_n`` is sampled at rising ``ring_clk`` edges and must be held low for
at least two of them, with ``clk`` running. It returns the chain, the shadow
and both handshakes to their defaults, including the core's half of each
handshake, which a core reset leaves alone. The core keeps its configuration.
The first edge with ``ring_rst_n`` high acts normally, so a shift on that edge
is not lost. A ring reset during an update relies on the ratio between the
clocks that the specification requires (section Ring reset), which the clocks
given here meet.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A fill write and lane reads on one bank in one cycle
     - The lane reads go first. A fill refused once wins its bank in the next
       cycle, and the lanes wait that cycle. Results do not change.
   * - Two fill beats to one tile
     - They are written in arrival order, and the later one remains.
   * - A fill into the rectangle of a running or stored job
     - Not allowed by the fill rule. If it happens, each read of that tile
       returns either the whole old tile or the whole new one, and the job
       may see both during its run. Which one each read sees is not specified,
       and so neither is the result.
   * - A fill outside the rectangles of all stored and running jobs
     - No effect on any result.
   * - Two lanes on one bank, different tiles
     - One is served and the other waits. The order is not specified, and the
       result does not depend on it.
   * - Two lanes on one tile
     - One read, broadcast to both.
   * - Original beats written while the lanes read the unit buffers
     - A unit is not written into the buffer that is being read, so they do
       not interact.
   * - A ring update during a job
     - The running job keeps its configuration. The new one applies from the
       next job start after the core has copied it. A job that pairs during
       the current job's last phase starts at that pairing, so it runs under
       the value held then, even if the core copies a new one before the
       current job's decision.
   * - A second ``ring_update`` while ``update_busy`` is set
     - Ignored. Each accepted update reaches the core whole.
   * - A ring capture during a job
     - The snapshot is consistent, with all counters taken in one ``clk``
       cycle.
   * - A capture that completes while the host shifts
     - The snapshot load waits for the next edge with ``ring_shift`` low and
       then overwrites bits [131:8], whatever was shifted into them.
   * - A transfer on the edge where a core reset closes the ports
     - The beat accepted on the last open edge completes. No port accepts
       while the logic behind it is in reset.
   * - A core reset with jobs or units stored
     - Both are gone without results. Pairing is by tag afterwards.
   * - A core reset during a ring update
     - The core reloads the shadow, which already holds the new value, so the
       core ends with the new configuration.
   * - A ring update sampled during a core reset
     - Taken or ignored, so the core ends with the new or the old
       configuration. The host reads ``update_busy`` low after the reset and
       sends the update again.
   * - A core reset during a ring capture
     - The capture completes with a snapshot taken before or after the reset,
       and which one is not specified.
   * - A ring reset during an update
     - The update is withdrawn. The core keeps its old configuration, or the
       new one if it had already copied it, and never takes the default or a
       mix of the two.
   * - A ring reset during a capture
     - The capture is withdrawn, and the chain returns to its defaults.
   * - Core and ring reset together
     - The core reloads the ring's default shadow, so both return to the
       default configuration.

Scan
====

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. For scan shift both
are 1 and both clocks run at 5 ns. ``scan_in[k]`` feeds chain k and
``scan_out[k]`` returns it. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``ring_clk``. With ``test_mode`` at 1, ``rst_n`` acts on the core without its
synchronizer. The window and unit buffers hold no defined data after a scan
test.
