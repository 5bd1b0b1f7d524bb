Release 1.4 from a fresh clone
==============================

Run make-signoff-14 cloned the project at commit e25ca2b (tag ``v1.4``) into
an empty folder and ran ``make signoff SIGNOFF_CORES=12`` with an empty HOME.
The flow ran at eight threads. 22 of the 24 steps passed in 83 minutes;
``make`` exited 2 on the two that failed::

  signoff: layout-tile passed at 1:31
  signoff: layout-top passed at 4:31
  signoff: signoff-tile passed at 11:53
  signoff: signoff-top passed at 37:19
  signoff: signoff-top-north-off passed at 44:55
  signoff: signoff-tile-900 passed at 49:10
  signoff: check-block-power passed at 49:10
  signoff: signoff-top-900 passed at 62:08
  signoff: signoff-top-900-north-off passed at 70:03
  signoff: fourstate passed at 70:06
  signoff: header-latency passed at 70:11
  signoff: scan-flush passed at 70:30
  signoff: flat-clock-top passed at 70:46
  signoff: check-placed passed at 70:46
  signoff: check-spares passed at 70:46
  signoff: check-pins passed at 70:47
  signoff: flat-timing-top passed at 72:23
  signoff: flat-timing-top-900 passed at 74:00
  signoff: upf-check passed at 74:01
  signoff: plants passed at 74:25
  signoff: handoff passed at 75:29
  signoff: handoff-sdc-check passed at 83:01
  signoff: failed: check-tile-budgets check-targets-final
  signoff: 22 passed, 2 failed

Verdicts::

  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed
  SIGNOFF PARTIAL cabac_tile_900 (not signed off): 10 passed
  SIGNOFF PARTIAL gisors_cabac_900 (not signed off): 10 passed
  SIGNOFF PARTIAL gisors_cabac_900-north_off (not signed off): 2 passed

The 800 MHz runs end as release 1.3's did: the tile OPEN on its mutant item
alone, the top on ``levels`` alone, ``record`` passing in both against
``runs/signoff.csv`` of cc91d94. Every check that the 900 MHz runs ran
passed. The lock check reads the locked files beside the project, which a
clone in another folder does not have, so it was not applicable here.
``signoff run --release`` was not run, as no configuration ends PASS.

The top's DEF equals byte for byte that of the working build that run
record-1.4 judged and recorded (sha256 0b27515c...), and the tile's equals
release 1.3's (7dbf8ecc...). Every sign-off figure named below equals
record-1.4's.

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 900 MHz
   * - tile setup at SS and hold at FF, sign-off
     - +161.5 and +7.3 ps
     - +47.5 and +7.3 ps
   * - top setup and hold, sign-off, every mode
     - +90.1 and +3.1 ps
     - +14.3 and +3.1 ps
   * - flat setup at SS and hold at FF, every mode
     - +83.8 and +2.8 ps
     - +12.8 and +2.8 ps
   * - tile drop, VDD and VSS
     - 0.147% and 0.123%
     - 0.165% and 0.139%
   * - top drop, VDD, ``VDD_SW`` and VSS, all tiles on
     - 1.39%, 1.57%, 1.73%
     - 1.56%, 1.77%, 1.94%
   * - top drop, VDD and VSS, north row off
     - 1.39% and 1.72%
     - 1.56% and 1.94%
   * - power at the workload, tile and block (north off)
     - 17.12 and 153.7 mW (152.8 mW)
     - 19.25 and 172.8 mW (171.9 mW)
   * - hand-off SDCs' port slack against sign-off and the grade's SDCs
     - within 2.9 ps
     - within 2.9 ps

Besides: the header write at worst 2 cycles after the last done over 21
slices; the scan flush passed on the routed netlists (4 chains of 981 flops
in the tile, 16 of 2,758 or 2,759 at the top); the routed targets met at the
top and in the routed tile (insertion 460.4 ps flat and 452.6 ps through the
divider at SS, skew 48.3 ps across the hierarchy and 24.8 ps in a tile, SLVT
1.9% of the tile's cells and 5.5% of the top's); pins and bumps equal to
release 1.2's; placed timing +66.4 ps (tile) and +61.0 ps (top) against a
bound of -55.6 ps; spares fixed and unchanged from placement to the final
stage at both levels; the power intent check passed; every plant failed on
its own message, the tile-budget plant included. The working build's routed
top, read once more, has all 408 north tile outputs driving their AND2
clamps alone.

What failed
-----------

``check-targets-final``: the placed tile's cells and SRAMs fill 59.5% of its
core, against 54 +- 3% (every other placed and routed target met). The
outline is release 1.2's; listed as ``cabac_tile_utilization``.

``check-tile-budgets``: the top's path into ``ctl_start`` takes 803.9 ps
outside the tile, against 625 ps at 800 MHz and 600 ps at 900 MHz; the path
out of ``syn_ready`` 859.6 ps against 850 ps; the path out of ``ctl_done``
567.4 ps against 556 ps at 900 MHz. Timing closes at both levels and flat.
Listed as ``tile_port_budgets``.
