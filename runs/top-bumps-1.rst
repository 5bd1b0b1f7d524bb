Bump array and the drop on every rail
=====================================

The first full pass put each rail's bumps on a 50 um grid of its own, with the
ground grid offset by half a pitch. Read as one array, that is a 35 um array:
the closest pair (a VDD pad at 12.25, 25.0 um and a VSS pad at 31.0, 50.0 um)
stands 31.25 um apart, and 13 of the 85 pads reached past the die's east or
north edge. The requirements' 50 um pitch is the pitch of the one bump array,
the least distance between any two bumps.

Fix
---

``flow/gisors_cabac/bumps.tcl`` now lays one array of 9 by 5 sites at 50 um,
centred on the die, with power and ground as a checkerboard. Power sites over
the north row carry ``VDD_SW`` and the others VDD. The columns stand midway
between a VDD strap and the VSS strap 6.25 um beside it, so each 16 um pad lands
on one strap of its own net, and the analysis feeds that strap at five points
along the pad. The script also writes the package's bump table, and the routed
targets check holds it to the pitch, the die and the rows. On the earlier map
the check reports::

  MISS  closest bumps                                         31.250 um   target >= 50.0 um
        VDD at (12.25, 25.0) and VSS at (31.0, 50.0)
  MISS  bump pads off the die                                        13   target 0

The power grid was left as it was. Sign-off's drop script, rerun on the routed
top of top-route-5 with the new feed points, showed every rail within the top's
2.1% share before any sign-off run, so no strap was changed.

Runs
----

``signoff run signoff/gisors_cabac.toml --only power,ir`` (build/signoff/top_ir_s3,
12 minutes) and ``signoff run signoff/gisors_cabac_north_off.toml --only
power,ir`` (build/signoff/top_north_off_s3, 11 minutes), both on the layout of
top-route-5 at commit 1eb9236::

  PASS  ir           3 of 3 items passed, 733 s
          note: static, with ideal supplies: VDD at the 70 points of power.sources;
          VDD_SW at the 45 points of power.sources; VSS at the 110 points of power.sources

.. list-table::
   :header-rows: 1

   * - figure
     - two grids (top-signoff-4)
     - one array, all tiles on
     - one array, north row off
   * - bumps VDD / ``VDD_SW`` / VSS
     - 27 / 18 / 40
     - 14 / 9 / 22
     - 14 / 9 / 22
   * - closest pair of bumps
     - 31.25 um
     - 50.0 um
     - 50.0 um
   * - drop on VDD
     - 0.93% (6.51 mV)
     - 1.39% (9.76 mV)
     - 1.39% (9.73 mV)
   * - drop on ``VDD_SW``
     - 1.29% (9.03 mV)
     - 1.57% (11.0 mV)
     - 1.57% (11.0 mV), no real state
   * - drop on VSS
     - 1.44% (10.0 mV)
     - 1.73% (12.1 mV)
     - 1.72% (12.1 mV)
   * - block power at the workload
     - 154.1 mW
     - 154.1 mW
     - 153.2 mW

The north-off run's workload (``+test=workload +north=off``) codes four tiles
and never requests the north rail. Sign-off still takes every supply as on and
counts each tile copy at the 17.11 mW of the tile's own run, so the north-off
VDD figure carries the top's cells at their north-off activity (0.9 mW less
than with every tile on) and the south tiles at full power, its VSS figure
still carries the north tiles, and its ``VDD_SW`` figure stands for no real
state. The SRAM power in every figure is the analysis figure of the
specification (12 mW a tile), an estimate.

Not checked: the drop with the SRAMs' own power, and any dynamic drop.
