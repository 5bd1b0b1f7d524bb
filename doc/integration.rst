Gisors-CABAC integration notes
==============================

Gisors-CABAC goes into the 8K encoder chip as one hard block of 419.624 um by
255.712 um. Release 1.5 comes in two speed grades, 800 MHz and 900 MHz at the
same corner, from one layout: the hand-off views serve both, and each grade
has its own set of SDCs (``sdc_800mhz``, ``sdc_900mhz``). Its outline, top
pins and bump map are release 1.2's, as the committed table
``flow/gisors_cabac/pins_release_1.2.csv`` gives them and ``make check-pins``
holds them, so the block drops into the place that release 1.2.1 holds. Eight copies of the hardened tile partition ``cabac_tile`` sit in
two rows, and a horizontal spine between them holds all of the top's logic.
Every signal pin is on the west or the east edge, inside the spine band, and
the three supplies come in through bumps on the block's M9 straps. The
north row of tiles runs on the switched rail ``VDD_SW``, which the chip turns
off for 4K-class streams. These notes say what the block expects from the
chip and what we hand over. Ports, registers and coding rules are in the
Gisors-CABAC interface, and the block's own structure in the Gisors-CABAC
specification.

Release 1.5 lays out the top again on release 1.3's tile, with a band of
the spine beside each tile for the top's registers at its ports, and with the
outline, tile placement, pins and bumps of release 1.2 (``make check-pins``
holds the pins and bumps to the committed table). The clock, timing, scan and
drop figures below come from make-signoff-16, the fresh-clone ``make
signoff`` of release 1.5, and from make-signoff-15, which recorded the same
layouts' sign-off figures; the two runs' layouts are the same bytes.

Outline and placement
---------------------

The die is 4 tiles and 5 channels of 8.64 um across, and 2 tiles, the 50.22 um
spine and 2 edge channels up (see the specification, section Floorplan). Each
tile is 94.106 um square with all its pins on one edge on M5, and that edge
faces the spine. The south row is mirrored about the x axis so that its pins
face up.

.. list-table:: Tile placement (lower left corner of each tile, um)
   :header-rows: 1

   * - instance
     - logical tile
     - x
     - y
     - orientation
   * - ``u_tile_s0`` to ``u_tile_s3``
     - 0 to 3
     - 8.640, 111.408, 214.176, 316.896
     - 8.640
     - FS (mirrored, MX)
   * - ``u_tile_n0`` to ``u_tile_n3``
     - 4 to 7
     - 8.640, 111.408, 214.176, 316.896
     - 152.966
     - N (R0)

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - ports
     - layers and span
   * - west
     - ``syn_valid``, ``syn_data``, ``syn_ready``, ``core_clk``, ``core_rst_n``,
       ``cfg_rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
     - 566 pins on M4 and M6, y = 103.8 to 152.0 um
   * - east
     - ``m_axi_*``, ``s_axil_*``, ``cfg_irq``, ``cfg_phase``, ``pmu_pwr_req``,
       ``pmu_pwr_ack``
     - 331 pins on M4 and M6, y = 103.8 to 152.0 um
   * - top face
     - VDD, ``VDD_SW``, VSS
     - bumps on the M9 straps (see Bumps and drop below)

Signals use M1 to M7, and M7 also carries power straps. The mesh takes M8 and
M9. The pin positions are in the block's LEF (``gisors_cabac.lef``), which
blocks every layer where the block uses it, and in the GDS as labels. The LEF
gives the supplies only as the mesh's edges on M8, because they enter through
the bumps of the bump map.

Clocks
------

``core_clk`` is the only clock input, at 1.25 ns (1.111 ns at 900 MHz). One
tree reaches the top's 12,589 flops and the eight tiles' ``clk`` pins. The tree builder counts each
tile's own insertion from its timing view, so both levels' flops land
together. The balance point that the chip should aim at is the mean clock
arrival at the spine's own registers, which is where every port is registered
and where the port budgets count from. In other words, the chip can treat the
``core_clk`` pin as a clock sink with the latency in the table below, and the
budgets then hold as written.

