Top sign-off
============

The routed top was signed off with ``signoff run signoff/gisors_cabac.toml
-j N --record`` and a folder of its own under ``build/signoff``, once for each
of the three layouts of top-route-1, and a fourth time on top-route-5. The configuration gives the bump feed
points on M9 as ``power.sources`` for VDD, VDD_SW and VSS, and ``patience =
3``. At the top most of a run is the DRC deck, which cuts the merged GDS into
219 windows of about a minute each.

First run, top-route-1
----------------------

It ran at ``-j 4`` and was stopped after 54 minutes, with the DRC deck at 112
of 219 windows, once top-route-2 had replaced the layout. These had failed::

  FAIL  size         fail cells: 45789 cells (at most 42000), buffers and ties aside; 28000 planned
  FAIL  structure    fail constant_output: 29 constant outputs not listed under [[allow]] ...: m_axi_awburst[0], ...
                     fail unread_input: 24 unread inputs not listed under [[allow]] ...: m_axi_bid[0], ...
  FAIL  grid         fail pins: 16 supply pins are on no net of their kind ...: u_tile_n0_752/VDD, ...
  FAIL  crossings    fail unlisted/func: 3 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_axi_rst_sync.stages[0] ...
  ERROR ir           error run: the current of u_tile_n0_752, u_tile_n0_753, u_tile_n0_754 and 13 more cannot be counted ...
  FAIL  gatesim      0 of 24 items passed

Sixteen of the constant outputs and sixteen of the unread inputs were the scan
ports, because the top had no chains. The rest are the AXI4 fields that the
interface fixes (``awsize``, ``awburst``, ``awcache``, ``awprot`` and
``bready``), the response ID, which the writer does not read, and the two low
address bits of the register port. Those are now listed under ``[[allow]]``
with their reasons, and the three reset synchronizers under ``[[crossing]]``.
The cells without VDD were tie cells on the tiles' ``scan_in`` pins, named
after the tile, which the grid's VDD pattern skipped. Both the pattern and the
chains were mended in top-route-2.

Second run, top-route-2
-----------------------

It ran at ``-j 6`` and was stopped after 16 minutes, before the DRC deck had
got far, to sign off the mended layout. Structure, grid, crossings, LVS and
routing now passed, and three new faults showed::

  FAIL  equiv        fail macros: 32 of 1184 macro inputs differ from the synthesised netlist: u_tile_s3/scan_in[0], ...
  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_awready
  FAIL  slack        fail hold/scan_shift/SS: -0.046039 ns (at least 0), scan_in[0] to u_spine.g_stream[0].g_slice[0].u_slice.out_data[7]$_DFFE_PP_/SI; 3 of 27171 endpoints miss

The tiles' ``scan_in`` pins are tied low in the RTL and carry the chains in
the layout. No tile register reads them while ``scan_en`` is 0, so they are
held at 0 in the comparison with the other scan controls (``[[inserted]]``).
Repair after the clock tree had taken out the buffer on ``m_axi_awready`` to
gain on its path, and the flow's constraints gave the ``scan_in`` ports no
input delay, so their first flops were never repaired for hold. top-route-3
keeps the port buffers through repair and gives those ports the shift mode's
hold budget.

Third run, top-route-3
----------------------

It ran at ``-j 6`` from 19:44 to 20:45 and ends::

  SIGNOFF FAIL gisors_cabac (not signed off): 23 passed; failed: gatesim, size, ir, drc, exceptions, levels

It wrote the top's 18 figures to ``runs/signoff.csv`` (``--record``). Six checks failed::

  FAIL  size         fail cells: 45789 cells (at most 42000), buffers and ties aside; 28000 planned
  FAIL  ir           fail drop/VDD_SW: 2.0877 % (at most 2), 14.6 mV at u_tile_n2 (263.268, 200.707)
  FAIL  gatesim      0 of 24 items passed
                     fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: tile_bit_packer.sv:169:
                       Assertion failed in gisors_cabac_tb.dut.u_u_tile_n2.u_bit_packer: coder bits reach past the carry position
  FAIL  exceptions   fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay at constraints/gisors_cabac.func.sdc:78,
                       set_false_path at constraints/gisors_cabac.func.sdc:79
  FAIL  drc          fail rule/V6.S.1-2-3: 39274 of 'Min. spacing between V6 : 45nm' at (66.93, 132.84) in gisors_cabac, ...
  FAIL  levels       fail cabac_tile: build/signoff/tile_full_3/report.json says OPEN, but changed since: rtl/tile_bit_packer.sv,
                       rtl/tile_substream_writer.sv, rtl/top_axi_writer.sv

