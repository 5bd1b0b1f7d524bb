Tile port shares on release 1.3's, release 1.4's and the banded top layouts
============================================================================

Run port-bands-1 measured the share of the cycle that the top takes outside
each tile port on three top layouts, found why ``ctl_start`` and ``syn_ready``
got worse from release 1.3 to release 1.4, and laid the top out again with
the cause mended. The tile's layout is the same in all three (release 1.3's,
byte for byte), so only the top's placement and tree differ.

What was run
------------

- Release 1.3's top: a fresh clone of cc8866b (tag ``v1.3``), built with
  ``make layout-top`` at eight router threads. Its largest share in each
  group equals release 1.3's record (make-signoff-12): 714.7, 845.0, 823.5 and
  588.2 ps.
- Release 1.4's top: the routed top of make-signoff-14 (fresh clone of
  e25ca2b, tag ``v1.4``).
- The banded top: the working build at 6e9718c, which make-signoff-15 then
  rebuilt from a fresh clone.
- The check on each: ``flow/gisors_cabac/tile_budgets.tcl`` and
  ``scripts/tile_budgets.py --table`` of 97cd8b8, at SS in ``func`` with the
  tile's SS view and its sign-off insertion of 196.5 ps. From 97cd8b8 on, each
  tile output port gets a report of its own; before it, a register reached
  from several ports kept only its worst path, so ``sub_data``, ``sub_bytes``
  and ``sub_last`` had no share of their own. The group maxima of the two
  releases are the same either way.
- The shares are the same at both grades, since one layout serves both; the
  budgets differ. The full tables, by tile copy and port, are the generated
  files ``port-bands-1-release-1.3.csv``, ``port-bands-1-release-1.4.csv`` and
  ``port-bands-1-6e9718c.csv`` beside this record (900 MHz budgets).

Shares
------

.. list-table:: Largest share of each tile port over the eight copies (ps), with its tile
   :header-rows: 1

   * - port
     - group
     - budget at 800 / 900 MHz
     - release 1.3
     - release 1.4
     - 6e9718c
   * - ``ctx_init_addr``
     - ``SPINE_IN_PS``
     - 780 / 780
     - 671.0 (s0)
     - 694.6 (s0)
     - 397.1 (s0)
   * - ``ctx_init_data``
     - ``SPINE_IN_PS``
     - 780 / 780
     - **781.0** (s0)
     - 758.6 (s0)
     - 431.9 (s0)
   * - ``ctx_init_valid``
     - ``SPINE_IN_PS``
     - 780 / 780
     - 658.6 (s2)
     - 597.9 (s3)
     - 364.0 (n0)
   * - ``rst_n``
     - ``SPINE_IN_PS``
     - 780 / 780
     - **845.0** (s0)
     - 693.6 (s0)
     - 580.8 (s0)
   * - ``scan_in``
     - ``SPINE_IN_PS``
     - 780 / 780
     - 715.0 (s0)
     - 694.6 (s0)
     - 725.4 (s3)
   * - ``syn_data``
     - ``SPINE_IN_PS``
     - 780 / 780
     - **782.1** (s3)
     - 773.9 (s3)
     - 327.2 (s2)
   * - ``syn_valid``
     - ``SPINE_IN_PS``
     - 780 / 780
     - 661.1 (s3)
     - 590.1 (n3)
     - 252.4 (s1)
   * - ``sub_bytes``
     - ``SPINE_OUT_PS``
     - 850 / 850
     - 632.4 (n0)
     - 628.8 (n0)
     - 615.4 (s3)
   * - ``sub_data``
     - ``SPINE_OUT_PS``
     - 850 / 850
     - 634.9 (s0)
     - 655.1 (s0)
     - 799.7 (s3)
   * - ``sub_last``
     - ``SPINE_OUT_PS``
     - 850 / 850
     - 532.5 (n0)
     - 737.3 (s0)
     - 672.3 (s3)
   * - ``sub_valid``
     - ``SPINE_OUT_PS``
     - 850 / 850
     - 725.4 (s0)
     - 789.0 (s3)
     - 825.8 (s3)
   * - ``syn_ready``
     - ``SPINE_OUT_PS``
     - 850 / 850
     - 823.5 (s2)
     - **859.6** (s2)
     - 580.5 (n1)
   * - ``ctl_start``
     - ``PORT_IN_PS``
     - 625 / 600
     - **714.7** (n3)
     - **803.9** (s3)
     - 449.1 (s0)
   * - ``sub_ready``
     - ``PORT_IN_PS``
     - 625 / 600
     - 489.0 (s0)
     - 480.5 (s0)
     - 547.7 (s3)
   * - ``ctl_busy``
     - ``PORT_OUT_PS``
     - 625 / 556
     - 483.4 (s0)
     - 484.4 (s0)
     - 251.5 (s0)
   * - ``ctl_done``
     - ``PORT_OUT_PS``
     - 625 / 556
     - 499.9 (n0)
     - **567.4** (n0, at 900 MHz)
     - 159.2 (n3)
   * - ``ctl_error``
     - ``PORT_OUT_PS``
     - 625 / 556
     - 469.1 (n3)
     - 433.9 (s3)
     - 187.1 (s0)
   * - ``ctl_length``
     - ``PORT_OUT_PS``
     - 625 / 556
     - **588.2** (s0, at 900 MHz)
     - 550.5 (s3)
     - 182.1 (s0)

