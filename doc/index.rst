=======================
Tenterden-AME documents
=======================

* `Specification <specification.rst>`_: function, arithmetic, clocking,
  floorplan and timing budgets
* `Interface <interface.rst>`_: ports, beat formats, ring, resets and the
  outcome of requests that meet
* `Integration <integration.rst>`_: abstract, power, clocks, budgets, use rules
  and test for the engineer who places the block in the encoder core
* `Verification <verification.rst>`_: testbench runs and what each covers
* `Design review <design_review.rst>`_: failing cases found in the plan and
  their fixes
* `Release notes <release_notes.rst>`_: each release, its commit, the runs
  that made its figures and its known misses

Outside this folder:

* `Runs <../runs/index.rst>`_: the record of each run that decided something
* `Tools <../tools/README.rst>`_: which tool runs each step, and their versions