.. list-table:: Clock arrival from the ``core_clk`` pin (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - mean arrival at the registers on port paths (balance point), sign-off
     - 468.2
     - 353.1
     - 287.3
     - make-signoff-16
   * - mean arrival at the top's flops, flat
     - 453.6
     - not timed
     - 276.9
     - make-signoff-16
   * - all flops of both levels, flat
     - 415.9 to 478.6
     - not timed
     - 249.3 to 290.3
     - make-signoff-16
   * - skew across both levels, flat (flops)
     - 62.7
     - not timed
     - 41.0
     - make-signoff-16
   * - ``cfg_clk`` flops (149), flat
     - 455.6 to 458.2
     - not timed
     - 275.8 to 278.1
     - make-signoff-16

The limits are 600 ps of insertion, 710 ps through the ``cfg_clk`` divider and
100 ps of skew across the hierarchy (see the specification, section Clocks and
resets).

The register port runs on ``cfg_clk``, which the block makes from
``core_clk`` by a clock gate that opens on every other cycle. ``cfg_phase`` is
high in each ``core_clk`` cycle that ends on a ``cfg_clk`` rising edge. The
AXI4-Lite master outside must launch and sample on those edges only. It can
run on ``core_clk`` and use ``cfg_phase`` as its enable, or on a divided clock
of its own that is kept in phase with it. In scan shift the gate passes
``core_clk`` straight through, so there is no ``cfg_clk``.

Port budgets
------------

The table gives the part of each cycle that belongs to the logic outside the
block, in ps, from the balance point above. The block keeps the rest. Minimum
delays are 0, inputs are driven by a BUFx4 and outputs see 3 fF. The
constraints of each mode are in the hand-off.

.. list-table:: Port budgets in the functional modes
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside (ps)
     - inside (ps)
   * - syntax streams
     - ``syn_valid``, ``syn_data`` in, ``syn_ready`` out
     - ``core_clk``
     - 560
     - 690
   * - AXI4 master
     - ``m_axi_*`` out and in
     - ``core_clk``
     - 625
     - 625
   * - AXI4-Lite slave
     - ``s_axil_*`` in and out
     - ``cfg_clk``
     - 1000
     - 1500
   * - interrupt
     - ``cfg_irq`` out
     - ``cfg_clk``
     - 1000
     - 1500
   * - register port phase
     - ``cfg_phase`` out
     - ``core_clk``
     - 625
     - 625
   * - PMU handshake
     - ``pmu_pwr_req`` out, ``pmu_pwr_ack`` in
     - ``core_clk``
     - 680
     - 570
   * - scan
     - ``scan_in`` in, ``scan_out`` out
     - ``core_clk``
     - 625
     - 625
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``, ``axi_rst_n``
     - none
     - asynchronous, at most 1000 ps from the pin to the first synchronizer
       flop, no hold check
     -

In scan shift (``core_clk`` at 10 ns) every port gets 5 ns outside. The
``pmu_pwr_ack`` input is timed as a synchronous input on ``core_clk``, so the
PMU must launch it from ``core_clk`` or bring it into that domain first. The
worst setup slack of the top in sign-off is +103.1 ps at SS at 800 MHz and
+33.1 ps at 900 MHz, and the worst hold slack +5.6 ps at FF at both grades
(make-signoff-16).

Resets
------

The three resets are active low. Each passes through two ``core_clk`` flops
without asynchronous clear, so it acts two cycles after the pin falls and lets
go two cycles after it rises, and the clock must run while a reset is held.
Every pulse must last at least 4 ``core_clk`` cycles. At power-on all three are
asserted together, because each is the only reset of its own registers.
Later each can be pulsed alone:

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the chip sees
   * - ``core_rst_n``
     - the coding engine, every tile, the spine, merger, registers and the
       power-state controller
     - ``syn_ready`` low, ``cfg_phase`` low (no ``cfg_clk`` edge; ``cfg_irq``
       low from the first edge after) and ``pmu_pwr_req`` low, while bursts
       already issued on AXI4 are finished with strobes low
   * - ``cfg_rst_n``
     - the AXI4-Lite handshake, its read data and ``cfg_irq``
     - the register port's ready and valid outputs low at every ``cfg_clk``
       edge until the port leaves its reset, also after a core reset held
       with it and at power-on; a running slice, its events and the power
       state survive
   * - ``axi_rst_n``
     - the AXI4 writer's channels and its count of outstanding bursts
     - must go with the NoC's own reset, or with ``core_rst_n`` at power-on;
       the bursts in flight are dropped without an event, and the rest of
       the slice is written and ends with ``slice_done``

The full outcome of each reset is in the interface, section Clocks and resets.
The PMU must not be reset with the block.

Power
-----

.. list-table::
   :header-rows: 1

   * - supply
     - domain
     - feeds
   * - VDD
     - ``PD_AON``
     - the spine's cells and the south tiles
   * - ``VDD_SW``
     - ``PD_NORTH``
     - the north tiles only
   * - VSS
     - shared
     - everything

Both rails are at the same voltage. The chip's own switch drives ``VDD_SW``,
and the block contains no switch cell. Software asks for the north row by
writing ``POWER.north_on``, and the block then runs the handshake with the PMU
on levels:

1. The block raises ``pmu_pwr_req``.
2. The PMU switches ``VDD_SW`` on and raises ``pmu_pwr_ack`` once the rail has
   settled.
3. The block runs the north clocks with the north resets asserted for 32
   cycles, releases the resets, and opens the clamps 3 cycles later. It sets
   the ``power_done`` event.

To power down, the block waits for every slice that uses a north tile to end,
stops the north clocks, closes the clamps, asserts the north resets and drops
``pmu_pwr_req``. The PMU switches the rail off and drops ``pmu_pwr_ack``, and
the block then takes the row as off and sets ``power_done``. After a core
reset the request is low, and the block waits for the acknowledge to be low
before it takes the row as off.

With the row off, the north tiles are held in reset with their clocks stopped
and their outputs clamped, and a slice start that names a north tile is
refused with the ``start_refused`` event. South-only slices run as usual, also
during a transition. The ``func_north_off`` constraints time this state. The
sequence in full is in the interface, section Power sequencing.

Isolation
---------

Every output bit of each north tile, 408 in all, passes through an AND clamp
(``cabac_iso_and``) in the spine before it reaches any always-on cell. The
clamps are on VDD and hold their outputs at 0 while the row is off or in
transition. Scan mode forces them open. All 408 outputs reach their clamp
directly, with no buffer between, because the clamps and the nets into them
are kept from timing repair from the floorplan on. The north tiles' inputs come from the
always-on domain and need no isolation, and no clock leaves the north domain.

The clamps are ordinary cells of the RTL, so the UPF gives the north outputs
no isolation strategy and no tool adds cells for them. A power-aware check that
knows isolation only by its library cells will list the 408 outputs as
crossings without isolation. The UPF was read by the router and held against
the routed top (``make upf-check`` in make-signoff-16): ``PD_NORTH`` holds the
four north tiles on ``VDD_SW``, and ``PD_AON`` every other instance (165,561)
on VDD.

Scan
----

The top has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, shifted at
100 MHz on ``core_clk`` with ``scan_en`` and ``scan_mode`` high. Chain k runs
through the top's flops of the k-th stripe of the spine and through one chain
of the south tile and one of the north tile in that stripe's column, so the
chains pass through the north row and its rail must be on during shift.

The tester must:

1. Run ``core_clk`` and set ``scan_mode`` high, which forces ``pmu_pwr_req``
   high.
2. Wait for ``pmu_pwr_ack`` before the first shift.
3. Shift with ``scan_en`` high at up to 100 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - run
   * - 16 at the top, tiles' chains included
     - 2,758 or 2,759 each
     - make-signoff-16
   * - 4 in each tile
     - 981 each
     - make-signoff-16

The scan flops have only an inverting output, and the chains also pass
inverting buffers and one clamp each, so the tracer gives each chain's
polarity: the two chains of 2,759 flops invert, the others do not.
Every chain was traced through both routed netlists and flushed in
simulation without delays (``make scan-flush`` in make-signoff-16). Capture was not simulated, and the
shift mode's timing comes from sign-off and flat timing only.

Bumps and drop
--------------

The bumps form one array at 50 um pitch over the whole die, with power and
ground sites as a checkerboard and ``VDD_SW`` only over the north row (see
the specification, section Power). The hand-off's bump map
(``gisors_cabac/bump_map.csv``) gives every bump centre in um from the die's
lower left corner, one row a bump, with the pitch and the origin in its
comment lines. The current map holds 14 VDD, 9 ``VDD_SW`` and 22 VSS bumps.

The requirements allow 3% of static drop at 1.25 times the workload's power,
which is 2.4% at the workload's power. The top's share is 2.1% and the tile's
0.3%, and the two add. The tile's own drop is 0.147% on VDD and 0.123% on VSS
at 800 MHz, 0.165% and 0.139% at 900 MHz (make-signoff-16).

Every drop figure below is an estimate, because each tile counts at its own
run's 17.12 mW (19.25 mW at 900 MHz), of which 12.0 mW is the SRAM power of
the analysis (3 mW for each 256x64 and 2 mW for each 128x64). Sign-off takes every
supply as on and counts every tile copy at its own run's power. With the
north row off, the ``VDD_SW`` figure therefore stands for no real state, and
the VSS figure still carries the north tiles and so reads high.

.. list-table:: Static drop with all tiles on (make-signoff-16, estimates)
   :header-rows: 1

   * - rail
     - 800 MHz
     - 900 MHz
     - place of the worst drop
     - limit
   * - VDD
     - 1.38% (9.67 mV)
     - 1.55% (10.9 mV)
     - ``u_tile_s0``
     - 2.1%
   * - ``VDD_SW``
     - 1.57% (11.0 mV)
     - 1.77% (12.4 mV)
     - ``u_tile_n0``
     - 2.1%
   * - VSS
     - 1.74% (12.2 mV)
     - 1.95% (13.7 mV)
     - ``u_tile_s3``
     - 2.1%

.. list-table:: Static drop with the north row off (make-signoff-16, estimates)
   :header-rows: 1

   * - rail
     - 800 MHz
     - 900 MHz
     - place of the worst drop
     - limit
   * - VDD
     - 1.38% (9.6 mV)
     - 1.55% (10.8 mV)
     - ``u_tile_s0``
     - 2.1%
   * - ``VDD_SW``
     - no real state
     - no real state
     - no real state
     - 2.1%
   * - VSS
     - 1.73% (12.1 mV), high
     - 1.95% (13.6 mV), high
     - ``u_tile_s3``
     - 2.1%

The earlier figures are from the 85 bumps of the first map, with 81 feed
points on VDD, 54 on ``VDD_SW`` and 112 on VSS, and were judged against 2.0%.
The hand-off's drop reports (``gisors_cabac/drop``) give each figure with its
run, and a report is only written from a run whose feed points are those of
the committed bump map. Current density was not judged.

Hand-off views
--------------

``make`` builds every view from the checkout into ``build/handoff``, running
the stages and sign-off runs that each needs. ``MANIFEST.csv`` gives each
file's generator, make target, commit, source and SHA-256, and says whether a
sign-off run read that very file. ``SHA256SUMS`` covers every file, the
manifest too.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``cabac_tile/cabac_tile.lef``
     - the tile's abstract
     - ``make abstract-tile``
   * - ``cabac_tile/cabac_tile_{ss,tt,ff}.lib``
     - the tile's timing at each corner
     - ``make abstract-tile``
   * - ``cabac_tile/cabac_tile.gds``
     - the tile's layout
     - ``make finish-tile``
   * - ``cabac_tile/cabac_tile.v``, ``cabac_tile.spef``
     - the tile's routed netlist and parasitics
     - ``make finish-tile``
   * - ``gisors_cabac/gisors_cabac.gds``
     - the block's layout with the eight tiles merged
     - ``make finish-top``
   * - ``gisors_cabac/gisors_cabac.lef``
     - the block's abstract: outline, pins and blockages
     - ``make handoff``
   * - ``gisors_cabac/gisors_cabac.v``
     - the block's routed netlist
     - ``make signoff-top``
   * - ``gisors_cabac/gisors_cabac_{SS,TT,FF}.spef``
     - the block's parasitics at each corner
     - ``make signoff-top``
   * - ``gisors_cabac/sdc_800mhz/gisors_cabac.{func,func_north_off,scan_shift}.sdc``
     - constraints of each mode for the 800 MHz grade (core_clk 1250 ps), with
       the port budgets' reference pins written out, so that they read in any
       timer without the sign-off command
     - ``make handoff``
   * - ``gisors_cabac/sdc_900mhz/gisors_cabac.{func,func_north_off,scan_shift}.sdc``
     - the same for the 900 MHz grade (core_clk 1111 ps, the 900 MHz port
       budgets); the views are the same for both grades
     - ``make handoff``
   * - ``kit/icg_views.py``
     - writes copies of the kit's sequential Liberty views whose clock gates
       pass the clock while the test enable is held at 1, for timing
       ``scan_shift``
     - committed (``make seq-views`` runs it)
   * - ``gisors_cabac/gisors_cabac.upf``, ``gisors_cabac.upf_check.txt``
     - power intent, and its check on the routed top
     - committed, ``make upf-check``
   * - ``gisors_cabac/bump_map.csv``
     - bump centres for the package
     - ``make bumps-top``
   * - ``gisors_cabac/drop/{all_on,north_off}.{VDD,VDD_SW,VSS}.rst``
     - static drop of each rail and power state
     - ``make signoff-top``, ``make signoff-top-north-off``

The caveats of the views:

- The tile's Liberty views were each written in a session that read its own
  corner alone, from the functional constraints without ``set_driving_cell``,
  and on the extracted parasitics that go with them. The hand-off checks both
  before it takes the views. They hold the functional mode with ``scan_en``
  at 0, so the shift paths into and out of the tiles are timed only flat.
- There is no timing model of the whole block. It is timed from its netlist
  and parasitics with the tile's views, as sign-off does, or flat with the
  tile's netlist and parasitics read for each copy, which passes in every mode
  at SS, TT and FF (make-signoff-16: +100.5 ps of setup and +4.7 ps of hold at
  800 MHz, +30.5 and +4.7 ps at 900 MHz). Flat
  timing has no crosstalk.
- The block's netlist and parasitics are sign-off's own, extracted from the
  DEF that it judged. One set of RC rules serves every corner, so the three
  SPEF files are the same. The tile's SPEF is the flow's final extraction, the
  one its Liberty views were timed with.
- The SRAMs have a typical timing view only, which serves the slow, typical
  and fast corners, and the constraints derate them by 10% instead of 5%.
- The SRAMs' power is the analysis figure (3 mW for a 256x64, 2 mW for a
  128x64), so every power and drop figure is an estimate: 17.12 mW for a tile
  and 154.5 mW for the block at the workload at 800 MHz, 19.25 and 173.7 mW
  at 900 MHz (make-signoff-16).
  The activity comes from a simulation without cell delays, so glitch power
  is left out.
