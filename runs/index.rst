====
Runs
====

Each run that decided something has a record here. Stage is the last stage reached.
Slack is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, OCV and uncertainty
in; hold, overflow and DRC are left empty where the stage does not give them.

==============  =========  ==============  =========  =========  ======  ==========  =====  ==================
Run             Commit     Stage           WNS (ps)   TNS (ns)   Hold    Overflow    DRC    Area (die, um)
==============  =========  ==============  =========  =========  ======  ==========  =====  ==================
synth-1         a101c7b    synthesis       -202 (a)   -63.3 (a)                                cells 24,677 um2
place-1         a101c7b    placement       -98        -12.3              0                  279.3 x 216.3
place-2         be184b8    placement       -81        -2.28              0                  281.8 x 218.2
place-3         cdf0ec5    placement       -34.2      -0.16              0                  283.2 x 219.0
route-1         57d6921    GDS             +17.2 (b)  0          +6.4    0           0      283.2 x 219.0
signoff-1       b368ef1    sign-off        +23.9 (c)  0          +7.2    0           0      283.2 x 219.0
cts-1           e497e13    clock tree      (d)                                                283.2 x 219.0
signoff-2       e497e13    sign-off        +27.7 (c)  0          +8.2    0           0      283.2 x 219.0
signoff-3       dd1c55b    sign-off        +29.3 (c)  0          +3.3    0           0      283.2 x 219.0
bench-1         f0780e7    testbench
signoff-4       7ca1c37    sign-off        +29.3 (c)  0          +3.3    0           0      283.2 x 219.0
bench-2         112e4ca    testbench
cts-2           8c414d7    GDS             +12.2 (e)  0          +9.1    0                  283.2 x 219.0
signoff-5       9a5e8a1    sign-off        +27.9 (c)  0          +8.5    0           0      283.2 x 219.0
signoff-6       6b4ba67    sign-off (f)    +27.9 (c)  0          +8.5    0           0      283.2 x 219.0
bench-3         7761bde    testbench (g)
eco-1           99cf737    sign-off (h)    +27.2 (c)  0          +8.5    0           0      283.2 x 219.0
bench-4         41862fd    testbench (i)
eco-2           60124f3    GDS (j)         +19.9      0          +9.4    0           0      283.2 x 219.0
signoff-7       60124f3    sign-off (k)    +25.5 (c)  0          +8.5    0           0      283.2 x 219.0
signoff-8       6245bf7    sign-off (l)    +25.5 (c)  0          +8.5    0           0      283.2 x 219.0
bench-5         201dfc2    testbench (m)
gap-1           d1a1ce0    testbench (n)
eco-3           f5e7135    GDS (o)         +20.0      0          +9.4    0           0      283.2 x 219.0
signoff-9       3daa418    sign-off (p)    +27.1 (c)  0          +8.5    0           0      283.2 x 219.0
gap-2           c561e76    testbench (q)
eco-4           476a3bb    sign-off (r)    +25.4 (c)  0          +8.5    0           0      283.2 x 219.0
gap-3           eaa61ac    testbench (s)
gap-4           361988c    testbench (t)
eco-5           67fb30b    sign-off (u)    +28.7 (c)  0          +8.5    0           0      283.2 x 219.0
signoff-10      a8b6330    sign-off (v)    +28.7 (c)  0          +8.5    0           0      283.2 x 219.0
turn-1          78ca6af    testbench (w)
route-2         2b6c24b    GDS (x)         +13.6      0                  0           0      283.2 x 219.0
signoff-11      1f49257    sign-off (y)    +23.8 (c)  0          +9.7    0           0      283.2 x 219.0
==============  =========  ==============  =========  =========  ======  ==========  =====  ==================

