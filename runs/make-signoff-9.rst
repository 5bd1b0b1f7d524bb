Release 1.2 from a fresh clone
==============================

Run make-signoff-9 cloned the project at commit bf32e52 (tag ``v1.2``) into
an empty folder and ran ``make signoff SIGNOFF_CORES=8``. The flow ran at eight
threads; the ECO's sign-off run of eco-1.2.1 shared the machine with it
throughout. All 15 steps passed in 109 minutes 42 seconds::

  signoff: layout-tile passed at 2:19
  signoff: layout-top passed at 6:12
  signoff: signoff-tile passed at 20:55
  signoff: signoff-top passed at 87:46
  signoff: signoff-top-north-off passed at 99:48
  signoff: flat-timing-top passed at 102:46
  signoff: handoff-sdc-check passed at 109:42
  signoff: 15 passed, 0 failed

The tile's and the top's DEF equal, byte for byte, those of run spares-1 in the
working build, on which the ECO of release 1.2.1 was made.

Verdicts::

  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed

The lock check reads the locked limits beside the project, which a clone in
another folder does not have, so it was not applicable here; CI runs it.
``signoff run --release`` was not run, as neither level ends PASS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (make-signoff-7)
     - release 1.2 (this run)
   * - tile setup at SS and hold at FF, sign-off
     - +52.8 and +4.7 ps
     - +113.8 and +7.3 ps
   * - top setup and hold, sign-off
     - +46.3 and +5.5 ps
     - +67.3 and +6.6 ps
   * - flat setup and hold, SS, TT and FF, every mode
     - +8.1 and +5.5 ps
     - +66.0 and +5.4 ps
   * - flat worst setup endpoint at SS
     - ``scan_out[14]``
     - ``u_spine.g_stream[2].u_edge.skid_data[17]/D``
   * - insertion, flat, and through the divider, SS
     - 438.1 and 431.0 ps
     - 463.8 and 451.2 ps
   * - skew across the hierarchy and inside a tile, SS
     - 36.5 and 14.8 ps
     - 56.9 and 31.7 ps
   * - tile drop, VDD and VSS
     - 0.26% and 0.27%
     - 0.198% and 0.195%
   * - top drop, VDD, ``VDD_SW``, VSS, all on
     - 1.39%, 1.57%, 1.72%
     - 1.39%, 1.57%, 1.73%
   * - top drop, VDD and VSS, north row off
     - 1.39% and 1.72%
     - 1.39% and 1.72%
   * - power at the workload, block and north off
     - 153.6 and 152.7 mW
     - 153.9 and 153.0 mW
   * - cells as placed, tile and top (both levels)
     - 17,288 and 66,941 (205,245)
     - 17,502 and 68,241 (208,257)
   * - SLVT share, tile and top
     - 0.8% and 5.3%
     - 1.8% and 4.7%
   * - hand-off SDCs against sign-off and the committed SDCs
     - 4.3 and 4.7 ps
     - 1.8 and 3.3 ps
   * - header AW after the last done, 21 slices
     - 2 cycles
     - 2 cycles

The placed cells hold the spares (207 in each tile, 644 at the top) and the
hold cells. The skew across the hierarchy grew from 36.5 to 56.9 ps at SS and
stays under the 100 ps limit; it was not traced further. The scan trace found
the tile's 3,924 chain flops and 36 spare flops and the top's 16 chains with
112 spare flops at the top level, and the flush passed on every chain. The
planted spare with a clock failed the trace, as it must.

Not checked
-----------

DRC ran on the deck's sampled windows only (219 of the top's 1,092 and 36 of
the tile's 100). The capture in scan, the north rail's power-up and crosstalk
were not simulated or timed.