- Both GDS files place the SRAMs without their layout, as the kit's SRAMs are
  abstracts. The chip's SRAM layouts must be merged in.
- The DRC deck samples windows. On release 1.5 it ran on 219 of the top's
  1,092 windows and 36 of the tile's 100 (make-signoff-16). Other draws passed
  on release 1.0's layouts (top-drc-2, top-drc-3, tile-drc-2). The rest of
  each die was not checked. Markers in the 15 rules that the kit's own blocks break too are not
  judged.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and found no open or short, and extracted no device. The tiles
  were traced to their pins and not inside.
- The hand-off SDCs stand alone. The committed constraints count each port
  budget from the register nearest the mean clock arrival, found by a helper of
  the sign-off command. In the hand-off SDCs that register's clock pin is
  written out, found on the hand-off netlist and parasitics with SS, TT and FF
  loaded together, so one pin serves every corner, and
  ``gisors_cabac.func_north_off.sdc`` holds the functional SDC in place of
  reading it. Sign-off picks the nearest register at each corner apart, so its
  port slack can differ from a session with the hand-off SDC by a few ps. The
  hand-off check (``make handoff-sdc-check``) times the hand-off views alone in
  OpenSTA, in every mode at SS, TT and FF, and holds their port slack to
  sign-off's and to the committed SDCs' within 5 ps. ``cfg_clk`` is found by
  the name of the divider's clock gate.
