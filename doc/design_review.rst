Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it. A second reading of the plan
added cases S1 to S5. Every case below held for the plan, and the plan was
changed. The last column names the test or run that covers the case, and its
state on the current design is kept in the README's table of open items.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The PMU is not reset with the block. With the north row on, a core
       reset drops the request, the PMU starts to remove the rail while the
       acknowledge is still high, software powers up again, and the clamps
       open on a rail that is about to fall.
     - high
     - After a core reset the request is low and the row counts as off only
       once the acknowledge is low; it counts as on only when the acknowledge
       rises after the request has risen.
     - bench run ``pmu`` with a lagging PMU model
   * - R2
     - Registers reset synchronously, but power-up released the tile reset
       before the clocks ran, so north registers started unknown and unknown
       valid and done reached the capture registers when the clamps opened.
     - high
     - After the acknowledge, the north clocks run for 32 cycles with reset
       asserted and clamps closed, then reset is released, then the clamps
       open.
     - four-state power-cycle simulation with the north outputs forced
       unknown while off; bench run ``power_cycle``
   * - R3
     - A slice start naming tiles 0 to 7 was admitted while a power-down was
       pending; the merger waited for tile 4 forever.
     - high
     - ``top_power_ctrl`` decides slice admission and power changes in one
       place; a start naming a north tile is refused while the row is not on
       or a transition is pending.
     - bench run ``admission``
   * - R4
     - North syntax ports accepted words while their tiles were off and
       delivered them after power-up ahead of the tile's slice.
     - high
     - A tile's syntax port is closed while the tile is off or in reset, and
       its spine slices are cleared during its reset.
     - bench runs ``admission`` and ``power_cycle`` with ``syn_valid`` held high
   * - R5
     - A cfg reset alone cleared windows and slice parameters mid-slice, so
       bursts went to address zero.
     - medium
     - The cfg domain holds only the AXI4-Lite handshake, the read data and
       ``cfg_irq``; every register is core-domain.
     - bench run ``cfg_reset``
   * - R6
     - The 10-cycle header rule was counted from the merger's intake, and the
       header tail needed about eight dependent steps before its AW.
     - high
     - Each tile counts its own length after emulation prevention and raises
       ``ctl_done`` with it; sh_entry_offset_len_minus1 is fixed at 31; the AW
       covers the whole 512-byte area at a fixed address and length.
     - assertion in ``top_merger``, active in every bench run
   * - R7
     - One word a cycle capped bypass coding: sixteen sign words of one bin
       each took 16 cycles where four lanes need four.
     - high
     - A word carries several bins: a bypass run of up to 32 bins, and one
       word for each remainder or Exp-Golomb code.
     - bench run ``workload``, figure ``tile_bypass_bins_per_cycle``
   * - R8
     - At eight lanes, eight tiles make about 70 bits a cycle against the 64
       that the merger takes.
     - medium
     - One word a cycle up to six lanes, two words a cycle above.
     - bench run ``workload`` at the chosen ``BYPASS_LANES``
   * - R9
     - A 64-byte prefix refused ordinary slice headers.
     - medium
     - 256-byte prefix store; a longer prefix is refused with an error.
     - bench run ``header`` with 256 and 257 bytes
   * - R10
     - Windows of one common size waste memory or let one tile overrun the
       next.
     - medium
     - Base and size per tile; an overrun stops writing, is still drained and
       counted, and the slice ends with an error.
     - bench run ``overflow``
   * - R11
     - Sign-off adds the specification's SRAM power to the macros' own
       Liberty power, so the analysis carried about 30 mW of SRAM per tile
       instead of 12 mW.
     - high
     - Build-time copies of the macros' views with the power groups removed.
     - sign-off power report of the tile
   * - S1
     - Scan shift passes patterns through the register that drives
       ``pmu_pwr_req``, so the PMU can switch the north rail off under the
       chains.
     - high
     - ``pmu_pwr_req`` is forced high while ``scan_mode`` is high, and the
       scan procedure waits for ``pmu_pwr_ack`` before the first shift.
     - bench run ``scan``
   * - S2
     - Syntax words sent for a refused slice stayed in the south FIFOs and
       were coded into the next slice without an error.
     - high
     - A tile's syntax port opens at its admitted slice start and closes once
       its final ``TERM`` word is accepted; producers present a slice's words
       only after admission.
     - bench run ``admission``
   * - S3
     - A core reset in mid-burst abandoned AXI4 bursts that the NoC still
       expected to finish; the next slice's beats joined the old burst.
     - high
     - New reset ``axi_rst_n`` for the writer's channel bookkeeping; after a
       core reset the writer completes issued bursts with strobes low and
       collects their responses before it takes new work.
     - bench run ``core_reset``
   * - S4
     - Forcing clock gates on during reset ran ``cfg_clk`` at 800 MHz during a
       core reset and restarted the north clocks during power-down.
     - medium
     - The ``cfg_clk`` divider gate and the north tiles' root gates are exempt
       from the rule; only the phase register and ``top_power_ctrl`` enable
       them.
     - bench runs ``cfg_reset`` and ``power_cycle``
   * - S5
     - Asynchronous reset assertion reached some registers of a crossing
       before others, so the domain that kept running saw a false write.
     - medium
     - Assertion and release both pass through two ``core_clk`` flops without
       asynchronous clear; a reset pulse lasts at least 4 cycles, and the cfg
       reset is held until two ``cfg_clk`` edges have seen it.
     - bench runs ``core_reset`` and ``cfg_reset``

