Metal-only ECO of release 1.2.1
===============================

Run eco-1.2.1 made the change of release 1.2.1 (``AXI_ERR`` at 0x034 and ID
0x4342_0002) on release 1.2's routed top, in the metal layers alone, and
judged it with the ECO's sign-off configuration ``gisors_cabac_eco`` and its
north-off variant. The frozen RTL, testbench, model and scripts are release
1.2's (``git diff v1.2`` on ``rtl/``, ``tb/``, ``tests/cases/`` and ``model/``
is empty); the RTL and testbench changes are the patch ``eco/axi_err.patch``,
which make applies to a copy. The model has no register file, so it needs no
change.

Steps
-----

``make layout-eco`` runs five steps, about 2.5 minutes in all at two threads,
besides the patched RTL's synthesis (2.5 minutes):

1. ``eco-delta``: synthesis maps ``eco/axi_err_delta.sv`` onto the spare kinds
   alone, with no net driving more than three inputs: 51 gates (14 INVx1,
   14 NAND2x1, 15 NOR2x1, 8 OAI22x1).
2. ``eco-bind``: every gate and flop is bound to the nearest free spare of its
   kind, and the nets are joined; then spare buffers are put in as repeaters
   until no net of the change reads over 0.225 ns of slew at SS on placement
   parasitics (``binding.csv``)::

     eco repeat: 16 spare buffers as repeaters, 0 pins over the slew limit left
     eco: 83 spares bound, 148 nets to route

3. ``eco-route``: the touched nets are routed in a scratch session from the
   bound DEF, with every other net held as special wiring, and their wiring
   is spliced back. The first attempt left three violations on M2 in group
   g06, where the binding had used every cell; its six buffers and inverters
   were left out, and the second attempt closed::

     eco route: attempt 1 left violations by: spare_g06_buf_0 spare_g06_buf_1 spare_g06_inv_0 ...
     eco route: closed in attempt 2

4. ``eco-finish``: the spliced DEF becomes the flow variant ``eco``, whose
   final report and GDS the flow writes.
5. The new flops' paths and shift links are timed at FF in ``scan_shift`` and
   at SS and FF in ``func`` (``links_*.txt``).

Spares used
-----------

83 spares of 14 groups: 51 gates, 12 flops, 4 input buffers for the ``bid``
inputs and 16 repeaters. Each gate stands on average 16.8 um (at most
44.9 um) from the point that its bound neighbours give, and each flop 11.4 um
(at most 21.8 um) from its anchor: the read data register for ``AXI_ERR``,
the writer's error flop for ``bresp``, and the point three quarters of the way
from the ports to that flop for ``bid``.

.. list-table::
   :header-rows: 1

   * - group (centre, um)
     - spares used
   * - g05 (165, 115)
     - 1 NAND2, 1 BUFx2
   * - g06 (195, 115)
     - 4 flops, 3 NAND2, 3 NOR2, 2 OAI22
   * - g07 (225, 115)
     - 2 flops, 3 NAND2, 3 NOR2, 4 INV, 2 OAI22, 1 BUFx2
   * - g08 (255, 115)
     - 1 flop, 1 NAND2, 2 NOR2, 2 INV, 2 BUFx2
   * - g20 (195, 140)
     - 2 flops, 3 NAND2, 3 NOR2, 4 INV, 2 OAI22, 2 BUFx2
   * - g21 (225, 140)
     - 3 NAND2, 3 NOR2, 4 INV, 2 OAI22
   * - g22 (255, 140)
     - 3 flops, 1 NOR2, 2 BUFx2
   * - g09, g10, g11, g13, g23, g24, g27
     - 11 BUFx2 as repeaters on the way from the east ports

Clock leaves and chains
-----------------------

