==========================================================
place-3: placement after the lane and search adder changes
==========================================================

The lanes' bilinear blends were rewritten in select form (a + sum of 2^i * (f[i] ? b : a),
exactly (16 - f)a + fb), the tile choices keep one-hot masks, the bank addresses are
arbitrated per bank, and the affine and cost adders were split into carry-select blocks.
This run is ``make place`` at 8 threads (as CI runs it) on a clean clone of commit cdf0ec5.

==========================  ===============  ===============
Figure                      place-2          place-3
==========================  ===============  ===============
Cells after synthesis       88,199           91,072
Placed WNS at SS            -81 ps           -34.2 ps
Placed TNS at SS            -2.28 ns         -0.16 ns
Die                         281.8 x 218.2    283.2 x 219.0
Utilization after repair    47.3%            47.2%
Trial global route          0 congested      0 congested
SLVT share                  not measured     4.7% of 97,841
==========================  ===============  ===============

The worst placed endpoint groups (slack in ps, ideal clocks) are now the window banks'
enable and write-enable pins and one lane's vertical blend:

=============================================  ======
Endpoint group                                 Slack
=============================================  ======
``u_bank2`` ``ce_in``                          -34.2
lane 3 ``prediction``                          -30.9
``u_bank3`` ``we_in``, ``ce_in``               -25.4, -22.2
``u_bank7``, ``u_bank0`` ``ce_in``             -21.8, -21.1
=============================================  ======

The bank enables come from the allocator and the fill head across about 100 um of
wire to each bank column. After the clock tree the SRAM clocks run about 60 ps ahead
of the registers, which makes these paths harder still, and the repair after the tree
closed them in route-1 (+17.2 ps at SS, extracted).

Placement was repeated on nearly identical netlists while the changes were being
made, and the placed WNS moved by 30 to 40 ps between them, so this figure carries
that much noise. The trial-netlist target was placed WNS within 5% of the period
(-44 ps or better). Clock tree, routing and hold at the fast corner were not run.

A synthesis quirk was met on the way. With the blend written as a separate function
called on zero-padded arguments, the sign-off command's mutant check wrote a Verilog
netlist with constants on the left of an assignment and could not build its bench. The
blend is now written as one expression in each filter function, and the mutant check
builds.
