=================================================================
gap-4: subblock-0 flags without the skid register's, six in all
=================================================================

Run gap-3 left the 1.2 layout open: the flags of order C5 need nine new
registers in lanes 1 to 3 (one for the skid register and one for each slot,
per lane), one more than the plan's one new scan flop on each of the eight
``clk`` chains. This run judged a form of C5 with six: the slots' flags
alone. Build: the sources of 1.2 at e156e72 with the changed lane, in a
separate checkout and build folder (``make bench-eco2 THREADS=4`` and
``make gap-sweep-eco2 THREADS=4 GAP_SWEEP_RUNS=4``), and the probe below in
the main build at the commit of this record.

The form
========

A lane's skid register takes a footprint only while both slots are full and
no start frees one, and gives it up at the first start, to the slot that the
start frees. The other slot then still holds the footprint that the lane took
just before it. Each lane takes every candidate's footprints in order, from
subblock 0 to the one marked last, so a footprint from the skid register is
the first of its candidate exactly when the other slot's footprint is marked
last. Lanes 1 to 3 therefore load a slot's flag with ``fp_sb == 0`` for a
footprint straight from the search, and with the other slot's last flag
(``slot_last``, a register that 1.1.1 keeps) for one from the skid register.
The skid register needs no flag, lane 0 keeps its subblock numbers, and six
new registers remain, one for each chain that is one flop short of the others.

Results
=======

========================================  ==========================  ========  ========  ====  ======
Form                                      Sweep gaps 2 / 3 / 4 / 5    Rate (%)  Conflict  Fill  Cycles
========================================  ==========================  ========  ========  ====  ======
C5 with nine flags (gap-3)                4,247 / 0 / 0 / 0           89.71     596       280   15,970
C5 with six flags (this run)              4,247 / 0 / 0 / 0           89.71     596       280   15,970
========================================  ==========================  ========  ========  ====  ======

The bench of ``make bench-eco2`` passed 16 of 16 items, coverage 3 of 3 and
the mutants 29 of 30 and 17 of 20, with the same four survivors (27, 92, 94
and 107) as
run gap-3. The sweep's report: every one of the 4,247 gaps at 2, in all 49
streams, M1 among them.

Probe of the flags
==================

Equal figures do not show that the flags are equal in every cycle, so
``make flag-probe`` compares them directly. The simulated RTL still keeps
every lane's subblock numbers (synthesis removes those of lanes 1 to 3 as
unread), and the probe, a patch to a copy of the bench
(``tests/probes/first_flag.patch``), checks in every cycle that each loaded
slot's flag in lanes 1 to 3 equals ``slot_sb == 0``. It runs the sweep's 49
streams and the bench's 12 tests; ``scripts/flag_probe.py`` fails on any
mismatch, and on any run that gives no probe result.

* ``make flag-probe``: 61 runs, 14,115,618 slot checks, 0 misses, FLAG PROBE PASS.
* ``make flag-probe FLAG_PROBE_BAD=1`` plants order C6 (a flag of 0 after the
  skid register): 61 runs, 6,271,206 slot checks, 185,292 misses (the first
  in lanes 1 and 2 at cycle 650 of the workload), so the probe sees a wrong
  flag. Its runs stop earlier, at C6's gaps over the bound.

The form is the 1.2 RTL from the commit of this record (``eco2/rtl.patch``).
The equality rests on each lane taking every candidate's footprints in order
down to its last one; the probe saw no exception in any run, but it is not
proved for every input.

Not run
=======

The throughput model still states C5 with subblock numbers, the same rule as
the flags in every probed cycle. The probe is not part of CI or of the
sign-off, since it reads the RTL's internal registers, which the layout's
netlist does not have.
