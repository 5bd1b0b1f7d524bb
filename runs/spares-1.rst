Spare cells, chain ends and the tile's channel rows
===================================================

Run spares-1 rebuilt both levels from commits b7a60f4 to 63d7f2b in the
working build (placement to GDS, then sign-off with ``--record`` at each
level and for the top with the north row off). It decided the spare plan of
release 1.2, the new rule for the last flop of a chain, and the blockage of
the tile's row ends beyond the straps' reach.

Spare cells
-----------

``flow/common/spares.tcl`` runs right after global placement. Each group
holds four SDFHx1 (LVT) scan flops, three NAND2x1, three NOR2x1, four INVx1,
two AOI22x1, two OAI22x1, two XOR2x1, two BUFx2 and one TIELOx1 that holds
every input, the flops' clock pins among them. The groups' centres come from
a grid at the pitch, each moved to the nearest row point clear of macros and
regions, and a group is added at the farthest row point while any lies
beyond 25 um::

  tile: spares: 9 groups, 207 cells, 1.23% of 16833 placed cells, farthest row point 24.3 um from a group
  top:  spares: 28 groups, 644 cells, 1.22% of 52648 placed cells, farthest row point 19.5 um from a group

The tile's groups stand at x = 16, 47 and 74 um and y = 16, 47 and 78 um;
the top's in two lines of 14 along the spine, at y = 115.4 and 140.5 um,
30 um apart from x = 15 to 405 um. No group lies under the north tiles or in
their clamp bands.

Every stage report prints the spares' kinds, connections and places as
checksums. The connections stay the same from global placement to the final
database at both levels (tile 77081285, top 88df7cd4), with every gate and
tie cell kept from repair and no flop kept. The places settle at the first
legalization and move once more where later cells are legalized beside them
(the tile after the tree, the top after the repairs on global routes), and
stay from there to the end.

No sign-off check flagged the spares: structure, equiv, rtl, crossings,
electrical and slack passed at both levels with no entry for them, as the
command's help says. The stage check for CI (unclocked pins, ``check_setup``) listed the 36 spare
flops of the tile as unclocked. It now passes a flop whose ``CLK`` is on a tie
cell and fails on any other; a planted cut clock is seen to fail it. The scan
trace counts spare flops apart and fails on a spare flop with a clock
(``plant-spare``).

Chain ends
----------

The tile's chain 2 ended on ``reset_n``, whose output feeds the reset tree. A
chain now never ends on a synchronizer's stage or on a register with more
than 8 loads through buffers and inverters; such a flop goes to the chain's
start. Chain 2 now ends on ``u_binarizer.u_operands.skid_data[24]`` and starts
on ``reset_n``.

The tile's drop
---------------

With the spares in, sign-off read the tile's VSS drop at 0.32% (share 0.3%)::

  fail drop/VSS: 0.31943 % (at most 0.3), 2.24 mV at clkbuf_leaf_3_clk (16.794, 14.58)

In 5 um squares the worst square read 2.24 mV and the next 1.11 mV. The
point is the right end of the rows in the channel between the two west SRAM
columns (x = 11.39 to 17.28 um), where a BUFx12 leaf buffer of 24.5 uW stood.
Those rows end 2.45 um past the last M2-to-M5 via stack of VSS (at x =
14.83 um), while the strap pitch of 2.7 um leaves every other row point within
1.35 um of one. Release 1.1's worst point (0.27%) was in the same channel.

Moving the second column 0.5 um right, so that the rows would reach the next
strap, was tried first: the column's pins then met the core straps and the
router left 383 violations on M4 beside them. The fix kept the floorplan and
blocks, after the grid is built, every row end farther than 1.35 um from a
stack of either rail (``flow/cabac_tile/rail_reach.tcl``, 550 um of row).
Filler cells still fill those ends.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (make-signoff-7)
     - spares, channel as before
     - spares and blockages (release 1.2 layout)
   * - tile drop, VDD and VSS
     - 0.26% and 0.27%
     - not kept and 0.32%
     - 0.198% and 0.195%
   * - tile setup at SS, hold at FF, sign-off
     - +52.8 and +4.7 ps
     - +35.4 and +6.7 ps
     - +113.8 and +7.3 ps
   * - cells added by the post-route ECO stage (hold repair), tile
     - 197
     - 313
     - 212

The top and flat timing
-----------------------

The top rebuilt on the tile of the last column. Sign-off of the top ended
OPEN on its level check alone, 28 checks passing. Its first run counted the
tiles at zero power, because the tile's own run was made again beside it, so
its power and drop were run and recorded once more with the tile's run in
place (the figures below). Flat timing over both levels, on those runs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (make-signoff-7)
     - release 1.2 layout
   * - top setup at SS, hold at FF, sign-off
     - +46.3 and +5.5 ps
     - +67.3 and +6.6 ps
   * - cells added by the post-route ECO stage (hold repair), top
     - 999
     - 961
   * - flat setup at SS, every mode
     - +8.1 ps, ``scan_out[14]``
     - +66.0 ps, ``u_spine.g_stream[2].u_edge.skid_data[17]/D``
   * - flat hold, worst of SS, TT and FF
     - +5.5 ps
     - +5.4 ps (``scan_shift`` at FF)
   * - top drop, VDD, ``VDD_SW`` and VSS, all tiles on
     - 1.39%, 1.57% and 1.72%
     - 1.39%, 1.57% and 1.73%
   * - top power at the workload, block
     - 153.6 mW
     - 153.9 mW

The flat worst setup path is no longer a scan output: ``scan_out[14]`` now
leaves its tile from a binarizer operand register, and the top's worst path
is a syntax input register of the spine.

Not checked here
----------------

The spare flops' places are not frozen after placement, so later
legalizations may move them by a few sites. The reach of 25 um is measured
from group centres to row points; the cells of a group spread over about
4 um. The blockages are judged by the tile's drop alone; a row end that is
both beyond the reach and under a tap cell is blocked only from the tap on.
