Four faults of release 1.3's top: tests before and after the mends
===================================================================

Run faults-1 ran each new test on the RTL of d2d5cc6 (release 1.3's RTL) and
on the mended RTL (183c644 for the register port, 5ae7aa9 and b3a8c68 for the
writer and the header builder). The benches are those of the mended commits;
for the runs on the old RTL the changed modules (``cabac_cfg_clock``,
``top_regs``, ``top_axi_writer``, ``top_merger_header``, and the model's
``merger.py``) were taken from d2d5cc6 and the rest of the file lists kept.
The simulator ran at two threads, seed 1.

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - release 1.3's RTL
     - mended RTL
   * - register port after resets of core and cfg together; ``cfg_irq``
       after a core reset
     - ``tests/unit/control``: ``regs`` (resets together 0 to 3 cycles after
       a write or read left its response waiting, 4, 7 and 10 cycles long; a
       cfg reset of 4 to 6 cycles inside a core reset; ``cfg_irq`` after a
       core reset of 4 to 10 cycles) and ``regs_random`` (the same bench with
       the port's flops powered up at random, seeds 1 and 2)
     - 19 of 372 checks failed: ``bvalid`` or ``rvalid`` and the readys at 1
       at ``cfg_clk`` edges after the release while the port was still in
       reset, and ``cfg_irq`` 1 at the first edge after each core reset. With
       random power-up the power-on window failed as well (``bvalid`` and
       ``rvalid`` 1)
     - 357 of 357 passed, in each of the three runs
   * - W beats waiting for ``awready``
     - ``tests/unit/merger`` ``w_first`` (a slave that raises ``awready``
       only with ``wvalid`` high), at eight and at two bypass lanes
     - no ``slice_done`` within 200,000 cycles, at both lane counts
     - passed at both
   * - ``axi_rst_n`` in mid-slice
     - ``tests/unit/merger`` ``axi_reset`` (12 slices on tiles 0 to 3 of 400
       to 800 words, the AXI4 reset with the NoC's 100 to 2000 cycles in)
     - bytes written twice and at other bursts' addresses; 4,146 errors at
       eight lanes and 7,250 at two
     - passed at both: the slices ended, every byte written was the right
       one at its address, and 0 to 160 bytes of 0 to 3 dropped bursts a
       slice were lost, each inside a dropped burst
   * - one-tile slice header
     - ``tests/unit/merger`` ``one_tile`` (masks 01, 08, 80, 02), model test
       ``test_header_one_tile``
     - header 0x04 0x10 with ``HDR_LENGTH`` 2 for mask 01 and no prefix (13
       errors at each lane count); the model gave 04 10
     - passed; the header is 0x80 with ``HDR_LENGTH`` 1
