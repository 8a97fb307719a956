==========================
Tenterden-AME integration
==========================

Tenterden-AME goes into the encoder core as one hard macro, ``ame``, built flat
in ASAP7 for a core clock of 889 ps at the slow corner. The encoder sees four
transfer ports on ``clk`` (fill, job, original and result), a configuration ring
on ``ring_clk`` and nine scan chains. The ports and their protocols are in the
`interface specification <interface.rst>`_, and the design itself is in the
`specification <specification.rst>`_.

A top reads the abstract, the Liberty views and two small files with the
register clock arrival. These are committed under ``views/``, and the rest of
the hand-off stays in the build.

From release 1.1 the views are those of the ECO layout. In release 1.1.1 (run
signoff-9) that is the 1.0 layout with 249 logic cells added and no pin, cell
or outline of 1.0 moved. The abstract is the same file as 1.0's, the register
arrival files are those of 1.1, and ``make top-check`` passes on the new views
in both modes at both corners. Release 1.1 must not be used (design review,
E9). The figures below come from the 1.0 layout (signoff-5) unless they
name another run, and the ECO changes none of the pins, straps or budgets that
they describe. While two jobs overlap after an early pairing, about 20 cycles,
the fill buffer's head is not forced into a bank, so ``fill_ready`` can stay
low for that long (interface specification, Transfers).

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - View
     - Contents
     - Where
   * - ``ame.lef``
     - abstract: outline, pins, obstructions
     - ``views/`` and the build
   * - ``ame_slow.lib``, ``ame_fast.lib``
     - timing model in the ``func`` mode, SS 0.63 V 100 C and FF 0.77 V 0 C
     - ``views/`` and the build
   * - ``ame_shift_slow.lib``, ``ame_shift_fast.lib``
     - timing model in the ``shift`` mode at the same corners
     - ``views/`` and the build
   * - ``ame_slow_latency.txt``, ``ame_fast_latency.txt``
     - mean register clock arrival, early and late, at each corner
     - ``views/`` and the build
   * - ``ame.gds``, ``ame.v``
     - layout and routed netlist
     - build
   * - ``ame_slow.spef``, ``ame_fast.spef``
     - extracted parasitics of the routed netlist
     - build
   * - ``ame_func.sdc``, ``ame_shift.sdc``
     - the block's constraints as the timer holds them, with the reference
       registers of the port budgets
     - build

``make views`` writes all of them under ``build/flow/views/``, and ``make
views-commit`` copies the committed ones to ``views/`` after a closing run. The
sign-off's rebuilt check then compares the two sets. Two builds of the views
from the same final layout were equal byte for byte, so a difference means a
changed layout, flow or tool.

The figures below come from run signoff-5 (``runs/``), or from ``make
top-check`` on the views of that run's layout, where a table says so.

Abstract
========

=============================  ===========================================  ===========
Item                           Value                                        Run
=============================  ===========================================  ===========
outline (die)                  283.23 x 218.97 um                           signoff-5
core                           278.91 x 214.65 um, 2.16 um inside the die   signoff-5
origin                         lower-left corner of the outline (0, 0)      signoff-5
orientation                    N (R0) only                                  signoff-5
blocked                        M1 to M7 over the whole outline              signoff-5
left to the top                M8 and M9                                    signoff-5
=============================  ===========================================  ===========

The abstract declares no symmetry, so the block is placed N only. A mirror
would move the job, original and result pins to the east edge or swap the
north and south pins, and the IR figures, taken with the block placed N, would
need a new run. The
obstruction covers the whole outline on M1 to M7 and on the threshold-voltage
layers, so the top routes over the block on M8 and M9 alone.

Pins
----

The signal pins sit on three edges, as the specification places them, and the
east edge has none. ``make top-check`` measures them from the abstract. In the
table a position is x for the north and south edges and y for the west edge,
from the block's origin.

====== ===== ==== ========== =============== ==================  =========================
Edge   Layer Pins Pitch (um) Positions (um)  Shape (um)          Run
====== ===== ==== ========== =============== ==================  =========================
north  M5    267  0.192      115.980-167.052 0.024 x 0.096       signoff-5 (top check)
west   M6    433  0.384      12.880-181.840  0.128 x 0.032       signoff-5 (top check)
south  M5    29   0.384      19.596-264.012  0.024 x 0.096       signoff-5 (top check)
====== ===== ==== ========== =============== ==================  =========================

Each bus is contiguous. On the west edge the three port groups are 1.92 um
apart.