Notes: (a) is the synthesis estimate before any repair, with wires by fan-out. (b) is
after the clock tree and routing, extracted by the flow, with hold at FF, for the
netlist of 57d6921 and the back-end scripts of cdf0ec5. (c) is by the sign-off
command, extracted, worst over both modes, with hold at FF. (d) compares two settings
of the tree builder at the tree step, in a separate build; neither was kept. (e) is
the flow's own report, one corner a session, extracted by the flow, for the kept trial
of cts-2, built from the placement of signoff-3. (f) is a sign-off run at 6b4ba67 on
the build of signoff-5, once stopped for want of memory and then made again alone. (g) is the bench of release 1.1 on the patched RTL, by the sign-off command.
(h) is the ECO layout of release 1.1 on the routed database of signoff-5. (i) is the
bench of release 1.1 with the lanes' start order and the fill's yield, by the sign-off
command's function checks (``make bench-eco``); its figures are in the test plan. (j) is
the ECO of release 1.1 as released, on the routed database of a clean rebuild of
signoff-5, by the flow's own report; signoff-7 judged it. (k) is the release run of 1.1
from a clean clone (both configurations; the figures are those of the ECO layout, and
the 1.0 layout reproduced signoff-5). (l) is a clean ``make signoff`` of the release 1.1
commit without ``--record``, both configurations passing against the committed figures.
(m) is the bench of release 1.1.1 by ``make bench-eco``. (n) is the next-job gap sweep
(``make gap-sweep``) on the release 1.1.1 RTL, which fails on three of its 48 runs. (o) is
the ECO of release 1.1.1 on the 1.0 database of signoff-8's build, by the flow's own report.
(p) is the record run of release 1.1.1, ``ame-eco1`` alone with ``--record``, on the build of
eco-3; the release run at d0d8098 followed on the same build. (q) chose the fetch order of
release 1.2 with the next-job gap sweep and the workload on the RTL, and estimated the slack
into the lanes' choice registers on the routed 1.1.1 database. (r) is the trial of the 1.2 ECO
layout on a rebuilt 1.1.1 database with a trial sign-off of ``ame-eco2``, which failed ``equiv``
and ``rtl``; its layout is not the 1.2 RTL (run gap-3). (s) found the cause of eco-4's failures
and judged the lanes' subblock-0 flags on the sweep and the bench. (t) judged the six-flag form
of the 1.2 RTL on the sweep, the bench and the flag probe. (u) is the 1.2 ECO layout made again
with six flag registers, with a sign-off of ``ame-eco2`` on its build that passed every check but
``record``. (v) is the record run of release 1.2, ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone, all three configurations, with the release run of ``ame-eco2`` at 990c1eb and a clean
``make signoff`` of 990c1eb; the figures are those of the 1.2 layout. (w) is the bench with the
round turnaround sweep on the 1.2 RTL and on the 1.3 RTL. (x) is the last of four builds of the
new 1.3 layout, by the flow's own report; the first was signed off as well and failed three
checks. (y) is the record run of release 1.3, ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone, the ``ame`` configuration alone, with its release run.

Records: `place-1 <place-1.rst>`_, `place-2 <place-2.rst>`_, `place-3 <place-3.rst>`_, `route-1 <route-1.rst>`_, `signoff-1 <signoff-1.rst>`_, `cts-1 <cts-1.rst>`_,
`signoff-2 <signoff-2.rst>`_, `signoff-3 <signoff-3.rst>`_, `bench-1 <bench-1.rst>`_,
`signoff-4 <signoff-4.rst>`_, `bench-2 <bench-2.rst>`_, `cts-2 <cts-2.rst>`_,
`signoff-5 <signoff-5.rst>`_ (the closing run and release 1.0),
`signoff-6 <signoff-6.rst>`_, `eco-1 <eco-1.rst>`_ (the first ECO of 1.1, with bench-3),
`eco-2 <eco-2.rst>`_ and `signoff-7 <signoff-7.rst>`_ (release 1.1),
`signoff-8 <signoff-8.rst>`_, `eco-3 <eco-3.rst>`_ and `signoff-9 <signoff-9.rst>`_ (release 1.1.1),
`gap-2 <gap-2.rst>`_ (release 1.2's fetch order), `eco-4 <eco-4.rst>`_ (the trial of the 1.2
layout) `gap-3 <gap-3.rst>`_ (its diagnosis), `gap-4 <gap-4.rst>`_ (the 1.2 RTL's six flags),
`eco-5 <eco-5.rst>`_ and `signoff-10 <signoff-10.rst>`_ (release 1.2), `turn-1 <turn-1.rst>`_,
`route-2 <route-2.rst>`_ and `signoff-11 <signoff-11.rst>`_ (release 1.3).

``signoff.csv`` is written by the sign-off command when ``make signoff`` runs with
``SIGNOFF_ARGS=--record``; the committed file holds the figures of signoff-11 for ``ame``
(release 1.3), and those of signoff-9 for ``ame-eco1`` and of signoff-10 for ``ame-eco2``, which
the configurations of 40d0ff5 compare with. Each later whole run of ``ame`` is compared with it.