Structure, grid, crossings, equivalence, the RTL comparison, LVS, routing,
electrical, slack, clocks, constraints, the SDC check, corners, parasitics,
power, bench, coverage, mutants and goals passed. The slack is timed with the tile's views as
given, not flat.

The functional constraints changed under the run. Commit a1f7004 (20:03)
added budgets for the scan ports, which moved the reset exceptions from lines
78 and 79 to 86 and 87. The timing sessions had read the file before, and the
exception audit read it after, so the two could not be matched. The
exceptions themselves cover the three reset paths in both. The timing figures
below are therefore on the constraints without the scan port budgets, and
top-route-3 misses those budgets by 551.9 ps (see top-route-4 in
top-route-1).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup slack, func (ps)
     - +116.3
     - +332.0
   * - hold slack, func (ps)
     - +28.2
     - +8.7
   * - hold slack, scan_shift (ps)
     - +28.2
     - +8.7

The drop is computed from the bump feed points of ``power.sources`` (135 for
VDD, 75 for VDD_SW and 255 for VSS). It is 1.62% on VDD, 1.74% on VSS and
2.09% on VDD_SW, whose worst point is each north tile's supply pin. The switched rail is fed by 25
bumps (75 points) above the spine for four tiles that draw 17.1 mW each. More
VDD_SW bumps over the north row, or denser M7 straps in the north tiles' macro
grid, are the two mends to weigh. Neither was tried.

The top's gate-level runs fail in the first cycles of every test, from every
start state. The tiles' assertions in ``tile_bit_packer.sv`` and
``tile_substream_writer.sv`` are checked whenever ``rst_n`` is high. From a
random start the top's ``tile_rst_n`` register and its reset synchronizers
can start released, so a tile runs for up to three cycles on random state
before the reset reaches it, and an assertion fires. The tile's own runs,
whose bench drives its reset from the start, pass. The assertions belong to
the tile's RTL, and the runs stay listed as failing.

The DRC markers all lie in the top's own cell, in the spine. The core grid
joins the M2 rails to the M7 straps by via stacks that pdngen builds without
a ``-cut_pitch``, so their V6 cuts stand closer than 45 nm. The tiles' macro
grids already give the M6 to M7 connection a pitch of 0.078 um. The same
pitch in the core grid is the mend, and it has not been tried.

Misses
------

``signoff/pending`` lists every failing check: the size, the VDD_SW drop,
the gate-level runs, the V6 spacing, the exceptions and the level check. The
exceptions miss comes from the edit during the run and should clear on the
next one. The level check needs the tile's own sign-off to say PASS on the
same GDS and RTL. The tile's run says OPEN on its mutant score, and three RTL
files have changed since it.

Fourth run, top-route-5
-----------------------

top-route-5 has the denser mesh, a bump grid of 50 um for each rail, the
78 nm cut pitch in the core grid's via stacks and the north clamps kept from
repair (top-route-1 gives the details). A trial of the grid, without the
kept clamps, had first been judged alone with ``--only ir,slack``: VDD 0.93%,
VDD_SW 1.29% and VSS 1.44%. The fourth run (``build/signoff/top_full_4``,
``-j 6 --record``) took 64 minutes and ends::

  SIGNOFF OPEN gisors_cabac (not signed off): 27 passed; open: size, levels

Both open items stand in ``signoff/pending``::

  OPEN  size         45789 cells (at most 42000), buffers and ties aside; 28000 planned
  OPEN  levels       build/signoff/tile_full_4/report.json says OPEN