==============================================================  ======  ==================
Ports                                                           Edge    Positions (um)
==============================================================  ======  ==================
``fill_valid``, ``fill_ready``, ``fill_addr``, ``fill_data``    north   115.980-167.052
``orig_valid``, ``orig_ready``, ``orig_first``, ``orig_last``,  west    12.880-66.256
``orig_tag``, ``orig_data``
``job_valid``, ``job_ready``, ``job_last``, ``job_data``        west    68.176-118.096
``result_valid``, ``result_ready``, ``result_data``             west    120.016-181.840
``scan_in[k]``, ``scan_out[k]`` for k from 0 to 7, in pairs     south   19.596-264.012
about 34.9 um apart
``rst_n``, ``ring_*``, ``scan_in[8]``, ``scan_out[8]``,         south   72.876-77.100
``test_mode``, ``scan_en``
``clk``                                                         south   141.612
==============================================================  ======  ==================

Halo
----

The top keeps a 5 um halo around the block, free of its standard cells, taps
and fillers. The block keeps the same 5 um in front of its own SRAM pin faces
for their escapes, and here it gives the top's router room to reach the pins
on M5 and M6. Inside the halo the top's M5 straps must stop short of the north
and south pin spans, and its M6 straps short of the west span, because a strap
that ends at the outline there would touch a pin.

Power
=====

The block has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``. Its pins
are the M7 straps of its own grid, which run the full height of the core.

====== ===== ====== ========== ========== ================ ==============  =========================
Net    Layer Straps Width (um) Pitch (um) x (um)           y (um)          Run
====== ===== ====== ========== ========== ================ ==============  =========================
VDD    M7    26     0.544      10.8       4.928-274.928    2.151-216.819   signoff-5 (top check)
VSS    M7    26     0.544      10.8       4.160-274.160    2.151-216.819   signoff-5 (top check)
====== ===== ====== ========== ========== ================ ==============  =========================

The chip's grid joins the block where its horizontal M8 straps cross these
M7 straps, with a via at each crossing. The IR figures assume M8 straps at a
20 um pitch for each net, VDD at y = 10 + 20k um and VSS at y = 20 + 20k um
from the block's origin. That gives 286 feed points on VDD and 260 on VSS.
A top with another pitch or offset needs new feed points
(``scripts/feed_points.py``, then ``[power]`` in ``signoff/ame.toml``) and a new
IR run.

The specification gives the block 3% of the supply as static drop on each net,
21 mV, and the chip's own grid drop comes on top of that.

==============================================  ==============================  ===========
Figure                                          Value                           Run
==============================================  ==============================  ===========
static drop, VDD                                5.58 mV (0.80%), against 21 mV  signoff-5
static drop, VSS                                7.21 mV (1.03%), against 21 mV  signoff-5
worst point                                     unit buffer 0 (x 133.2 um)      signoff-5
power on the workload, TT                       88.8 mW                         signoff-5
of which in the SRAMs                           46.4 mW                         signoff-5
of which in the clock network                   10.2 mW                         signoff-5
of which leakage                                1.47 mW                         signoff-5
workload length, energy                         14,453 ns, 1,283 nJ             signoff-5
==============================================  ==============================  ===========

The power figures come from the testbench's workload run (``test=workload``),
in the ``func`` mode at the typical corner, without glitch power. Leakage was
measured at the typical corner only. Note that the SRAMs ship with a typical
view only, so their power, their share of the drop (1.6 mW a bank and 0.7 mW a
unit buffer, as the limits file sets them) and all timing through them are
estimates.

Clocks and resets
=================

Clocks
------

============  ========  =========  ===============================================
Clock         ``func``  ``shift``  Domain
============  ========  =========  ===============================================
``clk``       889 ps    5 ns       everything except the ring
``ring_clk``  10 ns     5 ns       ring chain, shadow, ring side of the handshakes
============  ========  =========  ===============================================

The two clocks are asynchronous. Because of the ring reset, three ``clk``
periods must fit inside one ``ring_clk`` period (specification, Ring reset),
which holds at these periods.

Each clock pin drives its own tree inside the block. The tables give the
arrival at the registers after the clock edge at the pin, with the pin driven
by a ``BUFx4_ASAP7_75t_L`` as the constraints assume.