- In ``scan_shift`` the tiles' clocks pass the top's clock gates with their
  test enable held at 1. The kit's views of those gates (ICG*) let OpenSTA,
  and a timer that reads the views the same way, pass no rising edge there,
  so every path through a tile's clock goes untimed without an error. Time
  that mode on the kit's sequential views as ``kit/icg_views.py`` writes them
  (``icg_views.py asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib OUT.lib``, for each
  threshold voltage and corner), in which the arc that a held test enable
  selects has no condition. The hand-off SDCs were written and checked on
  those views.
- The GDS is the one that the flow wrote. The manifest says whether sign-off
  read these very bytes. A GDS written again from the same DEF differs in its
  date.

Metal-only changes
------------------

Both levels carry spare cells (specification, Spare cells), so that a late
functional change can be made in the metal layers alone, with every base mask
as released. From release 1.3 on the spares are fixed in place after the first
detailed placement, and every later stage's report shows their places and
connections unchanged (``make check-spares``), so a change can count on where
they stand. Release 1.2.1 made one such change on release 1.2 (``AXI_ERR`` and
the ID, run record eco-1.2.1), which release 1.3 folds into the RTL. Its
scripts stay as the method for the next change on the current layout; they
last ran at tag ``v1.2.1`` (make-signoff-10). That change's own files (patch,
delta logic, make include and sign-off configurations) are kept in
``eco/release-1.2.1``, outside the build and CI, and run as they stand at
commit d347961. The next change gives the method:

