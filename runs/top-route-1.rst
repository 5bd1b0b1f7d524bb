Top from placement to GDS
=========================

The top was taken from its netlist of 46,462 cells (top-synth-3) through
placement, the clock tree, global and detailed routing, fill and the GDS
merge, each time with ``make finish-top`` at eight threads. The whole flow
takes about three minutes. It ran three times:

* top-route-1 had no scan chains at the top.
* top-route-2 swaps the top's flops for scan flops and stitches 16 chains
  through them and the tiles' chains, as the specification asks.
* top-route-3 also keeps the buffers at the ports through repair and gives
  the chains' inputs a hold budget in the flow's constraints, after the
  sign-off of top-route-2 found ``m_axi_awready`` without a buffer and the
  first flops of the chains 46 ps short of hold. Its DEF and GDS are the ones
  in ``build/gisors_cabac/final``, which the third sign-off run read.
* top-route-4 runs on the functional constraints of commit a1f7004, which
  give the scan ports budgets of 625 ps in the functional modes. Timed on
  those, top-route-3 misses by 551.9 ps at SS from
  ``u_power_ctrl.clamp_open_q`` through a north tile's scan clamp into
  ``scan_out[12]``, because its flow never saw a budget there and the chains
  of the east column end 360 um from their port on the west edge. top-route-4
  repairs those paths and meets timing. It lies in
  ``build/gisors_cabac/run4`` and has not been signed off.
* top-route-5 has the denser mesh and the bump grid of each rail (commit
  820b8aa), and keeps the north clamps and their input wires from repair
  (commit 035a51e). It was made with four threads and equals a trial at six.
  Its DEF and GDS are in ``build/gisors_cabac/final``.

Clamps kept from repair
-----------------------

On top-route-4, 145 of the 408 north tile outputs reached their clamps
through one to four always-on buffers (203 in all), and 28 ended on AND3 or
AO21 cells into which repair had merged the clamp. Both break the isolation
rule: a buffer on VDD with its input on the north rail floats while the row is
off. The clamps and the nets from the tile pins into them are now marked as
not to be touched in the floorplan. A first trial also kept the scan clamps
themselves, and repair then left their 360 um output nets unbuffered
(-57.2 ps into ``scan_out[14]``); only their input nets are kept now, since
a scan clamp drives a port and has nothing to be merged with.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5
   * - north outputs that reach an AND2 clamp directly
     - 263 of 408
     - 408 of 408
   * - setup slack at SS, extracted (ps)
     - +33.4
     - +26.0
   * - hold slack at FF, extracted (ps)
     - +5.3
     - +8.1
   * - global route overflow
     - none
     - none (2,384 edges over the adjusted capacity with free tracks)
   * - hold buffers at the tree stage
     - 3,457
     - 3,621
   * - cells placed, fill and taps aside
     -
     - 71,524 and eight tiles

Tile views
----------

The tile's LEF and its SS, TT and FF timing views are now written from the
routed tile (``6_final.odb`` of tile-route-2) with the extracted parasitics
of its final report, each corner in a session of its own and from the SDC
without ``set_driving_cell`` (tile-abstract-3). The LEF is unchanged. The
insertion that the SS view gives at the clk pin (``max_clock_tree_path``)
went from 203 to 240 ps at the clock tree stage to 192 to 230 ps routed, so
the top now balances against the routed tree.

Clock tree
----------

One tree reaches the top's 12,670 flops and the eight tiles' clk pins. The
builder counts each tile's own insertion from its view, so the pins are
clocked about 170 ps before the top's flops. The tree's skew is bounded at
60 ps (``ROUTER_CTS_ARGS`` in ``tools/tools.mk``). In top-route-3 the tree
builder put in 1,044 clock buffers, gave the tree 33.7 ps of skew with up to
28.1 ps more foreseen from routing, and found nothing to gain by skew on
purpose.

Timing is then repaired at SS and FF after the constraints are read again
with the tree built, so that the port budgets follow the tree's mean arrival.
The flow's constraints leave ``scan_en`` free, so shift paths get hold repair
too (3,457 hold buffers).

The figures below are from top-route-3 on extracted parasitics. The insertion
at a tile's clk pin is the late arrival. The flat figures come from ``make
flat-clock-top``, which reads both levels' routed netlists and SPEF files and
times the top's SDC at one corner.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top flops, insertion (ps)
     - 390.8 to 428.2
     - 237.5 to 257.0
   * - tile clk pins, insertion (ps)
     - 219.2 to 251.4
     - 135.2 to 155.7
   * - ``cfg_clk`` flops, insertion (ps)
     - 379.0 to 448.6
     -
   * - all flops of both levels, flat (ps)
     - 367.4 to 430.2
     - 223.0 to 258.5
   * - spread across the hierarchy, flat (ps)
     - 62.7
     - 35.5