============  ======  =========  =====  =====  =====  ======  ===========  ============================
Clock         Corner  Registers  Least  Mean   Most   Spread  SRAMs ahead  Run
============  ======  =========  =====  =====  =====  ======  ===========  ============================
``clk``       SS      16,753     272.0  282.2  294.0  22.0    50.6-63.4    signoff-5 (own clock report)
``clk``       FF      16,753     167.6  175.0  184.4  16.8    29.4-37.7    signoff-5 (own clock report)
``ring_clk``  SS      146        72.1   73.2   74.4   2.3                  signoff-5 (own clock report)
``ring_clk``  FF      146        43.7   45.1   46.2   2.5                  signoff-5 (own clock report)
============  ======  =========  =====  =====  =====  ======  ===========  ============================

All times are in ps. The SRAM clock pins are clocked ahead of the registers on
purpose, to give the bank read more time (specification, Timing budgets).

The port budgets count from the mean clock arrival at the block's registers.
The top should therefore balance its own registers on these ports to that
arrival, so that they are clocked about 282 ps (SS) after the block's ``clk``
pin. The latency files hold the figures that the views were written with,
early and late, with the 5% on-chip variation in them.

============  =======================  =======================  ====================  ===========================
Clock         SS early, late (ps)      FF early, late (ps)      Sign-off mean SS, FF  Run
============  =======================  =======================  ====================  ===========================
``clk``       259.9, 304.4             162.0, 188.0             284.4, 177.0          signoff-5
``ring_clk``  67.0, 79.4               41.4, 48.8               72.8, 44.9            signoff-5
============  =======================  =======================  ====================  ===========================

The first two columns are the latency files of signoff-5's layout, and the
last is the sign-off's own measure of the same point. The Liberty views also
carry the insertion as clock-tree arcs on ``clk`` (191 to 289 ps at SS for a
sharp edge), but those run from the earliest SRAM clock pin to the latest
register and do not mark the reference, so the top balances to the latency
files instead.

Resets
------

At power-up the host must assert ``rst_n`` and ``ring_rst_n`` together, with both
clocks running. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``ring_rst_n`` for at least two rising ``ring_clk`` edges.

``rst_n`` is asynchronous and passes a two-flop synchronizer on both edges
inside the block. If edge 1 is the first ``clk`` edge that samples it high,
the core leaves reset at edge 3, the readies are high from edge 5 and edge 6
can take the first transfer. A change close to an edge can add one edge.
``ring_rst_n`` is synchronous to ``ring_clk`` and timed like the other ring
inputs. After a core reset the core reloads its configuration from the ring's
shadow, which needs ``ring_clk`` to run and takes at most the time given in the
specification (section Core reset). No scored job starts before that, and the
host must read ``update_busy`` low before it sends an update (interface
specification, Update and capture).

Either reset may also act alone. A core reset closes the ports, aborts the
running job, empties the job and unit stores, clears the counters and reloads
the configuration, and it keeps the window. A ring reset returns the chain, the
shadow and both handshakes to their defaults, and the core keeps running with
its configuration. An update cut by a ring reset leaves the core with the old
configuration or the new one, never a mix. Note that the shadow then holds the
default, so a later core reset brings the default back unless the host has
sent its configuration again. The full rules are in the specification, section
Resets, and the interface specification, section Resets at the ports.

Timing
======

Port budgets
------------

The budgets are the time used outside the block, counted from the mean
register arrival above. Every input is driven by a ``BUFx4_ASAP7_75t_L``, the
clock pins included, and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 12 18

   * - Ports
     - Clock
     - ``func`` max
     - ``func`` min
     - ``shift`` max
   * - ``fill_*``
     - ``clk``
     - 578 ps
     - 0
     - 2.5 ns
   * - ``job_*``, ``orig_*``
     - ``clk``
     - 400 ps
     - 0
     - 2.5 ns
   * - ``result_*``
     - ``clk``
     - 445 ps
     - 0
     - 2.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 445 ps
     - 0
     - 2.5 ns
   * - ``ring_*``, ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 5 ns
     - 0
     - 2.5 ns
   * - ``rst_n``
     - none
     - asynchronous
     -
     - 2.5 ns
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     -
     - 2.5 ns

The block's side of ``rst_n`` is held to one core period from the pin to its
synchronizer, with no hold check. The uncertainty is 27 ps for setup and 8 ps
for hold in both modes, with 5% on-chip variation on cells and nets and 10% on
the SRAMs.

Views by corner and mode
------------------------

