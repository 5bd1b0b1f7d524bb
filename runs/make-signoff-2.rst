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