Findings on the landed design
-----------------------------

A reading of the first routed design, against the requirements and the
specification, found three more faults (F1 to F3). A reading of release 1.0's
records, with one fresh-clone ``make signoff`` of it, found six more (G1 to
G6), which set the work of release 1.1. A reading of the speed-grade job
(release 1.3, 900 MHz) found seven more (I1 to I7) in its first text and
limits, fixed before the work started. Release 1.3's top RTL had four faults
that its benches did not reach (J1 to J4), and its floorplan check was looser
than the specification (J5); release 1.4 mends them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Each rail's bumps stood on a 50 um grid of its own, with the ground grid
       offset by half a pitch, so the bump array had a pitch of 35 um (31.25 um
       at the closest pair), 85 bumps where the die has room for about 45 sites,
       and 13 pads partly off the die. The 50 um pitch is the least distance
       between any two bumps.
     - high
     - One array at 50 um pitch, 9 by 5 sites centred on the die, each site one
       bump of one net, power and ground as a checkerboard; sites over the
       north row carry ``VDD_SW`` or VSS, the others VDD or VSS. The grid kept
       its straps, since every rail stays within the top's 2.1% share.
     - routed targets check (bump pitch, pads on the die, ``VDD_SW`` only over
       the north row, no VDD over it), seen failing on the earlier map;
       sign-off drop on every rail
   * - F2
     - The only drop figure with the north row off came from our own model,
       which read about half of sign-off's figure on VDD.
     - medium
     - Sign-off's own power and drop checks run on a workload that never
       powers the north row up, in a second configuration of the top with the
       same limits. Our own drop model is retired.
     - ``make signoff-top-north-off``; its drop reports in the hand-off
   * - F3
     - The tile's mutant score was 25 of 30 against 26. The survivors had been
       argued unobservable, and the sign-off command's proof and its
       set-aside analysis for RAM pins had not finished on them.
     - medium
     - Each survivor read for a port sequence that shows it, better tests for
       those that one can show, and more time for the command's own proofs.
       Design and draw unchanged.
     - tile sign-off mutant check; run record tile-mutants-1
   * - G1
     - The five tile survivors were said to show at no port on a reading
       alone. Each survivor's proof in the sign-off command runs under a CPU
       limit of 20 s and its set-aside analysis under 14 s, with ``patience``
       at 1 and at 4 alike, and PDR was still adding clauses on 20, 27 and 29
       when stopped.
     - medium
     - A proof of our own for each survivor, from reset and from zeros, with
       no assumption on the inputs, at the smallest boundary that holds every
       path to a port, and a planted mutation that must fail. Two mutant runs
       at ``patience`` 1 and 4 keep the command lines.
     - ``make -C tests/mutants all plant``; run record mutant-proofs-1
   * - G2
     - About 29,700 of the 232,156 cells as placed were hold cells. The
       don't-use list barred the kit's hold buffers, the SRAMs were clocked
       after their pin registers against a 50 ps hold time, and repair ran on
       estimates of the tree that read it slower than routed, with a 10 ps
       margin, and padded ends that met it.
     - medium
     - Each class fixed at its cause: hold buffers admitted, SRAMs clocked
       from the trunk, chains ordered by clock arrival, hold repaired once
       after routing on extracted parasitics, only where it misses the margin.
       Shift paths keep their repair and ``scan_en`` stays free in the flow.
     - run records hold-classes-1 and route-1.1; the release 1.1 record
   * - G3
     - The flow had no post-route ECO stage.
     - medium
     - ``make eco-tile`` and ``make eco-top`` on the routed database, run by
       ``make signoff``, reporting every cell added or resized.
     - the release 1.1 record
   * - G4
     - The hand-off SDCs sourced the sign-off command's helper from its install
       path, and a single number for the balance point would be about 160 ps
       off at FF.
     - medium
     - Each hand-off SDC has the helper's reference pin written out, found on
       the hand-off netlist and parasitics with all three corners loaded.
     - ``make handoff-sdc-check``: the hand-off views alone, in OpenSTA, at
       SS, TT and FF in every mode, against sign-off's port slack
   * - G5
     - Shift-path repair could have been taken for waste and hold checked at
       FF alone.
     - high
     - Shift paths keep their repair, and setup and hold are held at SS, TT and
       FF in every mode, flat too.
     - release 1.1 sign-off at both levels; flat timing
   * - G6
     - A hold margin from the flat-versus-block difference alone (0.4 ps) would
       have left the tile short, since the repair stage loses slack to
       sign-off.
     - medium
     - The ECO's margin is 8 ps: the tile's input paths lost 4.7 ps from that
       stage to sign-off at a margin of 5 ps, plus the 0.4 ps.
     - route-1.1 (runs D, E and F) and the release's sign-off hold
   * - G7
     - In the shift mode the hand-off views, timed in OpenSTA, missed
       sign-off's port slack by up to 121 ps. The tiles' clocks leave the top
       through the kit's clock gates, whose views give a falling arc from CLK
       to GCLK on the condition ENA or SE. With ``scan_en`` and ``scan_mode``
       held at 1 that condition always holds, the arc without a condition that
       carries the rising edge is then passed over, and every path through a
       tile's clock was untimed.
     - medium
     - ``scripts/icg_views.py`` writes copies of the kit's sequential views in
       which that arc has no condition, so that the open gate passes both
       edges. The hand-off SDCs are written and checked on them, and the
       script goes to the integration team with the hand-off views.
     - ``make handoff-sdc-check`` on release 1.1's layouts (handoff-sdc-1) and
       in the release 1.1.1 run; the plants icg-none and icg-arc
   * - H1
     - The flat worst setup path of release 1.1.1 (+8.1 ps) was
       ``scan_out[14]`` in ``func``: the tile's chain 2 ended on its reset
       register, so ``scan_out[2]`` was tapped off the reset tree, 578.9 ps
       after the tile's clock pin at SS against a budget of 625 ps.
     - medium
     - No chain ends on a synchronizer's stage or on a register with more
       than 8 loads through buffers and inverters. Such a flop moves to the
       start of its chain.
     - release 1.2 sign-off and flat timing (spares-1, make-signoff-9)
   * - H2
     - The README had grown to about 20 KB, with three release sections.
     - low
     - The README keeps the design, the picture, the targets and the status;
       the history moves to the release notes.
     - ``doc/release_notes.rst``
   * - H3
     - Release 1.1.1 had no spare cells, so any change after tape-out would
       need every mask again.
     - medium
     - Groups of 23 spare cells at both levels, within 25 um of every row
       point and above 1% of the placed cells (specification, Spare cells).
     - release 1.2 (spares-1); the metal-only change of release 1.2.1
   * - H4
     - The tile's mutant score stays at 25 of 30 after three attempts.
     - noted
     - Listed with its best figure; survivors 20 and 27 proved unobservable.
     - ``tests/mutants``, run record mutant-proofs-1
   * - H10
     - With the spare cells in, the tile's VSS drop read 0.32% against its
       0.3% share. A leaf clock buffer stood at the end of a row in the
       channel between the west SRAM columns, 2.45 um past the last via stack
       to M5, where every other row point is within 1.35 um of one.
     - high
     - Row ends beyond half the strap pitch from a stack of either rail are
       blocked for placement after the grid is built.
     - the tile's drop in release 1.2 (spares-1)
   * - H5
     - A metal change made in place would rebuild the base from the new RTL,
       so neither the ECO's start nor the frozen check's start would be the
       released layout.
     - high
     - The frozen RTL, testbench and scripts stay as in release 1.2. The
       change is a patch in ``eco/`` that make applies to a copy, and the ECO
       runs on release 1.2's routed top.
     - the ECO configuration's ``frozen`` check, with release 1.2's DEF as
       its start
   * - H6
     - The usual ECO round removes and places fill again and lets the router
       move neighbours and clock trunks.
     - high
     - No cell is added, removed or moved. The touched nets are routed in a
       scratch session in which every other net is special wiring, and only
       their wiring is spliced back.
     - ``frozen`` with ``base_layers`` and goals of zero on cells added,
       removed, moved and resized
   * - H7
     - A ``dont_touch`` spare flop stops the tree builder.
     - medium
     - Spare gates and tie cells are kept from repair, spare flops are not.
       Each stage's report prints the spares' connections as a checksum.
     - the stage reports of release 1.2 (spares-1)
   * - H8
     - The nearest clock leaf to a spare flop may be a gated leaf of another
       register bank, whose gate is closed at the new register's loads.
     - high
     - Each new flop takes the leaf of the nearest chain flop whose way back
       to the clock port passes buffers and inverters only.
     - the leaves named in run record eco-1.2.1, and ``equiv``
   * - H9
     - New flops left outside the chains break full scan while the flush
       still passes, because the flush checks the chains that exist.
     - high
     - Each new flop joins the chain right after the chain flop whose leaf it
       takes. The scan trace fails on any clocked scan flop off the chains.
     - the scan flush on the ECO's netlist; plant ``plant-spare``
   * - I1
     - Spare flops were free to move after placement in release 1.2, so a
       later legalization (the clock tree's, repair's or the post-route ECO's)
       could shift a cell that a metal change counts on.
     - high
     - Every spare is fixed after the first detailed placement
       (``flow/common/spares_fix.tcl``). Each later stage's report gives the
       spares' places and connections, which ``make check-spares`` holds to
       the placed stage's.
     - each stage's report of release 1.3; ``check-spares`` and its plant
   * - I2
     - A pending row under ``cabac_tile`` doesn't cover ``cabac_tile_900``, so
       the grade's tile would end FAIL on the same mutant survivors, and the
       grade's top fail ``levels`` with it.
     - high
     - The rows stand for every configuration of their level
       (``cabac_tile*:mutants:all``, ``gisors_cabac*:levels``), with the same
       reasons.
     - the 900 MHz sign-off verdicts
   * - I3
     - Scaling the far neighbour's PMU budget with the period would give the
       block 0.506 ns inside instead of 0.431 ns, though the wire across the
       chip is no shorter.
     - high
     - The PMU handshake keeps 680 ps and the AXI4-Lite port 1.0 ns; only the
       near neighbours (syntax streams, AXI4 master) keep their share of the
       cycle.
     - the 900 MHz sign-off's port paths
   * - I4
     - Folding the metal revision in before sizing the grade removes the ECO
       flow and leaves no 1.2.1 layout to time at 900 MHz.
     - medium
     - The grade is sized first, on release 1.2.1's layouts rebuilt from its
       tag in a clone of their own.
     - run record speed-1
   * - I5
     - Spares fixed at insertion, before legalization, would sit on sites that
       no legalizer has seen.
     - medium
     - They are inserted after global placement as before, legalized by the
       first detailed placement with the rest, and fixed only then; the hook
       fails on a spare without a legal place.
     - the placed stage's report and placement check; ``check-spares``
   * - I6
     - Six whole sign-off runs would repeat function, logic, DRC, LVS and
       routing on the same files and take the release run past three hours.
     - medium
     - The 900 MHz configurations run timing, power and drop alone; the
       800 MHz configurations judge the rest once, on the same files.
     - the release run's record and time
   * - I7
     - An SDC period of 1111.1 ps is longer than the limit's 1.111 ns, and a
       workload run at 1.25 ns can't give the 900 MHz power.
     - medium
     - The SDCs' period is 1111 ps, and the 900 MHz configurations run the
       workload at 1.111 ns (``power.workload``).
     - the 900 MHz ``sdc`` and ``power`` checks
   * - J1
     - The phase register stops ``cfg_clk`` in a core reset, so a cfg reset
       given meanwhile, or at power-on, reached the register port only at the
       first ``cfg_clk`` edge after the core reset, the first that the master
       samples: stale ``bvalid``, ``rvalid`` and readys there, and ``cfg_irq``
       still high after a core reset cleared the events.
     - high
     - The divider gate also passes ``core_clk`` while the core reset acts,
       with ``cfg_phase`` low; on those edges the port's reset acts,
       ``cfg_irq`` follows the events, and the handshake holds.
     - unit bench ``tb_top_regs`` (resets together, cfg reset inside a core
       reset, random power-on, ``cfg_irq`` after a core reset)
   * - J2
     - The AXI4 writer held a burst's W beats until its AW was accepted,
       which AMBA AXI4's write transaction dependencies forbid; a slave that
       waits for ``wvalid`` before ``awready`` hung it.
     - high
     - The W side keeps its own records of issued bursts, with kind and
       length, and sends beats as soon as a record exists.
     - merger bench ``w_first``
   * - J3
     - ``axi_rst_n`` emptied the writer's beat FIFO and descriptor ring,
       which the merger fills and counts, so beats were lost or went to the
       next burst's address and the slice never ended.
     - high
     - The AXI4 reset clears the channels alone and drops the bursts in
       flight, whose beats are still taken from the merger; queued work goes
       on.
     - merger bench ``axi_reset``
   * - J4
     - A one-tile slice header carried sh_entry_offset_len_minus1, which
       H.266 sends only when NumEntryPoints is above zero.
     - high
     - The stop bit follows the prefix; the model and the interface follow.
     - merger bench ``one_tile``; model test ``test_header_one_tile``
   * - J5
     - The floorplan check divided the tile's area by the die, not the core,
       and accepted a placed design with no chain stitched.
     - medium
     - It divides by the core and requires every chain at both stages.
     - ``tests/targets`` plants; the tile's miss is listed
   * - K1
     - The tile's port budgets bound only the tile. The top's registers at
       the tile ports stood where the top's own logic pulled them (every
       ``ctl_start`` register by the sequencer, every stream's last slice by
       the west edge, the tile's reset pin behind a dozen buffers of the
       reset tree), so a new top layout moved the shares by up to 150 ps:
       ``ctl_start`` 803.9 ps and ``syn_ready`` 859.6 ps on release 1.4.
     - high
     - Each tile's edge band holds the top's registers at its control and
       syntax ports beside its pins, and the reset pin has a driver of its
       own (specification, Floorplan); the check reports each output port on
       its own.
     - ``make check-tile-budgets`` on make-signoff-15 and make-signoff-16
       (run record port-bands-1)

Changes to the plan after the review
------------------------------------

Two port changes follow from the cases above and were read against the same
cases again. The new input ``axi_rst_n`` (case S3) adds one reset domain, which
contains only the AXI4 writer's bookkeeping. The tile input ``ctl_tile`` of the
plan was left out, because no function of the tile uses its number.

The first layout's bump map put the bumps on a 25 um grid, with pads of the
two rails 12.5 um apart, which neither a 16 um pad nor the requirements' 50 um
pitch allows. The mesh was made denser to hold the drop within the top's
share: M8 and M9 straps every 12.5 um for each net instead of 25 um, and M7
straps over the tiles every 5.4 um instead of 10.8 um. The bumps then went to
a 50 um grid for each rail, which case F1 found to break the pitch as well,
and now form one 50 um array.

The first routed tops also broke the isolation rule of the requirements. Timing
repair had put always-on buffers between 145 of the 408 north tile outputs and
their clamps, whose inputs would float with the row off, and had merged 28
clamps into AND3 and AO21 cells. The clamps and the wires into them are now
kept from repair from the floorplan on, and every north output reaches its
AND2 clamp directly.
