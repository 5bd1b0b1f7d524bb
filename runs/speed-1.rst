Speed-1: release 1.2.1's layouts timed at 900 MHz
==================================================

Run speed-1 sizes the 900 MHz grade before any implementation run. It cloned the project at tag
``v1.2.1`` (commit d347961) into a folder of its own and rebuilt release 1.2.1's layouts there with
``make layout-tile layout-top layout-eco FLOW_THREADS=8`` (6 minutes). The tile, the top of release 1.2
and the ECO's top (release 1.2.1) came out of the tag's own flow, changing nothing. Their DEFs hash to::

  15d74e19...  build/cabac_tile/final/cabac_tile.def
  842b0e45...  build/gisors_cabac/final/gisors_cabac.def
  3d9b2a1d...  build/gisors_cabac_eco/final/gisors_cabac.def

The byte-for-byte comparison with make-signoff-10's DEFs could not be made: that run's build folder was
on a machine that has since been replaced, and its record gives no hashes. These hashes are now recorded
for the next comparison.

The layouts were then timed with the 900 MHz SDCs of commit 827ba4c (the same constraint sources as at
800 MHz, with period 1111 ps and the 900 MHz port budgets as parameters), copied into the clone
uncommitted, with no file of the layouts changed:

- sign-off, ``--only timing,power,ir``, of the tile (``cabac_tile_900``) and of the ECO's top
  (``gisors_cabac_900`` with the ECO's netlist, DEF, GDS and patched design files, as
  ``gisors_cabac_eco`` has them);
- flat timing of the ECO's top with the routed tile in every mode at SS, TT and FF
  (``flow/gisors_cabac/flat_timing.py`` with the 900 MHz SDCs);
- path classes at SS (``flow/common/path_classes.tcl`` on the flow's routed databases and extraction,
  sorted by ``scripts/path_classes.py``), every endpoint within 150 ps of failing, worst path each.

Sign-off and flat figures come from sign-off's extraction; the class table from the flow's, which reads
7 ps worse in the tile and 8 ps worse at the top on the same worst paths.

What the layouts give at 900 MHz
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - at 800 MHz (make-signoff-10)
     - at 900 MHz (speed-1)
   * - tile setup at SS, sign-off
     - +113.8 ps
     - -25.2 ps, 4 of 8,696 endpoints
   * - tile hold at FF, sign-off
     - +7.3 ps
     - +7.3 ps
   * - top setup at SS, sign-off, every mode
     - +65.9 ps
     - -61.8 ps, 66 of 27,206 endpoints (func)
   * - tiles' minimum clock period, top
     - met
     - -32.9 ps at every tile's clk pin (the tile's view of release 1.2.1)
   * - top hold at FF, sign-off
     - +6.0 ps
     - +6.0 ps
   * - flat setup at SS, func
     - +66.4 ps
     - -62.0 ps, 112 endpoints (92 with the north row off)
   * - flat hold, SS, TT and FF
     - +5.4 ps
     - +5.4 ps (FF)
   * - flat clock arrival at SS, earliest and latest flop
     - 
     - 342.9 and 476.4 ps
   * - tile power and drop (VDD, VSS)
     - 
     - 19.22 mW; 0.222% and 0.219% (at most 0.3%)

Hold does not depend on the period and reads as at 800 MHz. The top's power and drop were read too, but
that run counted the tiles at nothing (its note: the power of ``cabac_tile`` is only what Liberty and
``power.macro_mw`` state), so its 19.3 mW and 0.84% are not the block's and are not used; the 900 MHz
power and drop are taken from the grade's own sign-off runs.

Path classes
------------

Tile, func mode at SS (the flow's extraction):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints missing
     - worst setup (ps)
     - worst path
     - limited by
   * - inside the tile
     - 8
     - -32.9
     - ``u_arith_coder.shape_bins[6]`` to ``u_arith_coder.part_high[12]``
     - cells: 965 ps of cells against 2 ps of wire; the sum is a ripple of majority cells, 13 carry
       stages of about 35 ps, which synthesis chose at 1.25 ns
   * - tile ports
     - 0
     - +63.1
     - ``sub_ready`` to ``u_substream_writer.queue_count[2]``
     - cells

Top, func and func_north_off at SS (the flow's extraction):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints missing
     - worst setup (ps)
     - worst path
     - limited by
   * - cfg_clk
     - 14
     - -111.6
     - ``u_regs.cmd_valid`` to ``spare_g06_flop_0`` (the ECO's AXI_ERR flop)
     - cells: the ECO's read path is built of spare x1 gates at RVT, 966 ps of cells
   * - spine logic
     - 78
     - -69.5
     - ``u_regs.win_base_lo[28]`` to ``u_merger.g_lane[0].u_lane.desc_addr[38]``
     - cells: 987 ps of cells, 4 ps of wire; the window base plus offset adder, as synthesized for 1.25 ns
   * - PMU handshake
     - 0
     - +26.0
     - ``u_power_ctrl.req_q`` to ``pmu_pwr_req``
     - cells, after a clock arrival of 463 ps
   * - AXI4 master
     - 0
     - +28.4
     - ``m_axi_awready`` to ``u_axi_writer.m_axi_awaddr[12]``
     - cells
   * - syntax streams
     - 0
     - +34.8
     - ``u_core_rst_sync.stages[1]`` to ``syn_ready[7]``
     - cells
   * - scan ports
     - 0
     - +73.2
     - ``u_tile_n3/scan_out[0]`` to ``scan_out[12]``
     - cells
   * - spine to tile
     - 0
     - +81.6
     - ``u_power_ctrl.tile_rst_n[7]`` to ``u_tile_n3/rst_n``
     - cells

No path of the other classes came within 150 ps of failing: tile to spine, the clamp paths from the
north row, the AXI4-Lite port and ``cfg_irq``, ``cfg_phase`` and the resets. Flat, the paths across the
tile boundary kept +70.5 ps at SS.

The plan that follows
---------------------

Every failing path is limited by cell delay in logic that synthesis shaped for 1.25 ns; none by wire,
SRAM access or clock arrival. So the flow closes every class, and no RTL change is planned:

- synthesis and the layout flow at both levels take the 900 MHz SDCs, so the adders of the tile's coder
  and the merger's address lanes are built for 1.111 ns;
- sizing and the flow's repair, with the platform's threshold choice, and SLVT held to at most 28% of
  cells at each level;
- the cfg_clk class goes with the fold-in: AXI_ERR's read path is synthesized from the RTL, not bound to
  spare gates;
- the tiles' minimum period follows the tile's own closure, through its new views;
- the ports keep their budgets and pass as they stand; useful skew is not needed.

If a class still misses after the implementation runs, the report that names it decides between the
flow and an RTL change.