Every flop is reached within 431 ps against the 600 ps limit (449 ps through
the ``cfg_clk`` divider against 710), and the spread across both levels is
62.7 ps against 100. The south tiles' flops come earliest, u_tile_s1's
34 ps ahead of the top's mean.

Routing
-------

Global routing shows no overflow. The tightest spots lie in the spine along
the south tiles' pin edge, at (221.2, 111.7) um and 100% of what detailed
routing can fill. 1,265 gcell edges exceed the adjusted capacity by 1,333
tracks, and all of them still have free tracks.

Repair at global route added 13,960 buffers on 12,561 nets, most of them on
nets into the tiles or over them, which the router buffers for sharper edges
at the tiles' pins, and 2,057 hold buffers. Detailed routing reached zero
violations (5,135 after the first pass). Fill follows, and the GDS is merged
with the routed tile's GDS for every tile, its SRAMs left empty as in the
tile.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - legalized placement
     - after the tree and repair
     - global route
     - routed
   * - setup WNS, SS (ps)
     - +99.6
     - +56.3
     - +85.6
     - +89.8
     - +107.4
   * - setup WNS, FF (ps)
     - +312.8
     - +305.9
     - +308.7
     - +308.5
     - +332.8
   * - hold WNS, SS (ps)
     - +39.9
     - +39.9
     - +24.9
     - +29.7
     - +28.6
   * - hold WNS, FF (ps)
     - +15.0
     - +15.1
     - +7.5
     - +5.5
     - +8.6
   * - TNS, setup and hold (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - instances
     - 53,799
     - 53,940
     - 58,330
     - 74,347
     - 164,164 with fill

The worst setup path of the routed top runs from ``u_regs.win_base_lo[28]``
to ``u_merger.g_lane[0].u_lane.burst_addr[38]``. The worst hold path at FF
runs from ``u_merger.g_lane[1].u_lane.s4_data[54]`` to
``u_merger.g_lane[1].u_lane.beat_data[117]``. Flat timing of both levels
gives +27.4 ps of setup at SS and +8.5 ps of hold at FF, both inside a tile
(the tile's own figures). Paths across the tile edge have +205.0 ps of setup
at SS and +25.6 ps of hold at FF.

Scan
----

top-route-1 left ``scan_in`` unread and ``scan_out`` tied low, and the tiles'
``scan_in`` pins on tie cells, which the first sign-off found
(top-signoff-1). From top-route-2 on all 12,670 flops are swapped for scan
flops after the floorplan, and the 703 inferred clock gates are opened by
``scan_en``. After global placement chain k runs through the 791 or 792 top
flops of the k-th stripe of the spine, then through chain k mod 4 of the south
tile and of the north tile in that stripe's column. The RTL's clamps on the
north tiles' ``scan_out`` drive nothing before stitching, so placement removed
them. The stitch builds a clamp of its own on the same enable, in the tile's
clamp region.

The tie cells that placement had put on the tiles' ``scan_in`` pins took names
such as ``u_tile_n0_752``, which the power grid's VDD pattern skipped, so 16
cells had no VDD. The pattern now matches the tiles by their whole name.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
     - top-route-3
   * - setup WNS at SS, routed (ps)
     - +117.3
     - +116.2
     - +107.4
   * - hold WNS at FF, routed (ps)
     - +9.5
     - +7.9
     - +8.6
   * - top flops, insertion at SS (ps)
     - 395.9 to 432.1
     - 396.7 to 435.3
     - 390.8 to 428.2
   * - flat spread across the hierarchy, SS (ps)
     - 54.2
     - 52.5
     - 62.7
   * - global route, edges over the adjusted capacity
     - 372
     - 1,282
     - 1,265
   * - router violations
     - 0
     - 0
     - 0
   * - instances before fill
     - 71,338
     - 74,646
     - 74,347

top-route-4
-----------

On the functional constraints with the scan port budgets, top-route-4 is
routed with no router violations and no overflow (1,390 gcell edges over the
adjusted capacity, all with free tracks). Its worst setup path at SS runs from
``u_tile_n3`` into ``scan_out[14]`` with +33.4 ps, and its worst hold path at
FF from ``u_regs.prefix_store[7]`` to ``u_regs.prefix_store[448]`` with
+5.3 ps. The top's flops are clocked at 388.1 to 423.8 ps at SS and the tiles'
clk pins at 220.0 to 248.5 ps. It has 162,337 instances with fill. Flat
timing was not run on it.

Not checked
-----------

The tile's views hold its func-mode timing with ``scan_en`` at 0, so the
top's shift paths into and out of the tiles are not timed at the top. The
chains have not been shifted in simulation. The flat timing reads the top's
SDC alone, without the tile's own exceptions.
