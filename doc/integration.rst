Gisors-CABAC integration notes
==============================

This page is for the team that places Gisors-CABAC in the 8K encoder chip. It
says what the block expects from its surroundings and what it hands over. The
ports, registers and coding rules are in the interface specification, and the
block's own structure is in the specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - notes
   * - top GDS with the eight tiles merged
     - the top flow's final stage
     - SRAMs are left empty in the GDS (abstract macros of the kit)
   * - top DEF and netlist
     - the top flow's final stage
     - the DEF is what the sign-off command reads
   * - tile LEF and Liberty (SS, TT, FF)
     - ``make abstract-tile``
     - each corner written in a session of its own, timed without an input
       driving cell
   * - SPEF of each level
     - the sign-off command's extraction
     - one file a corner
   * - SDC by mode
     - ``constraints/``
     - ``func``, ``func_north_off`` and ``scan_shift`` at the top
   * - UPF
     - ``upf/gisors_cabac.upf``
     - read by the router and held against the routed top by ``make upf-check``
   * - bump feed points
     - ``flow/gisors_cabac/bumps.tcl``
     - one row a bump: rail, layer, x and y

Every view is rebuilt from the checkout by ``make``, which collects them in
``build/handoff`` with a list of their SHA-256 sums. Figures that rest on the
SRAMs' power (2 mW for each 128x64, 3 mW for each 256x64) are estimates, and
the SRAM timing views are typical only.

Clocks and resets
-----------------

``core_clk`` is the only clock input. The register port runs on ``cfg_clk``,
which the block makes by gating ``core_clk`` on alternate cycles, and the
block drives ``cfg_phase`` high in each ``core_clk`` cycle that ends on a
``cfg_clk`` rising edge. The AXI4-Lite master outside must launch and sample
on those edges only, which it can find from ``cfg_phase`` (625 ps budget) or
from its own divided copy of ``core_clk``.

The clock tree of the top balances the tiles' flops with the top's own, from
the ``core_clk`` port, within the requirements' 600 ps of insertion and 100 ps of
skew. The neighbouring blocks are balanced to the same spine, so the chip's
clock must arrive at ``core_clk`` with the latency that the chip plan gives
that spine.

The three resets are active low, synchronized inside, and must be asserted
together at power-on for at least 4 ``core_clk`` cycles with the clock
running. Later, each can be pulsed alone, with the outcome that the interface
specification states. ``axi_rst_n`` must go with the NoC's own reset, because
it clears the AXI4 writer's record of issued bursts.

Power
-----

.. list-table::
   :header-rows: 1

   * - supply
     - domain
     - where
   * - ``VDD``
     - ``PD_AON``: top and south tiles
     - bumps over the spine and the south row
   * - ``VDD_SW``
     - ``PD_NORTH``: north tiles
     - bumps over the north row only
   * - ``VSS``
     - shared
     - bumps over the whole block

The chip's own supply switch drives ``VDD_SW``. The block contains no switch
cell, and the north tiles' outputs are clamped to 0 inside the top. The
switch is driven through the PMU from ``pmu_pwr_req`` and answers on
``pmu_pwr_ack``, a four-phase handshake on levels, and the PMU must not be reset
with the block. Each rail's bumps stand on a 50 um square grid, and the VSS grid is
offset from the power grid by about half a pitch both ways (pads about 35 um
apart). The static drop
budget is 2.0% for the top and 0.4% inside a tile at the sustained workload's
power.

Scan
----

The top has 16 scan chains on ``scan_in`` and ``scan_out``, shifted at 100 MHz
on ``core_clk`` with ``scan_en`` and ``scan_mode`` high. The chains pass through
the north tiles, so the north rail must be on during shift. ``scan_mode`` forces
``pmu_pwr_req`` high, and the tester must wait for ``pmu_pwr_ack`` before the
first shift. The SDFH scan flops have only an inverting output, so a chain
inverts once for each flop on it.

Known limits
------------

- The top's cell count is above its planned size; see the README's table.
- The tile's sign-off is open on its mutant score alone, and the top's
  sign-off state is in the README.