- a patch of ``rtl/`` and ``tb/`` (``ECO_PATCH``), which ``make eco-src``
  applies to a copy in ``build/gisors_cabac_eco/src`` and ``make eco-synth``
  synthesizes; the testbench hunks only add checks, except for constants that
  the change itself alters;
- the change's logic written once more as a small module cut at nets that the
  routed layout already has, with its SDC (``ECO_DELTA``, ``ECO_DELTA_SDC``,
  ``ECO_DELTA_TOP``), which synthesis maps onto the spare kinds alone;
- where the change adds flops, the rules for their places in
  ``flow/gisors_cabac/eco_bind.tcl``, which now name 1.2.1's new flops;
- a sign-off configuration of its own, as ``gisors_cabac_eco`` at ``v1.2.1``:
  ``frozen`` against the release's DEF with its base layers kept, goals of zero
  on cells added, removed, moved and resized, ``equiv`` against the patched
  synthesis and ``rtl`` against the patched RTL.

The method itself is unchanged:

1. ``make layout-eco ECO_PATCH=... ECO_DELTA=... ECO_DELTA_SDC=...
   ECO_DELTA_TOP=...`` maps the delta onto the spare kinds, with no net
   driving more than three inputs. Logic is best merged where slack is large:
   1.2.1 merged ``AXI_ERR`` into the cfg side's read data, a core cycle after
   the core's response.
