Proofs of the tile's surviving mutants
======================================

The tile's sign-off stays OPEN on ``mutants:all``: 25 of 30 mutants of the draw
over all modules are caught, one short of 26. This record gives the sign-off
command's limits under two settings of ``patience``, and the verdict of our own
proof for each of the five survivors (``tests/mutants``), on commit 74c8657.

The command's own proofs
------------------------

The tile's mutant check ran twice on the same RTL and bench, once with the
committed configuration (``patience = 4``, folder ``tile_mutants_p4``) and once
with a scratch copy that differs only in ``patience = 1`` (``tile_mutants_p1``).
Both caught 25 of 30 and 19 of 20, in 311 s and 309 s, with the same survivors.
The command lines of the proofs and set-aside analyses are the same in both
runs, ``patience`` aside, and so are their CPU limits (``PROOFS`` stands for
the run's proof folder)::

  proof20:  cd PROOFS && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof20.blif; strash;
            miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
  spread20: cd PROOFS && prlimit --cpu=14 --core=0 yosys-abc -c 'read_blif spread20.blif; strash;
            scleanup; &get; &lcorr; &scl; &put; pdr'
  spread27, spread29, spread5: as spread20, with their own BLIF

.. list-table::
   :header-rows: 1

   * - survivor
     - set-aside analysis, patience 1
     - patience 4
   * - 5
     - a difference on the regfile's pins in frame 7
     - the same
   * - 9
     - the inverted clock shows at a regfile pin in frame 0
     - the same
   * - 20
     - stopped at the CPU limit, PDR in frame 7
     - stopped, frame 7
   * - 27
     - stopped, frame 2
     - stopped, frame 3
   * - 29
     - stopped, frame 12
     - stopped, frame 12

So ``patience`` did not reach these limits, and the command's rules keep 5 and
9 whatever the time, because their change shows at a cut-out SRAM's pins.

Our own proofs
--------------

Each proof runs at the smallest boundary that holds every path from the mutated
logic to a tile port (the proofs' README), from reset by the
equivalence tool and from zeros by a miter of the two RTL designs, with every
unknown of the RTL free and no input held. Each run had 1,800 s.

.. list-table::
   :header-rows: 1

   * - survivor
     - boundary
     - mutant's netlist against its RTL
     - from reset
     - from zeros
     - verdict
   * - 20
     - ``coder_masked``, with the lemma ``packer_inputs``
     - equivalent, 2 s
     - equivalent, 48 s
     - equivalent, 13 s
     - changes no tile port
   * - lemma ``packer_inputs``
     - ``tile_bit_packer``
     - equivalent, 4 s
     - equivalent, 3 s
     - equivalent, 52 s
     - the packer ignores the coder's words while ``ac_valid`` is low
   * - 27
     - ``tile_bit_packer``
     - equivalent, 3 s
     - equivalent, 15 s
     - equivalent, 47 s
     - changes no tile port
   * - 5
     - ``mem_fifo_128x64`` with the regfile model
     - undecided at 1,775 s
     - undecided at 1,475 s
     - differs in frame 3
     - not proved
   * - 9
     - ``tile_ctx_state`` with both regfile models, both clock edges
     - undecided at 1,800 s
     - undecided at 1,433 s
     - differs in frame 13
     - not proved
   * - 29
     - ``tile_substream_writer`` with both SRAM models
     - undecided at 1,800 s
     - undecided at 1,262 s
     - undecided at 1,800 s
     - not proved

Each undecided run ended on the tool's own budget line, for example mutant 5
from reset::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1472 s;
  golden-x no relation between the registers was found

The differences of 5 and 9 from zeros are at their boundaries, whose inputs are
free there. For mutant 5 the regfile boundary lets a read and a write of one
row meet in a cycle, where the model reads unknown bits, which are free and
independent in the two designs, and read data takes them three cycles later.
By a reading of its pointers, not by a proof, the FIFO around the regfile
never reads the row that it writes, so this difference would not reach a tile
port that way. A zero-start miter of the whole ``tile_syntax_fifo`` with both
models, 9,285 registers after merging, ended undecided at its limit of
1,200 s, with no difference in 12 frames. No trace has been carried to the
tile's ports, so no test is owed. Mutant 9's trace, in frame 13 of a miter of
2.2 million gates, was not read.

Earlier boundaries that did not decide, kept for the record: mutant 20 on the
whole tile (reset, undecided at 843 s of 900) and on the coder with the packer
(reset undecided at 843 s, any equal power-up undecided at 349 s), and mutant
27 from any equal power-up (undecided at 362 s, a relation from states that no
run reaches).

The planted mutant
------------------

``make -C tests/mutants plant`` applies mutant 0 of the draw, which the testbench
catches (``low_added[8]`` stuck at 1 in the coder), at the boundary of mutant
20. It fails as it must::

  mutant plant: mode reset: exit 1 in 2 s: NOT-EQUIVALENT (exit 1)
  mutant plant: from zeros: exit 1 in 5 s: NOT-EQUIVALENT: Output 0 of miter "miter" was asserted in frame 6.
  mutant plant: traces in .../plant/proof: reset.vcd

The pending row
---------------

The row stays the design's. Its reason does not start with ``tool:``, because
the command's limits were the same at both settings but 29 is not proved. It
keeps the command's figure, 25 of 30, and gives each proof's verdict. One run
of better tests was made (tile-mutants-1: a core reset in the context broadcast
with words waiting in every input FIFO, and case ``ctx_runs``), together with
``patience = 4``, and the testbench is locked for this release's work.

Not done: a boundary for 5, 9 and 29 small enough for either proof to decide,
and reading mutant 9's trace.
