Hold-repair cells of release 1.0, by cause
==========================================

Both levels of release 1.0 were built again from commit a029595 (the release's
RTL and flow, with the locked limits' new comments), and reproduced the routed
figures of tile-route-1 and top-route-5 (tile setup +27.4 ps at SS and hold
+8.5 ps at FF, top +26.0 ps and +8.1 ps). ``make hold-classes`` then timed each
routed layout with its extracted parasitics in every mode at SS, TT and FF, one
corner a session as sign-off does, and took the worst hold path through every
cell that repair had named ``hold*``. A cell is classed by the endpoint of that
path, and bound by the mode and corner in which that path has the least slack.

Release 1.0 holds 3,000 such cells in each tile (250 um2) and 5,697 at the top
(465 um2), 29,697 of the 232,156 cells as placed. The top's count of 3,621 in
the README and top-route-1 was the tree stage's alone. Global route's repair
added the other 2,076.

Tile
----

.. list-table::
   :header-rows: 1

   * - endpoint
     - cells
     - endpoints
     - cells per endpoint
     - capture clock after launch, median (ps)
     - hold time of the pin (ps)
   * - SRAM data
     - 1,075
     - 320
     - 3.4
     - 29.9
     - 50.0
   * - scan SI of a flop
     - 892
     - 891
     - 1.0
     - 18.3
     - 5.4
   * - SRAM write mask
     - 603
     - 128
     - 4.7
     - 32.8
     - 50.0
   * - SRAM address
     - 201
     - 58
     - 3.5
     - 26.9
     - 50.0
   * - flop D from an input port
     - 170
     - 136
     - 1.2
     - (port)
     - 5.0
   * - SRAM enable
     - 35
     - 10
     - 3.5
     - 31.7
     - 50.0
   * - flop D from a flop
     - 12
     - 12
     - 1.0
     - 21.3
     - 5.2
   * - other (SI from a port, untimed)
     - 12
     - 
     - 
     - 
     - 

Every class binds at FF, where func and scan_shift read the same slack. The
cells are 1,924 BUFx2 and 1,076 BUFx4 (RVT), because the flow's don't-use list
bars the kit's hold buffers (its ``*xp*`` takes ``HB1xp67`` to ``HB4xp67``).

Top
---

.. list-table::
   :header-rows: 1

   * - endpoint
     - cells
     - endpoints
     - cells per endpoint
     - capture clock after launch, median (ps)
     - hold time of the pin (ps)
   * - scan SI of a flop
     - 3,062
     - 2,700
     - 1.1
     - 19.5
     - 5.5
   * - flop D from an input port
     - 1,955
     - 946
     - 2.1
     - (port)
     - 6.7
   * - flop D from a flop
     - 320
     - 249
     - 1.3
     - 31.4
     - 5.2
   * - output port
     - 188
     - 94
     - 2.0
     - (port)
     - 0
   * - flop D from a tile output
     - 157
     - 50
     - 3.1
     - (tile pin)
     - 6.8
   * - scan SI from an input port
     - 15
     - 6
     - 2.5
     - (port)
     - 6.9

Causes
------

SRAM pins (1,914 cells a tile, 64%). The SRAM views ask for 50 ps of hold on
every input, and post_cts.tcl hung each SRAM clock pin on a buffer beside a
flop's leaf, so the SRAM was clocked about 30 ps after the pin registers that
drive it. A typical path at FF::

    97.8   u_ctx_state.g_bank[1].u_mem.wdata_q[27]/CLK   launch
   140.7   .../QN                                         42.9 clock to output
   192.6   hold2150, hold2151 and an inverter             49.0 of repair
   123.3   u_regfile/wclk                                 capture, 25.5 ps later
    50.0   library hold time
    23.8   slack

The reads have over 800 ps of setup slack at SS, so nothing stops the SRAMs
from being clocked early instead.

Shift paths (892 a tile, 3,062 at the top). A QN to SI path has about 25 ps of
hold slack at FF on one leaf (38.7 ps clock to QN, 5.5 ps hold time, 8 ps
uncertainty), and the chains, stitched by location before the tree, cross
leaves and clock gates at random. The 1.0 tile without its hold cells, timed
on placement parasitics, had 1,355 SI ends under 12 ps of slack but only 18
under 0 ps: the repair's margin of 10 ps made the rest.

Input ports (170 a tile, 1,955 at the top). The locked budgets start each
input's data at the mean clock arrival with no minimum delay, and OCV takes the
launch clock early and the capture clock late over a tree of about 240 ps at
FF. The top's input paths of 1.0 ended with 20 to 55 ps of slack at FF: the
tree stage's placement estimate put the mean at 266.7 ps and global route's at
302.1 ps, against 244.4 ps routed, and later still at the west edge, so each
stage padded paths that the routed layout did not need.

Flop to flop (12 a tile, 320 at the top) follows clock skew between leaves.

Margin. The flow repaired to 10 ps at the tree stage and again at global route.
Sign-off then read +8.4 ps (tile) and +8.1 ps (top) of hold at FF.

Fixes taken into the next runs: the kit's hold buffers admitted, the SRAMs
clocked from the tree's trunk, the chains ordered by clock arrival after the
tree, and hold repaired once, on extracted parasitics after routing, with a
margin taken from the measured loss to sign-off. Their runs are in the
record route-1.1.

Not done: the paths of the 1.0 layouts were read at FF and SS, and the TT
sessions only counted. The table's "capture after launch" is the path's clock
skew, which means nothing for a port path and is left out there.