2. ``flow/gisors_cabac/eco_bind.tcl`` binds each gate and flop to the nearest
   free spare of its kind. A new flop takes the clock leaf and scan enable of
   the nearest chain flop whose way back to ``core_clk`` passes buffers and
   inverters only, so no clock gate closes it, and it joins the chain right
   after that flop. Spare buffers, or pairs of spare inverters, serve as
   repeaters on every net of the change whose loads see more than the slew
   limit at SS (``eco_repeat.tcl``).
3. ``flow/gisors_cabac/eco_route.tcl`` routes the touched nets in a scratch
   session in which every other net is special wiring, and ``eco_splice.py``
   puts their wiring alone into the bound DEF. Where the router leaves
   violations, the spares next to them are left out and the binding and
   routing run again, at most three times.
4. The flow's final report and GDS run on the result as its variant ``eco``,
   and the change's configuration judges it. The scan flush (``make
   scan-flush-eco``) and flat timing (``make flat-timing-eco``) run on the
   ECO's netlist as on the base's.

At 900 MHz the spare gates are slower than the logic that synthesis builds:
1.2.1's read path through spare x1 gates missed 900 MHz by 111.6 ps (run
speed-1). A change on a path with less slack than that needs faster spares or
a path with room. Where a change needs a kind or a distance that the spares
lack, it is not metal-only, and the answer is a new spare plan in the base
layers, released as such.

