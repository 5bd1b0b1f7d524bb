Hold repair of release 1.1
==========================

Release 1.0 carried 3,000 hold cells in each tile and 5,697 at the top
(hold-classes-1). The causes found there were fixed in seven runs of both levels,
each judged by the hold cells that it placed, by the flow's own timing of the
routed layout and, from run D on, by sign-off's slack check (``signoff run
--only slack``). Run F went through a whole sign-off run, which found the fault
that run G fixes. All runs are of the same RTL and constraints as release 1.0,
with the flow at eight threads. Runs A to E ran on uncommitted changes to the
flow of commit a029595 (``a029595+`` in the run table). Run F ran on the flow
of commit 74c8657, whose fresh clone rebuilt the same layouts cell for cell,
and run G on commit 2230a42.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells, tile
     - hold cells, top
     - what it showed
   * - A (tile-route-3)
     - kit hold buffers admitted, repair margin 4 ps, SRAM clocks from the
       trunk through a BUFx4
     - 1,563
     - 
     - SRAM class from 1,914 to 460, still a cell a pin: the SRAM pin came only
       2 ps before its register's clock at FF. Port buffering took ``HB1xp67``,
       the smallest buffer.
   * - B (tile-route-4, top-route-6)
     - SRAM clock buffer BUFx12, chains ordered by clock arrival after the
       tree, port buffers BUFx2, post-route ECO at a margin of 2 ps
     - 577
     - 2,893
     - SRAM class gone (its pins now 85 ps ahead of the flops at SS). At the
       top, global route's repair added 1,732 cells, and 1,619 cells sat on
       input paths that ended with 20 to 55 ps of hold slack.
   * - C (top-route-7)
     - top: setup only at the tree and on global routes, hold in the ECO alone
     - 
     - 2,110
     - the ECO found 457 ends under its margin and added 2,055 cells: the
       router's repair also pads ends that meet the margin (see the tools' notes)
   * - D (tile-route-5, top-route-8)
     - both levels as C, with the repair limited to ends that miss the margin
     - 62
     - 584
     - sign-off: tile hold -1.3 ps at FF on 7 input paths, top -0.07 ps on one
       shift path into a ``cfg_clk`` register
   * - E (tile-route-6, top-route-9)
     - ECO margin 5 ps
     - 100
     - 709
     - sign-off: tile hold +0.43 ps at FF (``ctx_init_data[3]``, an input
       path), top +4.2 ps; setup +114.9 ps and +39.7 ps
   * - F (tile-route-7, top-route-10)
     - ECO margin 8 ps
     - 185
     - 724
     - sign-off slack: tile setup +114.9 ps and hold +3.1 ps, top +102.5 ps
       and +6.1 ps. The release run of its commit (make-signoff-5) then failed the
       top's electrical check: 40 pins over the 250 ps slew limit at SS, the
       worst 328 ps, on the wires from the north tiles' outputs to their
       clamps. Sizing had put ``HB1xp67`` on 76 of the tile's 95 output ports.
   * - G (tile-route-8, top-route-11)
     - the kit's hold buffers usable in the ECO alone, which keeps the port
       buffers' size
     - 208
     - 1,070
     - the release's layouts (make-signoff-6): sign-off setup +52.8 ps and
       +46.3 ps, hold +4.7 ps and +5.5 ps, the top's electrical check passing

The margin. The ECO stage times both corners in one session of the router,
where the port budgets' reference pin is the register nearest the mean at both
corners, and sign-off times each corner alone in OpenSTA. Between the two, the
tile's worst input path lost 3.4 ps at a margin of 2 ps (+2.1 to -1.3) and
4.7 ps at 5 ps (+5.1 to +0.43). With the 0.4 ps by which flat timing read hold
worse than the tile alone in release 1.0, the margin must exceed 5.1 ps, and
run F takes 8 ps.

Shift paths. Ordering each chain's windows of 64 flops from the latest clock to
the earliest moved 2,227 shift inputs in the tile and 6,871 at the top, and
lengthened the tile's wire by 2.5% (93,308 um against 91,026 um) and the top's
by 2% (605,592 um against 593,877 um, run C).

Timing after the ECO
--------------------

The ECO's own report (``build/*/eco_changes.txt``) lists every cell added or
resized. In run E it read, before and after, on extracted parasitics::

  tile  before: slow setup 104.7 hold -17.6 fast setup 356.7 hold -15.8
        after:  slow setup 104.7 hold 16.3 fast setup 356.7 hold 5.1
        93 cells added, 0 resized, 186 nets routed again
  top   before: slow setup 45.6 hold -50.9 fast setup 270.0 hold -45.0
        after:  slow setup 35.9 hold 16.6 fast setup 270.0 hold 4.9
        587 cells added, 5 resized, 1177 nets routed again

Detailed routing of the changed nets ended with no violation at both levels in
every run.

Not checked here: the full sign-off of runs A to E (only its slack check ran
on D and E), and flat timing before run F.
