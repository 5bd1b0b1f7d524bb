Tile sign-off
=============

The routed tile was signed off in full three times, each with
``signoff run signoff/cabac_tile.toml -j 6`` and a folder of its own under
``build/signoff``. Each run took 13 to 15 minutes. The first ran on the layout
with M5 straps at 5.4 um (tile-route-1). The second and third ran on the kept
layout with M5 at 2.7 um (tile-route-2). The second also wrote the tile's
figures to ``runs/signoff.csv`` (``--record``).

First run
---------

Four checks failed::

  FAIL  structure  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
  FAIL  ir         fail drop/VDD: 0.40886 % (at most 0.4), 2.86 mV at clkbuf_0__04555_ (15.417, 16.47)
                   fail drop/VSS: 0.42686 % (at most 0.4), 2.99 mV at _16467_ (17.145, 16.74)
  FAIL  mutants    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  ERROR record     error run: runs/signoff.csv has no row for cabac_tile

``scan_mode`` has no load inside the tile. Its reset comes from the top's
synchronizer, which is where scan mode bypasses it, so the port is listed
under ``[[allow]]`` with that reason. The drop was the grid's and is covered
in tile-route-1. It was mended by halving the M5 pitch. The record had never
been written for the tile. The mutant score belongs to the bench, not to the
layout.

Last run
--------

The third run ends ``SIGNOFF OPEN cabac_tile``, with 27 checks passing and
mutants open on the pending list::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 100 windows; --seed draws others
          note: 19326 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  equiv        6 of 6 items passed
  OPEN  mutants      1 of 2 items passed
  PASS  record       18 of 18 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - last run
   * - setup slack, SS (ps)
     - 101.2
     - 35.0
   * - hold slack, FF (ps)
     - 7.1
     - 8.4
   * - clock latency / skew (ps)
     - 173.4 / 17.2
     - 178.1 / 13.6
   * - static drop (% / mV)
     - 0.427 / 2.99
     - 0.181 / 1.27
   * - power at TT (mW)
     - 17.11
     - 17.11
   * - signal wire length (um)
     - 91,126
     - 91,026
   * - router violations / DRC markers
     - 0 / 0
     - 0 / 0
   * - placed cells (no fill or taps)
     - 20,038
     - 20,080
   * - mutants caught (%)
     - 80
     - 80

The six surviving mutants are a stuck reset and an inverted write clock in the
SRAM wrappers, ``~ctl_done`` stuck at 0 in ``ctl_busy``, a reset value of
``u_arith_coder.shape_norm``, the packer's run-base condition and the writer's
``read_request`` in ``bank_read``. They stand in ``signoff/pending`` until the
bench catches them.

Not checked
-----------

* The SRAMs have no layout, so DRC and LVS take them as their LEF pins, and
  their timing views are typical only.
* DRC ran on 36 of the 100 windows of 10 um. The other windows are unchecked.
* LVS traced metal to the cells' pins and extracted no devices, as ASAP7 has
  no LVS deck.
* Sign-off does not judge the 19,326 markers in rules that stock blocks also
  break. At M5 5.4 um there were 12,545.

Fourth run
----------

The tile's RTL changed after the third run only in its assertions, which now
wait for a first reset (commit 5ef34bf). The layout of tile-route-2 was signed
off again on that RTL (``build/signoff/tile_full_4``, 15 minutes), so that the
top's level check reads a run on the current sources. It ends ``SIGNOFF OPEN
cabac_tile`` with 27 checks passing, the same figures as the third run, and
the same five survivors::

  PASS  gatesim      24 of 24 items passed, 801 s
  PASS  coverage     3 of 3 items passed, 502 s
  PASS  drc          3 of 3 items passed, 756 s
  OPEN  mutants      1 of 2 items passed, 879 s

Lines and branches are covered at 98.5% and 98.8%, and the control draw of
the mutants passes at 95% (19 of 20).

Fifth run
---------

The testbench gained the every-cycle checks and the reset and context
sequences of tile-mutants-1, and the configuration took ``patience = 4``. The
layout of tile-route-2 was signed off again on them (``build/signoff/tile_full_s3``,
``--record``, 16.5 minutes at ``-j 5``). It ends ``SIGNOFF OPEN cabac_tile``
with 27 checks passing and the same figures as the fourth run: setup +35.0 ps
at SS, hold +8.4 ps at FF, drop 0.18% against the new share of 0.3%, 15,716
cells against the new ceiling of 32,000, and the outline goal met at
8,855.9 um2. The mutant score stays at 25 of 30 (83%), 19 of 20 in control
logic, with the five survivors of tile-mutants-1::

  PASS  gatesim      24 of 24 items passed, 864 s
  PASS  drc          3 of 3 items passed, 866 s
  OPEN  mutants      1 of 2 items passed, 986 s
  PASS  goals        1 of 1 items passed, 0 s
