Release 1.5 from a fresh clone
==============================

Run make-signoff-16 cloned the project at commit ef06f5f (tag ``v1.5``) into
an empty folder and ran ``make signoff SIGNOFF_CORES=11 FLOW_THREADS=8`` with
an empty HOME. 23 of the 24 steps passed in 78 minutes; ``make`` exited 2 on
the one that failed::

  signoff: layout-tile passed at 1:12
  signoff: layout-top passed at 4:02
  signoff: signoff-tile passed at 10:08
  signoff: signoff-top passed at 33:46
  signoff: signoff-top-north-off passed at 41:03
  signoff: signoff-tile-900 passed at 45:17
  signoff: check-block-power passed at 45:17
  signoff: signoff-top-900 passed at 58:10
  signoff: signoff-top-900-north-off passed at 66:01
  signoff: fourstate passed at 66:05
  signoff: header-latency passed at 66:11
  signoff: scan-flush passed at 66:26
  signoff: flat-clock-top passed at 66:39
  signoff: check-placed passed at 66:39
  signoff: check-spares passed at 66:39
  signoff: check-pins passed at 66:40
  signoff: check-tile-budgets passed at 66:52
  signoff: flat-timing-top passed at 68:06
  signoff: flat-timing-top-900 passed at 69:19
  signoff: upf-check passed at 69:19
  signoff: plants passed at 69:37
  signoff: handoff passed at 70:26
  signoff: handoff-sdc-check passed at 77:30
  signoff: failed: check-targets-final
  signoff: 23 passed, 1 failed

Verdicts::

  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed
  SIGNOFF PARTIAL cabac_tile_900 (not signed off): 10 passed
  SIGNOFF PARTIAL gisors_cabac_900 (not signed off): 10 passed
  SIGNOFF PARTIAL gisors_cabac_900-north_off (not signed off): 2 passed

The 800 MHz runs end as release 1.4's did: the tile OPEN on its mutant item
alone, the top on ``levels`` alone, ``record`` passing in both against the
``runs/signoff.csv`` that make-signoff-15 wrote. Every check that the 900 MHz
runs ran passed. The lock check reads the locked files beside the project,
which a clone in another folder does not have, so it was not applicable.
``signoff run --release`` was not run, as no configuration ends PASS.

The top's DEF equals byte for byte make-signoff-15's (sha256 f400a784...),
and the tile's equals release 1.3's (7dbf8ecc...). Every sign-off figure, the
flat timing summary and the tile-budget table equal make-signoff-15's; its
record gives them.

What failed
-----------

``check-targets-final``: the placed tile's cells and SRAMs fill 59.5% of its
core, against 54 +- 3% (every other placed and routed target met). The
outline is release 1.2's; listed as ``cabac_tile_utilization``.