Each new flop takes the clock leaf of the nearest chain flop on a leaf that no
clock gate feeds (6,933 of the top's chain flops qualify) and joins its chain
right after it. The shift links were timed at FF in ``scan_shift``.

.. list-table::
   :header-rows: 1

   * - flop
     - spare
     - clock leaf
     - after
     - hold into SI, FF, scan_shift (our session)
   * - ``AXI_ERR[0]``
     - g06 flop 2
     - ``clknet_leaf_233_core_clk``
     - ``u_regs.rsp_rdata[9]``
     - +15.5 ps
   * - ``AXI_ERR[1]``
     - g06 flop 1
     - ``clknet_leaf_233_core_clk``
     - ``AXI_ERR[0]``
     - +22.7 ps
   * - ``AXI_ERR[2]``
     - g06 flop 0
     - ``clknet_leaf_230_core_clk``
     - ``AXI_ERR[3]``
     - +34.2 ps
   * - ``AXI_ERR[3]``
     - g06 flop 3
     - ``clknet_leaf_230_core_clk``
     - ``u_merger.u_header.hdr_length[8]``
     - +23.5 ps
   * - ``AXI_ERR[4]``
     - g07 flop 0
     - ``clknet_leaf_241_core_clk``
     - ``u_merger.g_lane[0].u_lane.offsets[19]``
     - +24.2 ps
   * - ``AXI_ERR[5]``
     - g07 flop 3
     - ``clknet_leaf_241_core_clk``
     - ``AXI_ERR[4]``
     - +20.9 ps
   * - ``wr_error_info[0]`` (``bresp[0]``)
     - g20 flop 2
     - ``clknet_leaf_337_core_clk``
     - ``u_regs.win_base_hi[19]``
     - +19.7 ps
   * - ``wr_error_info[1]`` (``bresp[1]``)
     - g20 flop 1
     - ``clknet_leaf_339_core_clk``
     - ``u_regs.win_base_lo[217]``
     - +19.2 ps
   * - ``wr_error_info[2]`` (``bid[0]``)
     - g08 flop 0
     - ``clknet_leaf_259_core_clk``
     - ``u_axi_writer.m_axi_awaddr[38]``
     - +15.4 ps
   * - ``wr_error_info[3]`` (``bid[1]``)
     - g22 flop 0
     - ``clknet_leaf_267_core_clk``
     - ``u_clamp.g_tile[4].u_sub_capture.out_data[38]``
     - +17.6 ps
   * - ``wr_error_info[4]`` (``bid[2]``)
     - g22 flop 1
     - ``clknet_leaf_267_core_clk``
     - ``u_clamp.g_tile[4].u_sub_capture.out_data[1]``
     - +16.3 ps
   * - ``wr_error_info[5]`` (``bid[3]``)
     - g22 flop 3
     - ``clknet_leaf_267_core_clk``
     - ``wr_error_info[4]``
     - +43.0 ps

The flops joined chains 6 (4 flops), 7 (4), 8 (2) and 9 (2). The scan trace
follows them there and the flush, with the new lengths and polarities, passes
on the ECO's netlist (``make scan-flush-eco``).

Wire
----

148 nets were touched: the change's own, the old D nets of the read data bits,
the clock leaves and scan-enable nets that took a new flop, the chain links,
the port nets and the spare groups' tie nets. Their old wiring came off and
all of them were routed again, with every other net held.

.. list-table::
   :header-rows: 1

   * - layer
     - wire taken off
     - wire routed
   * - M2
     - 278 um
     - 565 um
   * - M3
     - 242 um
     - 742 um
   * - M4
     - 132 um
     - 1,543 um
   * - M5
     - 25 um
     - 859 um
   * - M6
     - 28 um
     - 610 um
   * - M7
     - 0 um
     - 91 um
   * - M1, M8, M9
     - 0 um
     - 0 um

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (make-signoff-9)
     - after the ECO
   * - top setup at SS and hold at FF, sign-off, every mode
     - +67.3 and +6.6 ps
     - +65.9 and +6.0 ps
   * - flat setup and hold, SS, TT and FF, every mode
     - +66.0 and +5.4 ps
     - +66.4 and +5.4 ps
   * - worst setup into a new flop's D, SS, sign-off (our session)
     - none
     - +77.2 ps (+27.4 ps): ``AXI_ERR[2]`` from ``u_regs.cmd_valid``,
       through ``EVENTS`` bit 4
   * - worst hold into a new flop's D, FF, sign-off (our session)
     - none
     - +25.3 ps (+26.3 ps): ``AXI_ERR[1]`` from the ``bresp[1]`` flop; the
       ``bid`` flops +64.6 ps (+64.4 ps) in ``scan_shift``
   * - worst hold on a new shift link, FF, ``scan_shift``, sign-off (our
       session)
     - none
     - +14.9 ps (+15.4 ps), into ``bid[0]``
   * - drop, VDD, ``VDD_SW`` and VSS, all tiles on
     - 1.39%, 1.57%, 1.73%
     - 1.39%, 1.57%, 1.73%
   * - drop, VDD and VSS, north row off
     - 1.39% and 1.72%
     - 1.39% and 1.72%
   * - power at the workload, block and north off
     - 153.9 and 153.0 mW
     - 153.9 and 153.1 mW

Our session (``links_*.txt``) times the new flops on the router's
extraction, sign-off on its own; sign-off's figures come from its timing
tables of the ECO's run. The three rows above were corrected from these
outputs, which make-signoff-10 wrote again equal to this run's: an earlier
text of this record gave +32.9, +62.8 and +15.5 ps, which no kept output
shows.

The first binding placed the ``bid`` flops by the east ports; their inputs
then missed hold at FF by up to 37.5 ps, because nothing but a short wire lay
between the port and the flop. Halfway to the writer left -0.5 ps in
``scan_shift``; three quarters of the way leaves +64.6 ps. Before the
repeaters, sign-off read 33 pins over the slew limit (worst 0.442 ns at a
``bid`` buffer on a 220 um port net); with repeaters aimed at 0.25 ns on
placement parasitics it read 7 pins at 0.254 to 0.265 ns, and at 0.225 ns
none.

Sign-off
--------

The ECO's configuration ended SIGNOFF OPEN on the level check alone, which
waits for the tile's PASS as the top's does::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        7 of 7 items passed
  SIGNOFF OPEN gisors_cabac_eco (not signed off): 29 passed; open: levels

``frozen``: base layers, pins, pin order and outline with 0 changes, and no
wire, via or fill changed on M8 or M9. The goals read ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. ``equiv`` proved
12,686 registers' next states, clocks and resets and 264 outputs equal to the
patched RTL's synthesis, and ``rtl`` the same against the patched RTL. The
bench's twelve runs passed on the patched RTL, among them the error run with
the new checks, and on the synthesized and routed netlists (``gatesim``).
Mutants: 93.3% of all and 90% of control caught; coverage 98.9% of lines and
98.7% of branches. The north-off variant passed power and drop.

The checks of the new behaviour are in the error run: ``AXI_ERR`` reads zero
before any error and after an ``OKAY`` response; in each round an error
response of one code sets the event and ``AXI_ERR`` reads its ``{bid, bresp}``,
a second error of another code changes nothing, and the event's clear and a
third error come a growing number of cycles apart. The rounds found the
three outcomes in order, the meeting at one offset::

  INFO AXI_ERR: clear and error response 1 cycles apart, AXI_ERR_CLEARED
  INFO AXI_ERR: clear and error response 2 cycles apart, AXI_ERR_MET
  INFO AXI_ERR: clear and error response 3 cycles apart, AXI_ERR_LATER

A core reset then clears it, and every run reads the ID 0x4342_0002. The
codes ``EXOKAY``, ``SLVERR`` and ``DECERR`` each take each role. With the RTL
changed to record the new response at the meeting, the run failed (the clear
and an error response met in 0 rounds).

The hand-off views built from the ECO's database (``build/handoff_eco``)
differ from make-signoff-9's in the top's GDS, LEF, netlist, SPEF, SDCs, drop
reports and power intent result, and in the tile's GDS, whose structures
carry their dates (same size, 1,744 bytes of dates apart). The top's LEF holds
the same lines in another order, as the ECO's database was read from its DEF.

A first binding merged ``AXI_ERR`` into the core's read mux, at the D pins of
``rsp_rdata``. That mux had about 45 ps of setup left at SS, and the OR gates
in front of it, bound to spares 30 to 60 um away, took the path to -247.3 ps
(``rsp_rdata[7]`` from ``cmd_addr[1]``). The revision's RTL now merges it
into the cfg side's read data, which has a full core cycle from the core's
response. The first delta there left out the cfg domain's reset, and equiv
found ``s_axil_rdata`` bits 0, 1 and 4 to 7 different from the patched
synthesis; the delta now gates its terms with that reset, which it takes from
the gate that joins the reset synchronizer and the edge flag.

Rebuilt from a clone
--------------------

A fresh clone of commit f7b3eb3, given make-signoff-9's build folder, ran
``make layout-eco`` at four threads in 8.7 minutes. It rebuilt the top from
its committed files, with a DEF equal byte for byte to make-signoff-9's, and
then the ECO, whose DEF equals this run's byte for byte. The ECO's sign-off
was not run again there.

Not checked
-----------

No fresh clone of the revision has run ``make signoff`` with the ECO's steps,
so the release is not tagged; every figure here is from the working build,
whose base layouts equal make-signoff-9's byte for byte. The hand-off SDC
check was not run on the ECO's views. The new flops' paths were timed by
sign-off and by our own sessions; their capture in scan was not simulated.
The binding's reach is from the spares' placement at release 1.2, and a
second change would find 83 of the spine's spares in use, most of them in
the groups next to the register port.
