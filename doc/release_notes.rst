Release notes
=============

Each release below is a commit whose fresh clone ran ``make signoff``, which
rebuilds both levels to GDS and runs the sign-off command and our own checks.
No release is signed off: the tile's sign-off ends OPEN on its mutant score
and the top's on its level check, which waits for the tile's PASS (see the
README). The run records in ``runs/`` give the details of each run named
here.

Main figures
------------

Setup slack is at SS and hold slack at FF, from sign-off at each level and
from our flat timing over both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1 and 1.1.1
     - 1.2
     - 1.2.1 (ECO)
     - 1.3 at 800 MHz
     - 1.3 at 900 MHz
     - 1.4 at 800 MHz
     - 1.4 at 900 MHz
     - 1.5 at 800 MHz
     - 1.5 at 900 MHz
   * - run
     - make-signoff-3
     - make-signoff-6, make-signoff-7
     - make-signoff-9
     - make-signoff-10, eco-1.2.1
     - make-signoff-12
     - make-signoff-12
     - make-signoff-14
     - make-signoff-14
     - make-signoff-16
     - make-signoff-16
   * - tile setup and hold
     - +35.0 and +8.4 ps
     - +52.8 and +4.7 ps
     - +113.8 and +7.3 ps
     - the tile of 1.2
     - +161.5 and +7.3 ps
     - +47.5 and +7.3 ps
     - the tile of 1.3
     - the tile of 1.3
     - the tile of 1.3
     - the tile of 1.3
   * - top setup and hold
     - +60.3 and +8.1 ps
     - +46.3 and +5.5 ps
     - +67.3 and +6.6 ps
     - +65.9 and +6.0 ps
     - +99.8 and +5.8 ps
     - +29.8 and +5.8 ps
     - +90.1 and +3.1 ps
     - +14.3 and +3.1 ps
     - +103.1 and +5.6 ps
     - +33.1 and +5.6 ps
   * - flat setup and hold
     - +24.5 and +8.0 ps
     - +8.1 and +5.5 ps
     - +66.0 and +5.4 ps
     - +66.4 and +5.4 ps
     - +96.8 and +5.9 ps
     - +26.8 and +5.9 ps
     - +83.8 and +2.8 ps
     - +12.8 and +2.8 ps
     - +100.5 and +4.7 ps
     - +30.5 and +4.7 ps
   * - hold-repair cells, tile and top
     - 3,000 and 5,697
     - 208 and 1,070
     - 212 and 961
     - as 1.2
     - 257 and 546 (post-route ECO)
     - the same
     - 257 and 734 (post-route ECO)
     - the same
     - 257 and 522 (post-route ECO)
     - the same
   * - cells as placed, both levels
     - 232,156
     - 205,245
     - 208,257
     - as 1.2
     - 212,599
     - the same
     - 212,643
     - the same
     - 215,203
     - the same
   * - spare cells, tile and top
     - none
     - none
     - 207 and 644
     - 83 of the top's used
     - 207 and 644, fixed
     - the same
     - 207 and 644, fixed
     - the same
     - 207 and 644, fixed
     - the same
   * - tile drop, VDD and VSS (share 0.3%)
     - not kept
     - 0.26% and 0.27%
     - 0.198% and 0.195%
     - the tile of 1.2
     - 0.147% and 0.123%
     - 0.165% and 0.139%
     - the tile of 1.3
     - the tile of 1.3
     - the tile of 1.3
     - the tile of 1.3
   * - top drop, worst rail (share 2.1%)
     - not kept
     - VSS 1.72%
     - VSS 1.73%
     - VSS 1.73%
     - VSS 1.73%
     - VSS 1.94%
     - VSS 1.73%
     - VSS 1.94%
     - VSS 1.74%
     - VSS 1.95%
   * - power at the workload, block
     - 154.1 mW
     - 153.6 mW
     - 153.9 mW
     - 153.9 mW
     - 153.6 mW
     - 172.7 mW
     - 153.7 mW
     - 172.8 mW
     - 154.5 mW
     - 173.7 mW

Release 1.5
-----------