Bold shares miss their budget (at 900 MHz where marked, at both grades
otherwise). ``make check-tile-budgets`` fails on release 1.3's and release
1.4's layouts and passes on 6e9718c's at both grades. Four shares grew on
the banded layout and stay within their budgets: ``sub_valid`` (825.8 ps,
24.2 ps to spare), ``sub_data`` (799.7 ps) and ``sub_ready`` (547.7 ps, 52.3 ps
to spare at 900 MHz), all of tile s3, whose substream capture stands by the
merger; and ``scan_in`` (725.4 ps), which follows the chains' stitch.

.. list-table:: ``ctl_start``, ``syn_ready`` and ``rst_n`` of each tile copy (ps)
   :header-rows: 1

   * - tile
     - ``ctl_start``: 1.3, 1.4, 6e9718c
     - ``syn_ready``: 1.3, 1.4, 6e9718c
     - ``rst_n``: 1.3, 1.4, 6e9718c
   * - ``u_tile_s0``
     - 371.2, 353.2, 449.1
     - 567.2, 537.3, 542.2
     - 845.0, 693.6, 580.8
   * - ``u_tile_s1``
     - 403.7, 386.7, 388.9
     - 642.0, 812.1, 562.8
     - 651.5, 349.4, 268.5
   * - ``u_tile_s2``
     - 580.0, 590.7, 322.3
     - 823.5, 859.6, 571.7
     - 700.6, 495.1, 370.9
   * - ``u_tile_s3``
     - 667.1, 803.9, 349.6
     - 821.8, 673.7, 559.2
     - 468.4, 579.9, 430.3
   * - ``u_tile_n0``
     - 340.4, 332.1, 377.2
     - 460.1, 640.5, 467.4
     - 783.3, 572.7, 507.0
   * - ``u_tile_n1``
     - 345.1, 337.8, 307.9
     - 629.0, 627.1, 580.5
     - 290.5, 334.7, 359.4
   * - ``u_tile_n2``
     - 482.7, 488.2, 306.8
     - 545.5, 682.1, 551.6
     - 501.6, 380.1, 316.0
   * - ``u_tile_n3``
     - 714.7, 761.1, 348.8
     - 652.2, 581.8, 423.2
     - 693.7, 630.1, 312.6

Cause
-----

The budgets bind the tile alone. The top is timed whole on the tile's views,
where these paths have hundreds of picoseconds of slack, so nothing in the
top's flow held its side of a tile port, and its registers stood where its own
logic pulled them. Read on the layouts (instance places from the routed
databases):

- ``ctl_start``: all eight ``tile_ctl_start`` registers stood at x 86 to 89
  um on both releases, beside the sequencer, while the tiles' pins lie at x 40
  to 348 um. Tile s3's path was a 260 um wire through 11 slew and rebuffer
  cells. On release 1.4 its data path, from the register's clock pin to the
  tile pin, took 763.6 ps against 611.6 ps on release 1.3; the register's
  clock arrived at 472.4 ps against 459.4 ps, and the tile's ``clk`` pin at
  235.6 ps against 207.4 ps (SS, late).
