Release 1.1: make signoff from a fresh clone
============================================

A fresh clone of commit 0673643 ran ``make signoff SIGNOFF_CORES=9`` in an empty
build folder, with the flow at its default of eight threads. It rebuilt both
levels to GDS through the post-route ECO stage, ran the sign-off command on the
tile, the top and the top with the north row off, then the four-state runs, the
header write, the scan flush, the flat clock and flat timing, the routed
targets, the power intent check, every planted fault, the hand-off views and
the hand-off SDC check. It took 100 minutes, and 14 of its 15 steps passed:
the hand-off SDC check failed in the scan shift mode (below). The layouts are
those of runs tile-route-8 and top-route-11, cell for cell (the ECO's reports
are the same).

Verdicts
--------

::

  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed

The tile misses only ``mutants:all`` (25 of 30 against 26) and the top only its
level check, which waits for the tile's PASS. Both rows stand in
``signoff/pending``. ``signoff run --release`` was run at neither level. The
record check passed at both levels against the figures committed in 0673643.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (make-signoff-3)
     - release 1.1
   * - hold-repair cells, tile and top
     - 3,000 and 5,697
     - 208 and 1,070
   * - area of those cells (um2)
     - 250.1 and 465.5
     - 12.8 and 74.1
   * - cells as placed, both levels
     - 232,156
     - 205,245
   * - standard-cell area, tile and top (um2)
     - 2,996.3 and 10,027.7
     - 2,760.5 and 9,635.4
   * - setup at SS, tile and top (ps)
     - +35.0 and +60.3
     - +52.8 and +46.3
   * - hold at FF, tile and top (ps)
     - +8.4 and +8.1
     - +4.7 and +5.5
   * - flat setup and hold (ps)
     - +24.5 and +8.0
     - +8.1 and +5.5
   * - power at the workload, tile and block (mW)
     - 17.11 and 154.1
     - 17.09 and 153.6
   * - leakage at TT, tile and top's own cells (uW)
     - 16.1 and 105.1
     - 15.5 and 105.4
   * - static drop, tile (VDD, VSS)
     - 0.18%
     - 0.26%, 0.27%
   * - static drop, top (VDD, VDD_SW, VSS)
     - 1.39%, 1.57%, 1.73%
     - 1.39%, 1.57%, 1.72%
   * - skew across the hierarchy, flat, SS (ps)
     - 61.0
     - 36.5 (flops)

The 1.0 power split comes from sign-off's power check run again on the 1.0
layouts (tile-rebuild-1, top-rebuild-1), since release 1.0 recorded totals
only. The hold cells come from ``make hold-classes`` on the release's layouts:
in the tile 123 on input paths, 81 on shift paths and 4 on shift paths from a
port; at the top 749 on input paths, 246 on shift paths, 68 on flop-to-flop
paths and 7 more.

Own checks
----------

- Flat timing passes in all nine mode and corner sessions: setup +8.1 ps at SS
  (``scan_out[14]`` in ``func``), hold +5.5 ps at FF.
- Routed targets: flat insertion at most 438.1 ps at SS, 431.0 ps through the
  divider, a tile's tree at most 200.7 ps, skew 36.5 ps across both levels and
  14.8 ps inside a tile (flops), SLVT 0.8% and 5.3%, channels 8.66 um, and the
  bump map as in release 1.0.
- Header write: 21 slices, AW at worst 2 cycles after the last done.
- Hand-off SDCs: each reads without error in OpenSTA with the hand-off views
  alone. In ``func`` and ``func_north_off`` every port figure lies within
  4.3 ps of the committed SDC's in the same session and of sign-off's. In
  ``scan_shift`` the check fails::

    scan_shift  FF  output_setup  4770.7  4766.2  4654.1  FAIL: differs from sign-off
    scan_shift  SS  output_setup  4555.2  4549.2  4424.8  FAIL: differs from the committed SDC, differs from sign-off
    scan_shift  TT  output_setup  4695.0  4690.1  4569.7  FAIL: differs from sign-off
    scan_shift  TT  output_hold     72.5    71.1    67.1  FAIL: differs from sign-off
    handoff ports: FAIL, 4 differences over 5.0 ps

  (hand-off SDC, committed SDC, sign-off, in ps). The committed SDC in the
  same session parts from sign-off as far as the hand-off one, so the session
  misses sign-off in that mode. The likely cause, not traced, is that sign-off
  times registers behind clock gates whose test enable is held at 1, which
  OpenSTA leaves untimed. The miss stands in ``signoff/pending``.

Not read further
----------------

- The tile's drop rose from 0.14% on run F's layout (make-signoff-5) to 0.26% on this one, near
  the tile's share of 0.3%. Its worst cells are leaf buffers of the tree in the
  south-west corner.
- Setup fell at both levels between runs F and G, and flat setup to +8.1 ps,
  when the kit's hold buffers left the stages before the ECO.
- The tile's hold at FF is +4.7 ps on an input path, against the ECO stage's
  margin of 8 ps.
