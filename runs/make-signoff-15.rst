The banded top from a fresh clone, with its sign-off figures recorded
=====================================================================

Run make-signoff-15 cloned the project at commit 6e9718c into an empty folder
and ran ``make signoff SIGNOFF_CORES=11 FLOW_THREADS=8 SIGNOFF="signoff run -j
11 --record"`` with an empty HOME, so that each sign-off run wrote its figures
into the clone's ``runs/signoff.csv``; that file, copied unchanged, is commit
ef06f5f. 23 of the 24 steps passed in 75 minutes; ``make`` exited 2 on the
one that failed::

  signoff: layout-tile passed at 1:25
  signoff: layout-top passed at 4:29
  signoff: signoff-tile passed at 10:29
  signoff: signoff-top passed at 35:10
  signoff: signoff-top-north-off passed at 41:56
  signoff: signoff-tile-900 passed at 45:34
  signoff: check-block-power passed at 45:34
  signoff: signoff-top-900 passed at 57:46
  signoff: signoff-top-900-north-off passed at 64:24
  signoff: fourstate passed at 64:27
  signoff: header-latency passed at 64:31
  signoff: scan-flush passed at 64:43
  signoff: flat-clock-top passed at 64:54
  signoff: check-placed passed at 64:54
  signoff: check-spares passed at 64:54
  signoff: check-pins passed at 64:54
  signoff: check-tile-budgets passed at 65:03
  signoff: flat-timing-top passed at 66:06
  signoff: flat-timing-top-900 passed at 67:09
  signoff: upf-check passed at 67:10
  signoff: plants passed at 67:27
  signoff: handoff passed at 68:13
  signoff: handoff-sdc-check passed at 75:12
  signoff: failed: check-targets-final
  signoff: 23 passed, 1 failed

Verdicts::

  SIGNOFF OPEN cabac_tile (not signed off): 26 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 27 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed
  SIGNOFF PARTIAL cabac_tile_900 (not signed off): 10 passed
  SIGNOFF PARTIAL gisors_cabac_900 (not signed off): 10 passed
  SIGNOFF PARTIAL gisors_cabac_900-north_off (not signed off): 2 passed

The ``record`` item was not applicable in this run, since the run wrote the
record instead of checking it; make-signoff-16 checks it. The lock check reads
the locked files beside the project, which a clone in another folder does not
have, so it was not applicable either.

The top's DEF equals byte for byte that of the working build at 6e9718c
(sha256 f400a784...), and the tile's equals release 1.3's (7dbf8ecc...).

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 900 MHz
   * - tile setup at SS and hold at FF, sign-off
     - +161.5 and +7.3 ps
     - +47.5 and +7.3 ps
   * - top setup and hold, sign-off, every mode
     - +103.1 and +5.6 ps
     - +33.1 and +5.6 ps
   * - flat setup at SS and hold at FF, every mode
     - +100.5 and +4.7 ps
     - +30.5 and +4.7 ps
   * - tile drop, VDD and VSS
     - 0.147% and 0.123%
     - 0.165% and 0.139%
   * - top drop, VDD, ``VDD_SW`` and VSS, all tiles on
     - 1.38%, 1.57%, 1.74%
     - 1.55%, 1.77%, 1.95%
   * - top drop, VDD and VSS, north row off
     - 1.38% and 1.73%
     - 1.55% and 1.95%
   * - power at the workload, tile and block (north off)
     - 17.12 and 154.5 mW (153.3 mW)
     - 19.25 and 173.7 mW (172.4 mW)
   * - the top's largest share outside a tile port, by group
     - 725.4, 825.8, 547.7 and 251.5 ps: within 780, 850, 625 and 625 ps
     - the same shares: within 780, 850, 600 and 556 ps
   * - hand-off SDCs' port slack against sign-off and the grade's SDCs
     - within 2.5 ps
     - within 2.5 ps

Besides: the header write at worst 2 cycles after the last done over 21
slices; the scan flush passed on the routed netlists (4 chains of 981 flops
in the tile, 16 of 2,758 or 2,759 at the top); the routed targets met at the
top and in the routed tile (insertion 478.6 ps flat and 458.2 ps through the
divider at SS, skew 62.7 ps across the hierarchy and 24.8 ps in a tile, SLVT
1.9% of the tile's cells and 10.7% of the top's); pins and bumps equal to
release 1.2's; placed timing +66.4 ps (tile) and +83.5 ps (top) against a
bound of -55.6 ps; spares fixed and unchanged from placement to the final
stage at both levels; the power intent check passed (``PD_AON`` 165,561
instances); every plant failed on its own message, the tile-budget plants
included. The post-route ECO added 522 cells and resized 6. The working
build's routed top of 6e9718c, the same DEF, has all 408 north tile outputs
driving their AND2 clamps alone.

What failed
-----------

``check-targets-final``: the placed tile's cells and SRAMs fill 59.5% of its
core, against 54 +- 3% (every other placed and routed target met). The
outline is release 1.2's; listed as ``cabac_tile_utilization``.
