Release 1.3 from a fresh clone
==============================

Run make-signoff-12 cloned the project at commit cc8866b (tag ``v1.3``) into
an empty folder and ran ``make signoff SIGNOFF_CORES=12`` with an empty HOME.
The flow ran at eight threads. CI runs ci-13 and ci-14 shared the machine with
it for their 12 and 13 minutes. 23 of the 24 steps passed in 79 minutes 45
seconds; ``make`` exited 2 on the one that failed::

  signoff: layout-tile passed at 1:25
  signoff: layout-top passed at 4:12
  signoff: signoff-tile passed at 10:18
  signoff: signoff-top passed at 35:31
  signoff: signoff-top-north-off passed at 43:18
  signoff: signoff-tile-900 passed at 47:27
  signoff: check-block-power passed at 47:27
  signoff: signoff-top-900 passed at 61:01
  signoff: signoff-top-900-north-off passed at 68:34
  signoff: fourstate passed at 68:37
  signoff: header-latency passed at 68:42
  signoff: scan-flush passed at 68:59
  signoff: flat-clock-top passed at 69:10
  signoff: check-placed passed at 69:10
  signoff: check-spares passed at 69:10
  signoff: check-pins passed at 69:11
  signoff: check-targets-final passed at 69:17
  signoff: flat-timing-top passed at 70:37
  signoff: flat-timing-top-900 passed at 71:50
  signoff: upf-check passed at 71:50
  signoff: plants passed at 72:07
  signoff: handoff passed at 72:55
  signoff: handoff-sdc-check passed at 79:45
  signoff: failed: check-tile-budgets
  signoff: 23 passed, 1 failed

Verdicts::

  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed
  SIGNOFF PARTIAL cabac_tile_900 (not signed off): 10 passed
  SIGNOFF PARTIAL gisors_cabac_900 (not signed off): 10 passed
  SIGNOFF PARTIAL gisors_cabac_900-north_off (not signed off): 2 passed

The 800 MHz runs end as release 1.2.1's did: the tile OPEN on its mutant item
alone, the top on ``levels`` alone; ``record`` passed in both against
``runs/signoff.csv``. Every check that the 900 MHz runs ran passed (timing,
power and drop). The lock check reads the locked files beside the project,
which a clone in another folder does not have, so it was not applicable
here; ``signoff lock`` passes in the project. ``signoff run --release`` was
not run, as no configuration ends PASS.

The tile's and the top's DEFs equal byte for byte those of the working build
that run record-1.3b judged (hashes 7dbf8ecc... and 3583ae77...), and every
sign-off figure named below equals that run's.

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 900 MHz
   * - tile setup at SS and hold at FF, sign-off
     - +161.5 and +7.3 ps
     - +47.5 and +7.3 ps
   * - top setup and hold, sign-off, every mode
     - +99.8 and +5.8 ps
     - +29.8 and +5.8 ps
   * - flat setup at SS and hold at FF, every mode
     - +96.8 and +5.9 ps
     - +26.8 and +5.9 ps
   * - tile drop, VDD and VSS
     - 0.147% and 0.123%
     - 0.165% and 0.139%
   * - top drop, VDD, ``VDD_SW`` and VSS, all tiles on
     - 1.39%, 1.57%, 1.73%
     - 1.56%, 1.77%, 1.94%
   * - top drop, VDD and VSS, north row off
     - 1.39% and 1.72%
     - 1.56% and 1.94%
   * - power at the workload, tile and block (north off)
     - 17.12 and 153.6 mW (152.7 mW)
     - 19.25 and 172.7 mW (171.7 mW)
   * - hand-off SDCs' port slack against sign-off and the grade's SDCs
     - within 2.9 ps
     - within 2.9 ps

Besides: the header write at worst 2 cycles after the last done over 21
slices; the scan flush passed on the routed netlists (4 chains in the tile,
16 at the top); the routed targets met (insertion 445.5 ps flat and 431.8 ps
through the divider at SS, skew 53.8 ps across the hierarchy and 24.8 ps in a
tile, SLVT 1.9% of the tile's cells and 5.1% of the top's); pins and bumps
equal to release 1.2's; placed timing +66.4 ps (tile) and +60.3 ps (top)
against a bound of -55.6 ps; spares fixed and unchanged from placement to the
final stage at both levels.

What failed
-----------

``check-tile-budgets``: the top's paths into ``rst_n`` (845.0 ps outside the
tile), ``syn_data`` (782.1), ``ctx_init_data`` (781.0) and ``ctl_start``
(714.7) and out of ``ctl_length`` (588.2 at 900 MHz) exceed their groups'
budgets (780, 625 or 600, and 556 ps). Timing closes at both levels and flat,
since the tile's side of these ports is short; the budgets bind the tile's
implementation but not the top's (specification, Speed grades). It stays a
listed miss.

The plants step passed, but its tile-budget plant passed on a crash: the
check above had stopped at the 800 MHz grade, so the 900 MHz paths that the
plant reads were missing. Commit a7d9472 makes every new plant look for its
check's own message and times both grades whatever the first finds; this run
predates it.