What was run and what was not
-----------------------------

Release 1.2 was built and judged by one ``make signoff`` in a fresh clone of
commit bf32e52 (make-signoff-9): the sign-off command ran whole at both levels,
its power and drop checks ran again with the north row off, and our own
checks ran beside them: flat timing in every mode and corner, the routed
targets with the bump map, the scan flush, the header write, the power intent
check, each check's planted fault, the hand-off views and the hand-off SDC
check. All 15 steps passed. The tiles' SRAMs are clocked about 85 ps ahead of
the flops at SS on purpose, so the skew figures count the flops.

Release 1.5 was built and judged by one ``make signoff`` in a fresh clone of
commit ef06f5f (make-signoff-16), with the same steps as release 1.4's: the
sign-off command whole at 800 MHz at both levels and with the north row off,
for timing, power and drop at 900 MHz, and our own checks at both grades.
23 of 24 steps passed in 78 minutes; the one that failed,
``check-targets-final``, is the block's listed miss (the tile's utilization),
and ``check-tile-budgets`` passed at both grades. The tile's layout is release 1.3's, byte for byte. Its figures are
those of this page. Releases 1.3 and 1.4 were judged the same way
(make-signoff-12, make-signoff-14).

Release 1.2.1 was built and judged by one ``make signoff`` in a fresh clone
of commit d347961 (make-signoff-10): release 1.2's 15 steps on layouts equal
byte for byte to make-signoff-9's, then the metal revision on the routed top,
the ECO's sign-off configuration in both power states, the scan flush and
flat timing of the ECO's top, and its hand-off views. All 21 steps passed.
The hand-off SDC check of the revision's views and its flat clock ran
after it, in the same clone (``make handoff-sdc-check-eco`` and ``make
flat-clock-eco``, runs handoff-sdc-eco-1 and flat-clock-eco-1). The design is
not signed off, and its open items are listed in Gisors-CABAC, section
Status.

Capture in scan, the north rail's power-up in simulation, leakage and
behaviour with the north rail off, current density, crosstalk, DRC on the
windows outside the samples and LVS with devices were not run.