The Liberty views come in both modes at both corners: ``ame_slow.lib`` and
``ame_fast.lib`` for ``func``, ``ame_shift_slow.lib`` and ``ame_shift_fast.lib``
for ``shift``. Each was written in a session of its own from that mode's
constraints without the port drive, and its arcs already hold the block's
derates, so a top must not derate the instance again
(``set_timing_derate -cell_delay 1.0`` on it). Both modes hold ``scan_en`` and
``test_mode`` constant, so those two ports have no arcs in any view. In the
shift views ``rst_n`` also has a hold arc, since with ``test_mode`` at 1 it acts
on ``clk`` directly. Both modes use the same latency files, because shift runs
on the same clock tree, and on signoff-5's layout its register arrival equalled
the func arrival to 0.1 ps. Paths where the top needs more accuracy than the
views give are timed flat from ``ame.v``, the SPEF of the corner and
``ame_shift.sdc`` or ``ame_func.sdc``.
Setup is judged at SS and hold at FF, as in the block's sign-off.

Constraints at the top
----------------------

No path crosses between ``clk`` and ``ring_clk`` at the block's pins. Every
crossing is inside the block, behind its synchronizers, and bounded by its own
constraints (one ``ring_clk`` period from ``clk``, one ``clk`` period from
``ring_clk``, no hold check). The top therefore needs no exception for the block.
It must drive and capture the ring ports in the ``ring_clk`` domain and the
transfer ports in the ``clk`` domain, and treat the two clocks as asynchronous
in its own logic, with bounds rather than cut paths on its own crossings.
In the ``func`` mode ``rst_n`` is an asynchronous input and needs no timing at
the top beyond a clean edge. With ``test_mode`` at 1 it acts directly on ``clk``
and takes the 2.5 ns budget of the ``shift`` mode.

The top check
-------------

``make top-check`` builds a minimal top with one ``ame`` from the abstract and
the Liberty views, places it in a die with a 10 um margin, and wires each of
its pins to a port of the same name. It reads ``constraints/ame_func.sdc`` at
the top and moves each port delay by the register arrival of the latency
files, so that the outside registers are clocked where the budgets expect
them. Input delays count from the late arrival for setup and from the early
one for hold, and output delays the other way round. It then checks the pin
edges and layers, the supply straps, that the Liberty views and the abstract
name the same pins, and every port against its budget, setup at slow and hold
at fast. It does this in both modes, with ``ame_shift.sdc`` and the shift views
for ``shift``. It reads the views in the build, or the committed ones with
``TOP_CHECK_VIEWS=views``, and its logs are
``build/flow/logs/asap7/ame/base/top_check_slow.log`` and ``top_check_fast.log``,
and ``top_check_shift_slow.log`` and ``top_check_shift_fast.log`` for shift.

In the shift mode on the views of signoff-5's layout the check passed at both
corners, with the worst port slack (ps) below. ``scan_en`` and ``test_mode`` are
held constant by both modes' constraints, so their 2.5 ns budget is timed by
no view and by no sign-off run. The own check ``make scan-enable-timing`` times
``scan_en`` on the layout (section What was not checked).

=========  =====  =====  =====  ======  =====  =====  =========
Shift      fill   job    orig   result  ring   scan   ``rst_n``
=========  =====  =====  =====  ======  =====  =====  =========
Setup SS   2217   2221   2134   2096    2143   2237   1562
Hold FF    12.2   11.2   28.4   34.1    9.3    11.1   33.0
=========  =====  =====  =====  ======  =====  =====  =========


On the views of signoff-5's layout the check passed at both corners. The worst
port slack of each group compares with the block's flat sign-off as follows.

=========  ========================  ========================  ========================  ========================
Ports      Setup SS, top check       Setup SS, sign-off        Hold FF, top check        Hold FF, sign-off
=========  ========================  ========================  ========================  ========================
fill       28.3                      27.9                      12.2                      12.0
job        210.0                     213.1                     11.2                      11.3
orig       123.4                     144.7                     28.4                      26.1
result     39.8                      48.8                      34.1                      33.8
ring       4,642.8                   4,656.8                   9.3                       9.6
scan       180.6                     181.9                     11.1                      11.4
``rst_n``  667.6                     418.1
=========  ========================  ========================  ========================  ========================

Slack is in ps, from signoff-5 (top check on its views, and sign-off). The views
read up to 2.3 ps better than flat timing for hold and up to 0.4 ps better for
setup. Hold at the block's ports is small (9.3 ps at FF), so a top must not
spend the margin that the views show, and its clock balance to the block must
be within a few ps of the reference. The views read ``rst_n`` 249 ps better than
flat timing, because the model counts the register's clock arrival into that
arc while the block's bound on the wire ignores it.

