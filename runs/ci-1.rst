Continuous integration from an empty build folder
=================================================

``make ci`` was run through ``.ci/run`` in a fresh clone, so the build folder
started empty and only committed files took part. Every step runs, and the
target fails at the end if any step failed.

.. list-table::
   :header-rows: 1

   * - step
     - what it runs
   * - ``ci-model``
     - the model's self-test and the case check over ``tests/cases``
   * - ``ci-unit``
     - every unit test under ``tests/unit``
   * - ``ci-function``
     - sign-off's lock, design and bench checks of the top and the tile
   * - ``ci-tile-flow``
     - synthesis and placement of the tile, the stage checks in both modes and
       their test on planted faults
   * - ``ci-equivalence``
     - the placed, scan-stitched tile against its RTL
   * - ``ci-early``
     - the tile through the tree and its abstract, the top's synthesis and
       placement on it, and the early checks of both levels
   * - ``ci-targets``
     - the floorplan and scan targets of both levels and their planted faults

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - wall time
     - CPU time
   * - ci-1
     - f76e176
     - every step passed
     - 7 min 17 s
     - 22 min 37 s
   * - ci-2
     - 43df610
     - every step passed
     - 7 min 9 s
     - 21 min 45 s
   * - ci-3
     - c1a8db0
     - every step passed
     - 9 min 12 s
     - 22 min 7 s

An earlier run on 2b3ac4e failed in ``ci-early`` and ``ci-targets``, because
the tile abstract read the SRAM views before anything had built them. They
are now a prerequisite of the abstract and of the early checks.

The stage check (``check_stage.tcl`` with ``check_stage.py``) reads the
router's log for names in the constraints that match nothing and for the
timer's gaps, and checks macro placement and supply pins in the database. On
the placed tile it finds nothing in either mode. ``check-stage-plant`` moves one
SRAM onto another, cuts a cell's VDD pin, names a port that does not exist and
removes one output delay, and the check reports all of them:

::

  MISS constraint: [WARNING STA-0366] port 'no_such_port' not found.
  MISS timing: Warning: There is 1 unconstrained endpoint.
  MISS macro u_ctx_state.g_bank\[1\].u_mem.u_regfile is PLACED, not fixed
  MISS macros u_ctx_state.g_bank\[0\].u_mem.u_regfile and u_ctx_state.g_bank\[1\].u_mem.u_regfile overlap
  MISS supply pin _14338_/VDD is unconnected

In a clone the sign-off command finds no locked copy of the limits to compare
with, so it marks its lock check N/A there. The timing was taken with other work on the machine (load average
up to 11 during ci-3). Flows run with 4 threads. Sign-off runs are capped at
6 cores from ci-3 on, which costs about two minutes against ci-2.

Steps side by side
------------------

From commit a4e8425 the steps run in one make with ``-k -j 5`` and
``--output-sync``, each tool capped at three cores, and coverage at both
levels joins them. The first such run failed, because the flow's own makefile
cannot run parallel jobs; the flows now run one job at a time. On commit
b7f4e74, from a fresh clone with an empty HOME, all ten steps passed in 747
seconds::

  ci: ci-mutants passed at 12:26
  ci: ci-early passed at 11:37
  ci: ci-targets passed at 4:02
  ci: ci-coverage passed at 0:50
  ci: 10 passed, 0 failed

Header step
-----------

From commit a9174f7 CI also runs the header write check (``ci-header``). On
commit edefa65, from a fresh clone with an empty HOME and with a top sign-off
run taking six cores beside it, all eleven steps passed in 13 minutes 15
seconds::

  ci: ci-mutants passed at 13:14
  ci: ci-early passed at 13:15
  ci: ci-targets passed at 4:28
  ci: ci-header passed at 0:58
  ci: 11 passed, 0 failed

After the release
-----------------

On commit a36f266, after the stamp fix of e97967c and the release records, a
fresh clone with an empty HOME passed all eleven steps in 13 minutes 54
seconds, alone on the machine (run ci-7).
