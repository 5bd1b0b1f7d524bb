Grade-900-1: the first 900 MHz layouts, and what each iteration changed
======================================================================

The layouts of release 1.3 were made in the project's own build folder, each
iteration from the commit named, with ``make layout-tile layout-top`` at eight
to twelve threads (6 to 12 minutes an iteration). Timing below is the flow's,
at SS for setup and FF for hold, on its own extraction; the sign-off figures
are given where a sign-off run read the same layout.

.. list-table::
   :header-rows: 1

   * - iteration
     - change
     - tile placed, routed, hold
     - top placed, routed, hold
     - what the reports then showed
   * - 1 (827ba4c)
     - the 900 MHz SDCs at both levels (synthesis and layout), spares fixed
       after the first detailed placement
     - +81.0, +28.8, +8.1 ps
     - -77.5, +71.7, +8.0 ps
     - sign-off at 900 MHz: tile +36.1 and +6.8 ps, top +75.2 and +6.4 ps,
       both PARTIAL with every check run passing. But the tile's outline was
       94.350 um square, past the 8,856 um2 limit (the 800 MHz tile run's
       goals), since it was sized from the larger 900 MHz synthesis; 876 of
       the top's 900 pins stood elsewhere than in release 1.2; and placed
       timing at the top missed the 5% bound, on the north clamps' paths to
       ``scan_out``, which no repair had touched before the clock tree.
   * - 2 (5851e43)
     - the tile's outline fixed at 1.2's; the top's pins placed from the
       table of 1.2's pins; setup repair after the first detailed placement
       at the top; the tile's stream port budgets derived from the top's paths
     - +62.3, +23.3, +8.1 ps
     - +84.6, +32.2, +8.1 ps
     - check-pins, check-placed and check-spares pass. Sign-off: tile at
       800 MHz OPEN on its mutant score alone (setup +130.3 ps, hold +5.5 ps);
       tile at 900 MHz PARTIAL, every check run passing (+28.7 and +5.5 ps,
       19.21 mW, drop 0.166%); top at 800 MHz FAIL on ``structure`` (the
       ``[[allow]]`` of ``m_axi_bid`` as unread, which the fold-in reads
       now) and on ``electrical``: five pins of long spine nets at 256 to
       258 ps of slew at SS against 250 ps, which the flow's extraction read
       under the limit. Top hold at FF +1.3 ps, in ``scan_shift`` on a
       ``syn_data`` input.
   * - 3
     - slew repaired with a 10% margin at every repair before routing at the
       top (``SLEW_MARGIN``), the unread-input allowance of ``m_axi_bid``
       removed
     - as 2
     - +66.8, +48.8, +8.1 ps
     - ``structure`` passes; ``electrical`` still fails, now on one net at
       290 ps: ``scan_mode``'s inverter (INVx1) driving 15.4 fF of wire to the
       clamps' enables. OpenSTA reads 297 ps on the flow's own extraction,
       the router 38 ps: the flow's constraints held ``scan_mode`` at 0, and
       the router counts no slew on a constant net, so no repair saw it.
   * - 4
     - the flow's constraints at the top free ``scan_mode`` as well as
       ``scan_en`` (the tile's already freed both)
     - as 2
     - +83.3, +55.5, +8.2 ps
     - OpenSTA reads 199.8 ps of slew at worst on the flow's extraction, and
       sign-off's ``electrical`` passes. Sign-off's hold at FF fails by
       2.9 ps on 30 input ports (``syn_valid[4]`` to its skid register): the
       ports' budgets count from the register clock pin nearest the mean
       arrival, which sign-off picks at each corner alone and the ECO stage
       once for both, and at FF sign-off's pin arrived 11 ps earlier. A stage
       run with constraints that held ``scan_mode`` at 0 again gave the same
       layout, so the freed ``scan_mode`` was not the cause.
   * - 5
     - the post-route ECO stage on constraints of its own
       (``flow/gisors_cabac/eco.sdc``): ``scan_mode`` at 0, and the inputs'
       minimum arrival taken 15 ps earlier, so that it pads the input ports
       for the difference of reference pins; sign-off's constraints keep 0
     - as 2
     - +83.3, +52.8, +8.1 ps (720 cells added by the stage)
     - sign-off: top at 800 MHz OPEN on ``levels`` alone (+140.5 and
       +4.1 ps, 153.2 mW), top at 900 MHz PARTIAL with every check run
       passing (+63.4 and +4.1 ps, 172.3 mW), figures recorded (run
       record-1.3). But ``make check-tile-budgets`` failed: the top's paths
       into ``ctx_init_data`` (from the context-init unit, to all eight
       tiles) now took up to 755 ps outside the tile, and those into
       ``scan_in`` (the top's chains) 715 ps, against 625 and 556 ps; on
       iteration 1 they had taken 298 and 264 ps.
   * - 6
     - ``ctx_init_*`` and ``scan_in`` join the spine-wide inputs (780 ps),
       and the other inputs get 600 ps at 900 MHz (``ctl_start`` took
       553 ps)
     - see the release run
     - see the release run
     - 

A first attempt at the slew fix, a ``repair_design`` with the same margin
inside the post-route ECO stage, was run on a copy of iteration 2's routed
top and dropped: it buffered 34 nets after routing and left +2.8 ps of setup
where the stage had left +32.2 ps, since the new buffers stood where the
routed wires ran, not where timing wanted them.