Use rules
=========

The encoder must keep these rules. They are given in full in the interface
specification.

* Fill rule. Every fill into a job's rectangle must be accepted before the
  job's header is first offered (``job_valid`` high with the header), and the
  rectangle must then stay free of fills until that job's result has
  transferred. This covers stored jobs as well as the running one. Fills
  elsewhere may come at any time (interface specification, Fill rule).
* Pairing by tag. A job pairs with the unit that carries its tag. When the tags
  differ, the older side is dropped or returns an unpaired result, judged by
  ``(unit_tag - job_tag) mod 256``. The encoder must keep fewer than 128 jobs
  in flight so that this order holds (interface specification, Pairing).
* Ring handshakes. ``ring_update`` and ``ring_capture`` are pulsed for one
  ``ring_clk`` cycle with ``ring_shift`` low. An update is complete after 10
  ``ring_clk`` cycles or when ``update_busy`` reads 0, and a capture must be
  followed by 10 cycles with ``ring_shift`` low before the chain is shifted out
  (interface specification, Update and capture).
* ``scan_en`` and ``test_mode`` are held at 0 in functional use.

Test
====

The block has nine mux-D scan chains, stitched by location after placement. Chains 0 to 7 hold
the ``clk`` registers and chain 8 the ``ring_clk`` registers.

=======  ==================================  ============  ========  ===============  ===========
Chain    Ports                               Clock         Flops     Output           Run
=======  ==================================  ============  ========  ===============  ===========
0 to 6   ``scan_in[k]``, ``scan_out[k]``     ``clk``       2,094     as shifted in    signoff-5
7        ``scan_in[7]``, ``scan_out[7]``     ``clk``       2,095     inverted         signoff-5
8        ``scan_in[8]``, ``scan_out[8]``     ``ring_clk``  146       as shifted in    signoff-5
=======  ==================================  ============  ========  ===============  ===========

The lengths and the inversion come from the chain trace and the flush of the
routed netlist in signoff-5. A tester must expect chain 7's data inverted at
``scan_out[7]``, and the inversion can change with each layout.

=============  ============  =============  ==========================================
Phase          ``scan_en``   ``test_mode``  Clocks
=============  ============  =============  ==========================================
function       0             0              ``clk`` 889 ps, ``ring_clk`` 10 ns
shift          1             1              both at 5 ns (200 MHz)
capture        0             1              not timed in either mode
=============  ============  =============  ==========================================

With ``test_mode`` at 1, ``rst_n`` acts on the core without its synchronizer, so
capture controls the reset directly. ``scan_en`` also opens every clock gate.
The window and unit buffers hold no defined data after a scan test, and the
encoder must fill the window again.

Spare cells
-----------

The block carries 154 groups of spare gates for a fix in metal alone, on a
15.12 um grid over the standard-cell rows. Each group holds two inverters, a
NAND2, a NOR2, an AOI22, an AO22 that serves as a 2:1 mux with one of the
inverters, and a buffer, all with their inputs on the group's own tie-low
cell and their outputs open. They are named ``spare_C_L_NAME`` by grid column
and line. There are no spare flip-flops. The specification (Floorplan, Spare
cells) lists the cells, the grid and the steps that a metal-only change must
follow.

What was not checked
====================

* DRC ran on 128 of the die's 638 windows, which the sign-off command samples,
  and 87,093 markers in 14 rules that stock blocks also break were not judged
  (signoff-5).
* LVS traced metal and vias to the cells' pins, because the kit has no LVS
  deck. No device was extracted (signoff-5).
* The SRAMs are black boxes with their LEF pins in DRC and LVS, and their
  timing and power come from a typical-only view.
* IR drop is static, with ideal supplies at the assumed feed points. Dynamic
  drop and electromigration were not analysed.
* Capture with ``test_mode`` at 1 is timed in neither mode, and ``scan_en``
  and ``test_mode`` themselves are timed by no view, since both modes hold them
  constant. An own check (``make scan-enable-timing``) times ``scan_en`` against
  its shift budget on the final layout. It passes from release 1.1.1 and fails
  on the 1.0 layout, where ``scan_en`` must reach the reset synchronizer's
  first stage at least 35 ps after the mean register arrival at SS (11 ps at
  FF). ``test_mode`` is taken as static through a test.
* The top check is a minimal top. It has no top-level wiring or parasitics, and
  no router has reached the pins from outside the block.

The README's Open list gives the remaining items of the block itself.
