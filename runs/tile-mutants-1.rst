Tile mutant survivors
=====================

The tile's mutants are drawn in ``u_tile_s0`` and must show at the top
testbench's checks. The last tile sign-off (tile-signoff-4) caught 25 of the 30
mutants of the draw over all modules, one short of the bar of 26, and 19 of 20
in control logic. Every survivor was worked through against the RTL, the
testbench gained the sequences that came closest to each of them, and the
tile's configuration took ``patience = 4`` so that the command's own proofs
could run longer. None of the six can be shown at a port, and the score stays
at 25 of 30.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - seen at the ports
     - why
     - test that comes closest
     - verdict after
   * - 5
     - the input FIFO regfile's read address register loses its reset
     - no
     - The read enable register is cleared by the same reset, and every
       edge that sets it also loads the address, so no read uses the reset
       value. The regfile model ignores the address while the enable is low.
     - ``core_reset``: a core reset in the context broadcast with 96 words
       waiting in each south FIFO, then a bit-exact slice
     - survived
   * - 9
     - context regfile 0 is written on the falling edge
     - no
     - The pin registers change only on rising edges, so the same write lands
       half a cycle early, and every read is sampled on a rising edge. A read
       of the row on the next rising edge gets undefined bits under the mask
       in both designs, and forwarding covers it.
     - ``core_reset`` ends on case ``ctx_runs``, whose first groups after the
       broadcast use one context back to back
     - survived
   * - 20
     - the coder's ``shape_norm`` resets to 2
     - no
     - The value travels with ``shape_valid`` low and is replaced at the first
       advance, and neither ``low_q`` nor the bit packer's queue takes a value
       whose valid is low.
     - none, because the value never reaches a port
     - survived
   * - 27
     - the slot guard is taken as true for ``run_base``
     - no
     - The guard is false only after a stop, when ``run_base`` is already 0,
       or when an item resumes at a later slot. That only follows a stop, which
       leaves ``ff_run`` at 0, and with ``ff_run`` at 0 every use of
       ``run_base`` selects between equal values.
     - ``backpressure`` (``ff_runs`` and ``stalls``) stops items at every slot
     - survived
   * - 29
     - substream SRAM 1 is read whenever the read pointer is odd
     - no
     - The extra read has no queue tag, a write still wins the port, and the
       next real read of SRAM 1 reloads the read register before the queue
       takes it.
     - Every slice drains the buffers between words, and ``workload`` and
       ``backpressure`` fill them and read them again after the W channel
       was held off
     - survived
   * - 99 (control)
     - slot 3's copy of ``run_base && ff_run_any`` is 0 for ``stop``
     - no
     - With a registered run a held byte exists, so slots 1 and 2 have added
       an 0xFF byte or released the run before slot 3. A resumed item has no
       registered run.
     - ``backpressure``
     - survived

Mutant 99 was placed in slot 3 from the netlist that the command simulates:
its term is ANDed with ``2 < bytes_count``, the presence test of slot 3.

The command's own proofs did not decide any of them. Mutant 9 is not
equivalent for the proof because the inverted clock shows on a pin of the cut
regfile, and the set-aside analysis of mutant 5 finds the stale address on the
regfile pins during a write::

  Output 0 of miter "spread" was asserted in frame 7.  Time =     0.05 sec

For 20, 27, 29 and 99 the bounded proof ends at eight frames and the
unbounded search (PDR) is stopped at its limit, as in tile-signoff-4::

  No output failed in 7 frames.  Time =     0.01 sec
  Reached limit on the number of timeframes (8).

With ``patience = 4`` these runs still carry CPU limits of 20 s (proof) and
14 s (set-aside analysis), the same as before, so the setting changed no
verdict.

Testbench changes
-----------------

``core_reset`` now also resets the core in the context broadcast, once each
south tile has taken 96 words and while ``STATUS`` shows no tile busy, so the
words wait in the input FIFOs. It ends on the new case ``ctx_runs`` instead of
``south``. In every run, the testbench requires ``syn_ready`` and
``cfg_phase`` low while a core reset acts, ``cfg_phase`` to toggle every cycle
out of it, and the fixed ``awsize``, ``awburst``, ``awcache`` and ``awprot``
values in every cycle. ``cfg_reset`` checks the register port's ready and
valid outputs in every cycle of its pulses instead of once. Each check failed
on a planted copy of the RTL in the simulator, and ``ctx_runs`` failed on a
forwarding path that skips the third update back. A cfg reset does not reach
the tiles, and tile 0 gets a reset of its own only with the core reset,
because only the north row is power cycled. The interface has no slice abort.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - folder under ``build/signoff``
     - result
   * - tile bench, mutants and coverage
     - ``bench_s3_1``
     - 12 runs pass in 4.8 s of simulation, mutants 25 of 30 and 19 of 20
   * - tile netlist runs
     - ``gatesim_s3_1``
     - 24 of 24 pass with the new checks
   * - top bench
     - ``bench_top_s3``
     - 15 of 15 items pass
   * - north-off workload, scratch configuration
     - ``bench_north_off_s3``
     - ``+test=workload +north=off`` passes in 0.52 s

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff-4
     - after
   * - mutants caught, all modules
     - 25 of 30 (83%)
     - 25 of 30 (83%)
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - line coverage
     - 98.5% (1130 of 1147)
     - 98.5% (1130 of 1147)
   * - branch coverage
     - 98.8% (404 of 409)
     - 98.8% (404 of 409)

Open and unchecked
------------------

The tile stays below the bar of 26 and its mutant item stays on the pending
list. Only one attempt was made, because no sequence at the ports can show any
of the six survivors, and a later test would change nothing. The top's own
mutants and coverage were not run again. ``scan_out`` is tied low only in the
RTL, so the testbench does not check it, since the netlist runs stitch the
chains. ``cfg_irq`` is compared with the events at the end of each slice, but
not in every cycle.
