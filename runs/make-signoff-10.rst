Releases 1.2 and 1.2.1 from a fresh clone
==========================================

Run make-signoff-10 cloned the project at commit d347961 (tag ``v1.2.1``)
into an empty folder and ran ``make signoff SIGNOFF_CORES=12``. The flow ran
at eight threads. Besides release 1.2's 15 steps, ``make signoff`` now makes
the metal-only change of release 1.2.1 on the routed top that it has just
built (``layout-eco``) and runs the ECO's sign-off configuration in both power
states, the scan flush, flat timing and the hand-off views on it. A CI run
(ci-12) shared the machine with it for its first 43 minutes. All 21 steps
passed in 157 minutes 15 seconds::

  signoff: layout-tile passed at 2:22
  signoff: layout-top passed at 6:45
  signoff: signoff-tile passed at 18:29
  signoff: signoff-top passed at 68:13
  signoff: signoff-top-north-off passed at 80:59
  signoff: flat-timing-top passed at 84:09
  signoff: handoff-sdc-check passed at 91:38
  signoff: layout-eco passed at 95:12
  signoff: signoff-eco passed at 140:47
  signoff: signoff-eco-north-off passed at 153:36
  signoff: scan-flush-eco passed at 153:46
  signoff: flat-timing-eco passed at 155:50
  signoff: handoff-eco passed at 157:15
  signoff: 21 passed, 0 failed

``git diff v1.2 v1.2.1`` is empty on ``rtl/``, ``tb/``, ``tests/cases/``,
``model/``, ``constraints/``, ``flow/common/`` and ``flow/cabac_tile/``: the
base design and its flow are release 1.2's.

Verdicts::

  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed
  SIGNOFF OPEN gisors_cabac_eco (not signed off): 29 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac_eco-north_off (not signed off): 2 passed

The lock check reads the locked limits beside the project, which a clone in
another folder does not have, so it was not applicable here; CI runs it.
``signoff run --release`` was not run, as no configuration ends PASS.

Same layouts, same figures
--------------------------

The tile's and the top's DEF equal make-signoff-9's byte for byte, and the
ECO's DEF, its flow variant's final DEF and its binding equal eco-1.2.1's.
Every figure in the five sign-off reports (``report.json``, times of the
checks aside) equals that of the run it repeats: 92 of the tile's, 109 of the
top's and 13 of the north-off run's against make-signoff-9, 114 of the ECO's
and 13 of its north-off run's against eco-1.2.1. The ECO's ``frozen`` check
passed with base layers, pins, pin order, outline, M8 and M9 unchanged; its
goals read 0 cells added, removed, moved and resized and 148 nets rerouted;
``equiv`` and ``rtl`` passed against the patched synthesis and RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1 (ECO)
   * - tile setup at SS and hold at FF, sign-off
     - +113.8 and +7.3 ps
     - the tile of 1.2
   * - top setup and hold, sign-off, every mode
     - +67.3 and +6.6 ps
     - +65.9 and +6.0 ps
   * - flat setup and hold, SS, TT and FF, every mode
     - +66.0 and +5.4 ps
     - +66.4 and +5.4 ps
   * - drop, VDD, ``VDD_SW`` and VSS, all tiles on
     - 1.39%, 1.57%, 1.73%
     - 1.39%, 1.57%, 1.73%
   * - drop, VDD and VSS, north row off
     - 1.39% and 1.72%
     - 1.39% and 1.72%
   * - power at the workload, block and north off
     - 153.9 and 153.0 mW
     - 153.9 and 153.1 mW
   * - mutants caught at the top, all and control
     - 93.3% and 90%
     - 93.3% and 90%
   * - line and branch coverage at the top
     - 98.9% and 98.7%
     - 98.9% and 98.7%
   * - hand-off SDCs against sign-off and the committed SDCs
     - within 1.8 and 3.3 ps
     - within 1.2 and 2.2 ps (handoff-sdc-eco-1)

Flat hold is +5.4 ps in both, at FF: in ``scan_shift`` for release 1.2 and
in ``func`` for the ECO, where ``scan_shift`` reads +6.0 ps.

The ECO's hand-off views (``build/handoff_eco``) differ from release 1.2's
in the top's GDS, LEF, netlist, SPEFs, SDCs, drop reports and power intent
result; the tile's views are the same files (``CHANGES.csv``).

The hand-off SDC check on the ECO's views
-----------------------------------------

``make signoff`` at d347961 builds the ECO's hand-off views but does not check
their SDCs. The next commit, 31a89c7, adds ``make handoff-sdc-check-eco``,
which runs release 1.2's check on them against the ECO's sign-off run. It ran
in this run's clone, checked out at 31a89c7 once ``make signoff`` had ended,
and rebuilt nothing else (run handoff-sdc-eco-1):

it passed in 6.9 minutes at six sessions side by side. Over the port budgets
in ``func``, ``func_north_off`` and ``scan_shift`` at SS, TT and FF, the
hand-off SDCs on the hand-off views read within 1.2 ps of the ECO's sign-off
run and within 2.2 ps of the committed SDCs (tolerance 5 ps)::

  func            SS     input_setup        66.8       66.7         -
  func            FF     input_hold          6.9        7.2         -
  func            SS     output_setup      154.2      154.2     155.0
  func            FF     output_hold        43.7       43.4      42.8
  handoff ports: PASS, 0 differences over 5.0 ps

The columns are the hand-off SDCs, the committed SDCs and sign-off, in ps.

The new flops in sign-off
-------------------------

Sign-off's timing tables of the ECO's run give, for the twelve new flops:
setup into D at SS +77.2 ps (``AXI_ERR[2]`` from ``u_regs.cmd_valid``), hold
into D at FF +25.3 ps (``AXI_ERR[1]`` from the ``bresp[1]`` flop; the ``bid``
flops +64.6 ps in ``scan_shift``) and hold on the new shift links at FF
+14.9 ps (into ``bid[0]``). The ECO's own session on the router's extraction
reads +27.4, +26.3, +64.4 and +15.4 ps (``links_*.txt``, equal to
eco-1.2.1's).

Clock of the ECO's top
----------------------

``make signoff`` at d347961 measures the clock flat on release 1.2's top
only. Commit a981bc6 adds ``make flat-clock-eco``, which does the same on the
ECO's top; it ran in this run's clone once the SDC check had ended, in 22
seconds (run flat-clock-eco-1). At SS, on the router's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1 (ECO)
   * - flops timed, top level and both levels
     - 12,521 and 43,913
     - 12,533 and 43,925
   * - latest arrival at a flop, flat
     - 463.8 ps
     - 464.9 ps
   * - latest arrival at a ``cfg_clk`` flop (through the divider)
     - 451.2 ps
     - 453.7 ps
   * - spread over all flops, and inside a tile
     - 56.9 and 31.7 ps
     - 56.9 and 31.7 ps

With the twelve new flops on leaves that no clock gate feeds, and the
touched clock leaves routed again, arrivals move later by 1 to 3 ps across
both levels; the spreads stay as they were. This was not traced further.

Not checked
-----------

DRC ran on the deck's sampled windows only (219 of the top's 1,092 and 36 of
the tile's 100), at both tops. The capture in scan, the north rail's power-up
and crosstalk were not simulated or timed.