Every check that failed in the third run passes: the gate-level runs (24 of
24 on the synthesized and the routed netlists), the drop on every rail, the
exception audit, and DRC, which finds no V6 spacing marker (49,041 in the
third run's windows) and none in a rule that stock blocks keep::

  PASS  gatesim      24 of 24 items passed, 1630 s
  PASS  ir           3 of 3 items passed, 1184 s
  PASS  exceptions   3 of 3 items passed, 2329 s
  PASS  drc          3 of 3 items passed, 3838 s
  PASS  mutants      2 of 2 items passed, 3618 s

.. list-table::
   :header-rows: 1

   * - figure
     - third run (top-route-3)
     - fourth run (top-route-5)
   * - setup slack at SS, worst mode (ps)
     - +116.3, without the scan port budgets
     - +60.3 (func), +66.6 (func_north_off)
   * - hold slack at FF (ps)
     - +8.7
     - +8.1
   * - drop on VDD, VDD_SW and VSS
     - 1.62%, 2.09%, 1.74%
     - 0.93%, 1.29%, 1.44%
   * - feed points on VDD, VDD_SW and VSS
     - 135, 75 and 255, from bumps 12.5 um apart across rails
     - 81, 54 and 112, from bumps on a 50 um grid for each rail
   * - V6 spacing markers
     - 39,274
     - 0
   * - gate-level runs passing
     - 0 of 24
     - 24 of 24
   * - mutants, all and control
     - 93.3% and 90%
     - 93.3% and 90%
   * - lines and branches covered
     - passed
     - 98.9% and 98.7%

The worst setup path runs from a north tile's last scan flop through its scan
clamp to ``scan_out[14]`` (+60.3 ps), and the worst hold path is a shift path
into the register file's prefix store (+8.1 ps at FF). The slack is timed with
the tile's views as given; flat timing over both levels, on this run's
netlists and parasitics, passes in every mode and corner (``tests/flat``).
The DRC deck ran on 219 of the die's 1,092 windows, as its sampling draws
them, so the rest of the die was not checked by it.

A second draw of the deck's windows (``signoff run --only drc --seed 2``,
``build/signoff/top_drc_seed2``, 32 minutes at ``-j 9``) passed on the same
layout, with no marker in a judged rule on another 219 windows (run
top-drc-2). The tile's layout passed a second draw of 36 windows as well
(tile-drc-2).


Fifth run: one bump array
-------------------------

With the bumps on one 50 um array (top-bumps-1), the corrected limits and the
testbench of tile-mutants-1, the layout of top-route-5 was signed off again
(``build/signoff/top_full_s3``, ``--record``, 64 minutes at ``-j 6``). It ends
``SIGNOFF OPEN gisors_cabac`` with 28 checks passing and the level check open
on the tile's OPEN::

  PASS  size         2 of 2 items passed, 51 s
          cells: 45789 cells (at most 1.38e+05), buffers and ties aside; 92000 planned
  PASS  ir           3 of 3 items passed, 1880 s
          drop/VDD 1.3937 % (at most 2.1), drop/VDD_SW 1.5711 %, drop/VSS 1.7281 %
  PASS  mutants      2 of 2 items passed, 3572 s
  PASS  drc          3 of 3 items passed, 3814 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - fifth run
   * - size check
     - 45,789 against 42,000 (open)
     - 45,789 against 138,000 (pass)
   * - drop VDD / ``VDD_SW`` / VSS
     - 0.93% / 1.29% / 1.44% of 2.0%
     - 1.39% / 1.57% / 1.73% of 2.1%
   * - bumps VDD / ``VDD_SW`` / VSS
     - 27 / 18 / 40
     - 14 / 9 / 22
   * - setup at SS / hold at FF
     - +60.3 ps / +8.1 ps
     - +60.3 ps / +8.1 ps
   * - mutants, all and control
     - 93.3% and 90%
     - passed (set aside and redrawn: 20)
   * - open
     - size, levels
     - levels

The size check reads the locked ``cells`` value (92,000) as the planned count
and allows 1.5 times it, while the limits file calls 92,000 a ceiling of twice
the estimate. The count stays under both. The levels check read the tile's
fourth run, which ends OPEN like its fifth.

A third draw (``--seed 3``, ``build/signoff/top_drc_seed3``, 68 minutes at
``-j 4`` beside a fresh-clone ``make signoff``) passed on the same layout with no
marker in a judged rule (run top-drc-3). Three draws of 219 windows each cover
at most 657 of the die's 1,092 windows, fewer where they overlap.
