make signoff from a fresh clone, with the bump array
====================================================

Second run (stopped)
--------------------

``make signoff`` ran in a fresh clone of commit d8ee37c, with a third DRC draw
of the top taking four cores beside it. Every step up to the power intent
check passed, in this order and at these times from the start::

  layout-tile 2:08, layout-top 5:53, signoff-tile 20:30, signoff-top 90:44,
  signoff-top-north-off 103:05, fourstate 103:09, header-latency 103:17,
  scan-flush 103:39, flat-clock-top 104:03, check-targets-final 104:05,
  flat-timing-top 106:26, upf-check 106:26

  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed

Flat timing gave +24.5 ps of setup at SS and +8.0 ps of hold at FF, as on
top-flat-1, and the header check 2 cycles at worst over 21 slices.

In the planted faults the hand-off's checks then started the tile's sign-off
again. Their stamps had been written when make read the Makefile, before any
layout existed, so they held the inputs as missing, and once the inputs were
there the stamps counted them as changed. The run was stopped in that second
tile sign-off, which had already emptied the tile's run folder, and the
hand-off was not built. From commit e97967c a stamp that first saw inputs
missing adopts them once they exist, as a new stamp does.

Not run in this run: the hand-off and its planted faults.

Third run: release 1.0
----------------------

``make signoff SIGNOFF_CORES=9`` ran in a fresh clone of commit e97967c,
alone on the machine, and every step passed in 87 minutes 50 seconds. The
sign-off command ran three times (tile, top, top with the north row off), so
the hand-off read those runs and started none of its own. This is the release
run of 1.0 (tag ``v1.0``)::

  signoff: layout-tile passed at 2:14
  signoff: layout-top passed at 6:11
  signoff: signoff-tile passed at 17:35
  signoff: signoff-top passed at 70:56
  signoff: signoff-top-north-off passed at 83:20
  signoff: fourstate passed at 83:24
  signoff: header-latency passed at 83:32
  signoff: scan-flush passed at 83:53
  signoff: flat-clock-top passed at 84:17
  signoff: check-targets-final passed at 84:20
  signoff: flat-timing-top passed at 86:52
  signoff: upf-check passed at 86:53
  signoff: plants passed at 87:26
  signoff: handoff passed at 87:50
  signoff: 14 passed, 0 failed

  OPEN  mutants      1 of 2 items passed, 678 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  PASS  ir           3 of 3 items passed, 1518 s
          drop/VDD 1.3937 %, drop/VDD_SW 1.5711 %, drop/VSS 1.7281 % (at most 2.1)
  PASS  mutants      2 of 2 items passed, 2710 s
  PASS  drc          3 of 3 items passed, 3189 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed

Our own checks gave the same figures as the step-by-step runs: flat timing
+24.5 ps of setup at SS and +8.0 ps of hold at FF in every mode and corner, the
header AW at most 2 cycles after the last done over 21 slices, 16 chains of the
top and 4 of the tile flushed, every routed target and the bump map met, the
UPF check passing and each own check failing on its planted fault. The
hand-off holds 25 views and ``SHA256SUMS``. ``runs/release-1.0-manifest.csv``
is its ``MANIFEST.csv``, written by ``scripts/handoff_manifest.py`` in this run
and committed as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-1
     - make-signoff-3
   * - steps passing
     - 11 of 11
     - 14 of 14
   * - time
     - 81 min (sign-off at six cores)
     - 88 min (sign-off at nine cores)
   * - open
     - tile mutants; top size and levels
     - tile mutants; top levels
   * - drop VDD / ``VDD_SW`` / VSS
     - 0.93% / 1.29% / 1.44%
     - 1.39% / 1.57% / 1.73%

Neither level ends SIGNOFF PASS, so ``signoff run --release`` was run at
neither. Not run here: DRC on the windows outside the draw, LVS with devices,
and the capture side of scan.
