Whole sign-off from a fresh clone
=================================

``make signoff`` ran once in a fresh clone of commit df98fb0, with an empty
build folder outside the checkout. It rebuilt both levels from the RTL to GDS,
ran the sign-off command on the tile and then on the top, and then our own
checks, one step at a time. It took 81 minutes, most of it in the top's
sign-off run (59 minutes), and every step passed::

  signoff: layout-tile passed at 2:00
  signoff: layout-top passed at 5:40
  signoff: signoff-tile passed at 18:56
  signoff: signoff-top passed at 77:19
  signoff: fourstate passed at 77:24
  signoff: scan-flush passed at 77:46
  signoff: flat-clock-top passed at 78:08
  signoff: check-targets-final passed at 78:27
  signoff: flat-timing-top passed at 80:43
  signoff: upf-check passed at 80:43
  signoff: plants passed at 81:21
  signoff: 11 passed, 0 failed

A sign-off step passes when the command ends OPEN, with every failing item on
the pending list. Both levels did::

  SIGNOFF OPEN cabac_tile (not signed off): 26 passed; open: mutants; not applicable: lock, ...
  SIGNOFF OPEN gisors_cabac (not signed off): 27 passed; open: size, levels; not applicable: lock, ...

The clone holds no locked copy of the limits, so the lock check is N/A there,
which is the one check fewer that the tile passes against tile-signoff-4. The
figures equal those of tile-signoff-4 and top-signoff-4, which ran on layouts
built step by step in the main build folder: setup and hold slack +35.0 and
+8.4 ps in the tile and +60.3 and +8.1 ps at the top, drop 0.18% in the tile
and 1.44% at the top (VSS), 15,554 and 45,789 logic cells, and mutant scores
of 83.3% and 93.3%. The layouts come out the same from a clean checkout.