Release 1.5 lays the top out again so that the top's side of every tile port
lies within the tile's port budget at both grades; the RTL and the tile's
layout are release 1.4's. On release 1.4's layouts the top's path into
``ctl_start`` had grown from release 1.3's 714.7 ps to 803.9 ps outside the
tile, and the one out of ``syn_ready`` from 823.5 ps to 859.6 ps (run record
port-bands-1 gives every port's share on the three layouts).

- The cause was on the layout: the top's registers at the tile ports stood
  where the top's own logic pulled them, every ``ctl_start`` register by the
  sequencer, every stream's last slice by the west edge and the control
  captures by the merger, so the shares changed with each new placement, and
  the tile's reset pin hung at the end of the reset tree.
- Each tile now has an edge band, the 4.32 um of the spine beside its pins,
  that holds those registers, and its reset pin has a driver of its own
  (specification, Floorplan). The largest shares are now 725.4 ps
  (``scan_in``) of 780 ps, 825.8 ps (``sub_valid``) of 850 ps, 547.7 ps
  (``sub_ready``) of 600 ps at 900 MHz and 251.5 ps (``ctl_busy``) of 556 ps.
- The budget check reports each tile output port on its own, so a register
  that several ports reach is timed from each, and writes every port's share
  by tile copy.
- The post-route ECO takes the input ports' maximum arrival 40 ps later, as
  sign-off's reference pin for the ports stood 30 ps later at SS than the
  stage's on the first banded layout.

Pins, bumps and the outline are release 1.2's. The top's wire length grew from
709,754 um to 810,823 um and its SLVT share from 5.5% to 10.7%; setup and hold
slack grew at both levels and flat. The header write keeps its 10-cycle rule
(2 cycles at worst over 21 slices), and the throughput figures are unchanged
(0.9985 and 7.9946 bins a cycle). The placed tile still fills 59.5% of its
core against 54 +- 3%, a listed miss.

Release 1.5 is commit ef06f5f, tagged ``v1.5``. A fresh clone of it ran
``make signoff`` at eleven sign-off cores in 78 minutes (make-signoff-16): 23
of 24 steps passed, and the one that failed is the listed tile utilization.
Its layouts and figures equal those of make-signoff-15, the fresh-clone run of
6e9718c that recorded the sign-off figures (commit ef06f5f holds its record).
The tile's 800 MHz run ends OPEN on its mutant score alone, the top's on
``levels`` alone, with ``record`` passing in both, and the 900 MHz runs
PARTIAL with every check they ran passing.

Release 1.4
-----------

Release 1.4 mends four faults in release 1.3's top, each with a test that
failed on 1.3's RTL and passes now (run record faults-1), and lays out the top
again once at both grades; the tile's RTL and layout are release 1.3's.

- Register port: a reset of core and cfg together, a cfg reset inside a core
  reset, and power-on left stale ``bvalid``, ``rvalid`` and readys at the
  first ``cfg_clk`` edge after the release, and ``cfg_irq`` stayed high at
  the first edge after a core reset. The divider gate now passes
  ``core_clk`` while the core reset acts, with ``cfg_phase`` low, so the
  port's reset and ``cfg_irq`` act on those edges.
- AXI4 write order: W beats no longer wait for ``awready``; the W side keeps
  its own records of issued bursts.
- AXI4 reset in mid-slice: it clears the channels alone and drops the bursts
  in flight, whose beats are still taken from the merger; the rest of the
  slice is written and it ends with ``slice_done``.
- One-tile slice header: no sh_entry_offset_len_minus1; the stop bit follows
  the prefix.

The floorplan check now divides the tile's cells and SRAMs by its core and
requires every chain at the placed stage; the placed tile reads 59.5%
against 54 +- 3%, a listed miss. The tile's port budgets are missed, a
listed miss: the top's path into ``ctl_start`` took 803.9 ps outside the
tile (178.9 ps over at 800 MHz, 203.9 ps at 900 MHz), the one out of
``syn_ready`` 859.6 ps (9.6 ps over 850 ps) and the one out of ``ctl_done``
567.4 ps (11.4 ps over 556 ps at 900 MHz). Hold at FF is +3.1 ps at
the top and +2.8 ps flat. Pins, bumps and the outline are release 1.2's.
The header write keeps its 10-cycle rule (2 cycles at worst over 21 slices)
and the throughput figures are unchanged (0.9985 and 7.9946 bins a cycle).

Release 1.4 is commit e25ca2b, tagged ``v1.4``. A fresh clone of it ran
``make signoff`` at twelve sign-off cores in 83 minutes (make-signoff-14): 22
of 24 steps passed, and the two that failed are the listed misses (the tile's
port budgets and its utilization). Its layouts equal those that the working
build judged and recorded (record-1.4). The tile's 800 MHz run ends OPEN on
its mutant score alone, the top's on ``levels`` alone, and the 900 MHz runs
PARTIAL with every check they ran passing. CI on fe41f2a passed 11 of 12
steps (ci-16), ``ci-targets`` failing on the tile's utilization; from 6c4b6b1
on, CI's target check prints that listed miss OPEN, and CI passed 12 of 12
(ci-17).

Release 1.3
-----------

Release 1.3 takes Gisors-CABAC to a second speed grade, core_clk at 900 MHz
(1111 ps) at the same corner, with the same function, outline, top pins and
bump map as release 1.2, and folds release 1.2.1's metal revision into the
RTL and testbench. One layout at each level serves both grades: it is made
with the 900 MHz SDCs, judged whole by the 800 MHz configurations and for
timing, power and drop by the 900 MHz ones (``cabac_tile_900``,
``gisors_cabac_900``, ``gisors_cabac_900_north_off``).

- Run speed-1 sized the grade on release 1.2.1's layouts, rebuilt from its
  tag: every failing path (tile -25.2 ps, top -61.8 ps) was limited by cell
  delay in logic shaped for 1.25 ns, so the flow alone was planned to close
  it, and did; no RTL change was made.
- One SDC source per mode gives both grades' SDCs, with the period and the
  port budgets as parameters that each configuration sets. The tile's port
  budgets are derived from the top's paths: the ports whose other end reaches
  across the spine (streams, context init, scan in) get 780 ps (inputs) and
  850 ps (outputs) outside the tile at both grades, the others about half the
  cycle.
- The tile's outline is fixed at release 1.2's, and the top's signal pins are
  placed from the committed table of release 1.2's pins and bumps, which
  ``make check-pins`` holds the layout to.
- The spares are fixed after the first detailed placement, and every later
  stage shows their places and connections unchanged.
- Setup is repaired on the placed top, slew with a 10% margin before routing,
  and the post-route ECO stage pads the input ports for the difference
  between its reference pin and sign-off's (run record grade-900-1).
- ``eco/`` and the revision's configurations left the tree: releases 1.2 and
  1.2.1 build from their tags, with make-signoff-10 and make-signoff-11 as
  their records. The metal-only ECO's make targets stay as the method.

Release 1.3 is commit cc8866b, tagged ``v1.3``. A fresh clone of it ran
``make signoff`` at twelve sign-off cores in 80 minutes (make-signoff-12): 23
of 24 steps passed, with layouts equal byte for byte to those that the working
build judged and recorded (record-1.3b). The tile's 800 MHz run ends OPEN on
its mutant score alone, the top's on ``levels`` alone, and the three 900 MHz
runs PARTIAL with every check they ran passing. Our check of the tile's port
budgets against the top's paths failed, since the budgets bind the tile but
not the top's placement: worst ``ctl_start``, 714.7 ps outside the tile
against 625 ps at 800 MHz and 600 ps at 900 MHz (89.7 and 114.7 ps over), then
``rst_n`` 845.0 ps against 780 ps, ``ctl_length`` 588.2 ps against 556 ps at
900 MHz, ``syn_data`` 782.1 ps and ``ctx_init_data`` 781.0 ps against 780 ps. Timing is met at both levels and flat at both grades. CI passes on
3a63c3d (ci-14); on cc8866b it failed on a unit test and a rule that later
commits mend (ci-13).

Release 1.2.1
-------------

Release 1.2.1 is the metal revision of release 1.2: the read-only register
``AXI_ERR`` at 0x034 and the ID 0x4342_0002 (interface specification,
Registers), made on release 1.2's routed top with no cell added, removed,
moved or resized (specification, Metal revision, and run record eco-1.2.1).
The frozen RTL, testbench, model and scripts are release 1.2's; the change is
the patch in ``eco/``. The ECO's logic maps onto 51 spare gates, 12 spare flops
and 20 spare buffers, routed with every other net held. Its sign-off
configuration ends SIGNOFF OPEN on the level check alone, with ``frozen``
finding no cell added, removed, moved or resized and the base layers, pins,
pin order, outline, M8 and M9 as in release 1.2, and ``equiv`` and ``rtl``
proving the netlist equal to the patched synthesis and RTL. The ECO was made
and judged first in the working build (eco-1.2.1).

Release 1.2.1 is commit d347961, tagged ``v1.2.1``. A fresh clone of it ran
``make signoff`` at twelve sign-off cores, which rebuilt release 1.2's
layouts equal byte for byte to make-signoff-9's, made the revision on them
with a DEF equal to eco-1.2.1's, and judged both: all 21 steps passed in 157
minutes, and every figure of the five sign-off reports equals that of
make-signoff-9 or eco-1.2.1 (make-signoff-10). The RTL, testbench, cases,
model, constraints and the tile's flow are release 1.2's.

Release 1.2
-----------

Release 1.2 is commit bf32e52, tagged ``v1.2``. It adds spare cells to both
levels, so that a late functional change can be made in the metal layers
alone: groups of 23 cells (four scan flops, NAND2, NOR2, inverters, AOI22,
OAI22, XOR2, buffers and a tie cell) after global placement, 9 in the tile
and 28 along the top's spine, within 24.3 um and 19.5 um of every row point
and 1.2% of each level's placed cells (specification, Spare cells). No chain
now ends on a synchronizer's stage or on a register with more than 8 loads, so
the top's worst path is no longer ``scan_out[14]``, which the tile had tapped
off its reset tree. The spares pushed a leaf clock buffer to the end of the
rows in the channel between the tile's west SRAM columns, 2.45 um past the
last via stack, and the tile's drop to 0.32%; row ends beyond the straps'
reach are now blocked for placement, and the drop is 0.20% (run record
spares-1, review rows H1, H3 and H10). The RTL, testbench, cases and model are
those of release 1.1.1. A fresh clone ran ``make signoff`` at eight sign-off cores, and all 15
steps passed in 110 minutes (make-signoff-9).

Release 1.1.1
-------------

Release 1.1.1 is commit 930208e, tagged ``v1.1.1``. It mends the hand-off SDC
check of release 1.1, which missed in ``scan_shift``. The tiles' clocks leave
the top through the kit's clock gates, whose views give a conditional falling
arc from CLK to GCLK that a held test enable selects in OpenSTA, so no rising
edge reached the tiles and every port path through them went untimed. The
hand-off SDCs and their check now read the kit's sequential views as
``scripts/icg_views.py`` writes them, with that arc's condition dropped, and
the script goes to the integration team with the hand-off views (run record
handoff-sdc-1, review row G7). Nothing that the layouts read changed.

A fresh clone of 930208e ran ``make signoff`` with the sign-off runs at nine
cores (make-signoff-7, 115 minutes), and all 15 steps passed. A fresh clone
of tag ``v1.1.1`` ran it at the default of six sign-off cores in 130 minutes
with the same figures (make-signoff-8). Its layouts and every sign-off figure
equal those of release 1.1.

Release 1.1
-----------

Release 1.1 is commit 0673643, tagged ``v1.1``. It takes back the hold-repair
cells of release 1.0: 208 in each tile and 1,070 at the top, against 3,000
and 5,697, so 205,245 cells are placed against 232,156 (run records route-1.1
and hold-classes-1). A fresh clone ran ``make signoff`` at nine sign-off
cores in 100 minutes (make-signoff-6). 14 of its 15 steps passed: the
hand-off SDC check failed in ``scan_shift``, which release 1.1.1 mends. The
tile's setup slack fell from +114.9 ps to +52.8 ps and the top's from
+102.5 ps to +46.3 ps when the hold buffers left the stages before the
post-route ECO. The tile's drop rose from 0.14% to 0.26% (VDD) and 0.27%
(VSS), with its worst point in the channel between the input FIFO's regfile
and context bank 1's regfile.

Release 1.0
-----------

Release 1.0 is commit e97967c, tagged ``v1.0``. It was the first release in
which ``make signoff`` from a fresh clone rebuilt both levels to GDS and ran
every check (make-signoff-3, 88 minutes at nine sign-off cores and 146 at
six). Hold repair ran in every stage, which took 3,000 cells in each tile
and 5,697 at the top.