- ``syn_ready``: every stream's last slice stood near the west edge on both
  releases, the means of its registers at x 11 to 78 um (stream 2's registers
  at x 55 to 80 um on release 1.4), though the specification puts it beside
  the tile. Tile s2's ``syn_ready`` left its pin
  at x 250 um, crossed 190 um in six buffers and then the slice's enable logic
  (seven levels) into 131 registers, whose clock arrived at about 410 ps.
- ``rst_n``: synthesis hung each tile's reset pin on the buffer tree that also
  resets the top's registers of that tile, and repair left the pin at the end
  of a chain of up to a dozen buffers.
- ``ctl_done`` and ``ctl_length``: the control captures stood by the merger and
  registers (tile n0's ``ctl_done`` capture at x 240 um, its pin at x 41 um).

Mend
----

Each tile now has an edge band: the 4.32 um of the spine beside its pins, as
wide as the tile, fenced for the top's registers at its control and syntax
ports (specification, Floorplan). It holds the tile's ``ctl_start`` and
context-word registers, its stream's last slice and its control captures, and
for a north tile its clamps with the captures behind them, as before. The
tile's reset pin gets a driver of its own from the reset register, which
stands in the band. The bands hold 233 cells (south) and 499 cells (north),
84.6 and 112.0 um2.

Alternatives were judged at placement by the half-perimeter wirelength of all
signal nets (573,500 um on release 1.4), at global route, and on the routed
layout:

.. list-table::
   :header-rows: 1

   * - band contents
     - wirelength at placement
     - result
   * - ``ctl_start`` and the reset driver
     - 573,300 um
     - leaves ``syn_ready`` as it was
   * - and the context-word registers
     - 595,100 um
     -
   * - and the control captures
     - 617,100 um
     -
   * - ``ctl_start``, the reset driver and the slices
     - 608,800 um
     -
   * - the reset register, the reset driver and the slices
     - 661,100 um
     - the register's buffer tree followed it
   * - ``ctl_start``, the reset driver, the slices and the logic that serves
       only the band's registers
     - 661,700 um
     -
   * - the kept set and the reset register
     - 694,900 um
     -
   * - the kept set, the reset register and the logic that serves only the
       band's registers
     - 734,000 um
     - global route 6.3% of the die above capacity; detailed routing left 28
       shorts
   * - the kept set, the reset register and the south substream captures
     - 731,200 um
     - global route failed: 7.7% of the die above capacity, up to 138%
   * - the kept set: ``ctl_start``, context words, control captures, slices,
       reset driver
     - 668,000 um
     - global route 0.6% of the die above capacity (release 1.4: 0.2%); routed
       clean

Two earlier layouts, with the south substream captures in the bands and no
reset driver, routed but left ``rst_n`` at 820.4 ps (register free) and 804.2
ps (register in the band), both over 780 ps; the reset driver mends that.

Timing of the banded layout
---------------------------

On 6e9718c's parent (3a60c04) the flow's final report read +0.2 ps at SS, and
sign-off at 900 MHz read -13.6 ps from ``m_axi_wready`` to ``m_axi_wvalid``:
the post-route ECO's hold repair had spent that path's setup down to its margin
of 0, and sign-off's reference pin for the ports (the register at the mean
clock arrival) arrived 30 ps later at SS than the ECO stage's (498 against 468
ps). The stage already pads the inputs' hold for the same reference at FF; it
now also takes their maximum arrival 40 ps later. The ECO then ends at +5.5 ps
on the padded ports, and the flow's final report reads +44.9 ps at SS and
+8.2 ps hold at FF. Sign-off of the 900 MHz top on the working build of
6e9718c passed its timing, power and drop checks (slack 54 of 54). The same
sign-off on 3a60c04 also found five nets without parasitics: the reset
drivers' nets bore their cells' names, which the netlist reader refuses; 6e9718c
names them after the tile pins.

The sign-off of this layout in every configuration is make-signoff-15, which
recorded its figures, and make-signoff-16, the release run of ef06f5f.
