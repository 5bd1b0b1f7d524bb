Gisors-CABAC specification
==========================

Gisors-CABAC is the entropy coder of the 8K encoder. Eight tile partitions
(``cabac_tile``) each code one VVC tile, and the top (``gisors_cabac``) merges their
substreams into slice data and writes them to the NoC over AXI4. The north row
of four tiles sits on the switched rail ``VDD_SW``, which the chip turns off for
4K-class streams. What is seen at the ports and registers is in the interface
specification. This page gives the structure, the pipelines, the clocking, the
floorplan and the power plan, and derives the main sizes and margins.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - plan (cells)
     - first synthesis (cells)
   * - top
     - ``gisors_cabac``
     - one
     - about 46,000 (first plan 14,000)
     - 44,173
   * - partition
     - ``cabac_tile``
     - ``u_tile_s0`` to ``u_tile_s3`` (tiles 0 to 3), ``u_tile_n0`` to ``u_tile_n3``
       (tiles 4 to 7)
     - about 16,000 (first plan 24,000)
     - 11,659

The sizing parameter is ``BYPASS_LANES`` in ``cabac_pkg``, the bypass bins coded
per cycle. The first synthesis of the tile gave 11,589, 11,659, 11,874 and
12,050 cells at 2, 4, 6 and 8 lanes (runs tile-synth-1 and ``tile-lanes-*``), so the
lane count moves the tile by only 4%. We set it to 8, the largest value, and
the tile stays well under the first plan. Synthesis for sign-off keeps every
register and inserts clock gates, which gives 15,716 cells at 8 lanes
(tile-signoff-4), so the tile's planned size is corrected to about 16,000
cells. The top came out three times over its first plan, mostly in
registers: the spine's skid-buffered slices (3,152 flip-flops), the register
file with its 256-byte prefix store (2,820), the merger and writer (about
3,100) and the capture registers behind the clamps (1,344). These follow from
the plan's own structure, and the top's planned size is corrected to about
46,000 cells (45,789 in sign-off's count, top-signoff-4). With eight tiles
that is about 232,000 cells as placed, near the requirements' 206,000.
Neither level was padded or cut.

Tile pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - function
   * - 1
     - ``tile_syntax_fifo``
     - 128-word input FIFO in a two-port 128x64 SRAM, one word a cycle
   * - 2
     - ``tile_binarizer``
     - decodes a word into bins and packs them into bin groups
   * - 3
     - ``tile_ctx_select``
     - context index from kind and increment
   * - 4
     - ``tile_ctx_state``
     - context SRAMs, state update, LPS range candidates, forwarding
   * - 5
     - ``tile_arith_coder``
     - range loop in one cycle, low register and bypass bins after it
   * - 6
     - ``tile_bit_packer``
     - bits to bytes, carry resolution, flush and alignment
   * - 7
     - ``tile_substream_writer``
     - bytes to words, 4 KB substream buffer, length after emulation prevention

Unit contracts inside the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every handshake is valid/ready: a transfer happens in a cycle where both are
high, valid never depends combinationally on ready, and data is held while
valid is high and ready low.

FIFO to binarizer: ``fifo_valid``, ``fifo_data[63:0]``, ``fifo_ready``.

Binarizer to context select, one bin group a transfer:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bg_valid``, ``bg_ready``
     - 1, 1
     - handshake
   * - ``bg_ctx``
     - 1
     - a context-coded bin leads the group
   * - ``bg_kind``, ``bg_ctx_inc``, ``bg_bin``
     - 6, 6, 1
     - its kind, increment and value
   * - ``bg_byp_count``
     - 4
     - bypass bins that follow, 0 to ``BYPASS_LANES``
   * - ``bg_byp_bins``
     - ``BYPASS_LANES``
     - bypass bins, bit 0 coded first
   * - ``bg_term``, ``bg_term_bin``
     - 1, 1
     - the group is one terminate bin and nothing else; with value 1 the
       substream ends after it

A group holds at most one context-coded bin, which comes first. Bypass bins of
consecutive words are packed so that every group that has bypass bins after
it in the stream carries ``BYPASS_LANES`` of them, unless a context-coded or
terminate bin comes next.

Bit packer to substream writer: ``pk_valid``, ``pk_ready``, ``pk_data[63:0]``
(byte 0 in bits 63:56), ``pk_count[3:0]`` (1 to 8 bytes, 8 on every beat but the
last), ``pk_last`` (the final bytes of the substream, after alignment).

Input FIFO
~~~~~~~~~~

``tile_syntax_fifo`` holds 128 words in one ``mem_fifo_128x64``. ``syn_valid``
and ``syn_data`` go straight into edge registers, and ``syn_ready`` comes from a
register that is lowered while fewer than two entries are free, because one word
can sit in the edge register while another arrives. A regfile read takes three
cycles through the pin registers, so reads are issued ahead into a four-word
queue and an output register. One word passes every cycle when both sides are
ready.

Binarizer
~~~~~~~~~

``tile_binarizer`` takes words from ``ctl_start`` until the ``TERM`` word with bin
1. An illegal opcode is dropped at the input and pulses ``error``. Kinds and
increments are checked later, in the context select. The operand stage sits
behind a skid entry, so ``fifo_ready`` comes from a register.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - operands
     - magnitudes of ``QP_DELTA`` and ``MVD`` values, Exp-Golomb base
   * - decode
     - up to five context-coded bins, up to two bypass parts
   * - place
     - each part as a 32-bit vector
   * - join
     - one vector of up to 64 bypass bins (an ``MVD`` word gives at most 62)
   * - pack
     - bin groups

Every bypass binarization is reduced to a run of n ones followed by a value of
known length. For EGk we take w = v + 2^k and N as the top bit of w, so that
n = N - k and the value is w without its top bit, in N + 1 bits. The
``REMAINDER`` suffix case is the same with w = v - (4 << r) and n = N - r + 5.
The escape (quotient 4100 or more) gives 17 ones and v - (4100 << r) in 15
bits. Sign bins are appended to the value.

The packer keeps a lead context-coded bin and a buffer of 64 + ``BYPASS_LANES``
bypass bins, and sends at most one group a cycle. It sends a full group when
the buffer holds ``BYPASS_LANES`` bins, and otherwise the lead with the buffered
bins once the next word begins with a context-coded or terminate bin. A word's
context-coded bins leave one a cycle, and the last becomes the new lead with
the word's bypass bins behind it. A bypass-only word is appended in the cycle a
group leaves if it fits. Note that a partial group waits for the next word,
because only that word shows whether more bypass bins follow.

Coding core
~~~~~~~~~~~

The coding core takes one bin group a cycle and turns it into substream bytes.
Every register of the chain from the context select to the coder's output moves
on one enable, ``advance``. Each unit makes its own copy of it from
``advance_next``, which the bit packer drives from the fill of its four-entry
input queue. When ``pk_ready`` stays low the queue fills, ``advance_next`` falls,
and the whole chain holds its state. The binarizer sees this as ``bg_ready``,
which is the registered enable itself.

The context select adds the kind's base to the increment. A group whose
context-coded bin fails the count check loses that bin, and ``ctx_error``
pulses for one cycle. The group's bypass bins are still coded.

Each ``mem_ctx_128x64`` wraps one ``fakeregfile_128x64`` with registers on every
pin, and context word a lies in SRAM a[7], row a[6:0]. The context state unit
runs a group through an address stage, a read stage and a read-modify-write
stage. The read pulse is timed so that the regfile samples it on the edge where
the group leaves the address stage, and never on a stalled edge. If that edge
is stalled anyway, the group in the read-modify-write stage first copies its
state into a hold register, so a stall never loses read data.

A write-back lands three groups after its read. The last three updated states
are therefore kept with their context index, and a match on one of them takes
priority over the regfile data, the newest match first. This is how
back-to-back bins on one context take the forwarded state. The masked write
changes only one half of the word, so the other context of the word is always
read correctly from the regfile. When a read and a write hit the same row on
one edge, the written bits are undefined in the model, and forwarding always
covers that case. Init words clear the history. One stage after the update,
the state that was used gives valMps and the eight LPS ranges for qRangeIdx 8
to 15.

The context state turns the state used by a group into its probability
estimate one stage after the update, and into the eight LPS range candidates
one stage later. Both stages sit outside the forwarding loop. The arithmetic
coder then has five stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - range
     - codes the context-coded or terminate bin, the loop of one cycle
   * - part
     - range times each half of the bypass bins
   * - product
     - sum of the two half products
   * - low
     - adds the group to the ten bits of ivlLow
   * - output
     - adds the carry into the bits that leave ivlLow

In the range stage every LPS candidate is subtracted from the range and
normalized at once, and range bits 7:5 only select the result. An MPS or
terminate range is at least 128, so it shifts by one bit at most. The bypass
bins of a group are coded together: we take them as a number (the first bin
most significant) and multiply it by the coded range, so coding n bins shifts
ivlLow left by the normalization plus n and adds that product. The coder's
interval stays below 2^(11+s) for a shift of s, so the bit packer adds the
carry with a short increment. The flush is coded as a shift of 10 with the
last bit forced to one, because that bit is the alignment bit.

The bit packer drops the first bit of the substream, as the standard's
firstBitFlag does. It then gathers bits into bytes. The first byte is held, and
each later 0xFF byte only adds to a run count. A carry releases the held byte
plus one and a run of 0x00. A byte other than 0xFF releases the held byte and a
run of 0xFF, and becomes the new held byte. A release normally writes its run
in the same cycle as the held byte. This holds for runs of up to seven bytes,
as long as the cycle's eight output bytes leave room for one byte from each
later slot. A longer run stops the item at its slot and is written at eight
bytes a cycle while the packer takes no input. For example, a carry after 40
outstanding 0xFF bytes costs about six cycles, but a run of three 0xFF bytes
costs none. Released bytes wait one cycle in a register before they join a
32-byte output buffer, so a long run still drains at eight bytes a cycle while
a word leaves every cycle. Words leave with eight bytes
each, and a word leaves only once a ninth byte is waiting, so the last word
always has at least one byte to carry ``pk_last``.

Substream writer
~~~~~~~~~~~~~~~~

``tile_substream_writer`` joins incoming bytes with up to seven held bytes and
writes a word when eight are present, or at the end of the substream. The
buffer is two single-port ``mem_sub_256x64``, and word w lies in SRAM w[0], row
w[8:1], so a write and a read in one cycle usually go to different SRAMs. A
read waits whenever bytes are accepted for its SRAM's turn, so a write and a
read never meet in one SRAM. The last word is marked by its address and byte
count, and only one substream end can wait in the buffer.

The length after emulation prevention is counted from registered byte flags.
Each half of the eight bytes is scanned from every zero-run count at once, and
the count carried in from earlier bytes only selects. The upper 16 length bits
take their carry a cycle later, and ``done`` is delayed to match.

Tile edge
~~~~~~~~~

``rst_n``, ``ctl_start`` and the context writes are registered at the edge, so
the tile resets and starts one cycle after its pins. ``ctl_busy`` is high from
the cycle after ``ctl_start`` through the ``ctl_done`` cycle. ``ctl_done`` comes
four cycles after the last word's write. ``ctl_length`` and ``ctl_error`` clear
one cycle after ``ctl_start``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - macro
     - per tile
     - total
   * - context states
     - ``mem_ctx_128x64``
     - ``fakeregfile_128x64``, write mask
     - 2
     - 16
   * - syntax input FIFO
     - ``mem_fifo_128x64``
     - ``fakeregfile_128x64``, mask tied on
     - 1
     - 8
   * - substream buffer
     - ``mem_sub_256x64``
     - ``fakeram_256x64``
     - 2
     - 16

Every SRAM input and output is registered next to the macro, and no logic
follows a read port in the same cycle, because the macros have only a typical
timing view (218 ps clock to output before the 10% derate). The wrappers'
behavioural models are our own, since the kit's models OR the write data and
the regfile's model has other ports than its views.

Context table
~~~~~~~~~~~~~

The context store holds one state for each context of the VVC version 1
context-coded syntax elements. Their initValue for init types 0, 1 and 2 and
their shiftIdx are typed into ``doc/context_table.csv`` from the tables of clause
9.3.2.2 of Rec. ITU-T H.266, one row a context. ``scripts/gen_ctx_table.py``
turns the table into ``rtl/cabac_ctx_table_pkg.sv``, which gives ``ctx_base``,
``ctx_count``, ``ctx_init_value``, ``ctx_shift_idx`` and a ``KIND_*`` constant for
every kind.

A kind is a context set, and kinds keep the order of the standard's table of
context-coded syntax elements. The standard has 75 sets and the kind field has
6 bits, so neighbouring small sets share a kind and their increments run on
from one element to the next. For example, ``KIND_CU_SBT`` holds cu_sbt_flag
(increments 0 and 1), cu_sbt_quad_flag (2), cu_sbt_horizontal_flag (3 to 5)
and cu_sbt_pos_flag (6). abs_level_gtx_flag has 72 contexts and is split at
ctxInc 32 into two kinds.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - kinds
     - 63
   * - contexts used
     - 378 of 512
   * - ``KIND_MVD``
     - 47 (ctx_inc 0 for greater0, 1 for greater1)
   * - ``KIND_DELTA_QP``
     - 51

Elements that never occur in I slices have no init type 0 value in the
standard, and the table holds 35 for them. Indices at or above the last used
context give initValue 35 and shiftIdx 0. They are never coded. Init type 3
is not H.266's, and the interface forbids writing it.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``top_syntax_spine``
     - edge registers and skid-buffered slices from the west edge to each tile
   * - ``top_ctx_init``
     - 512 initial states from slice QP and init type, 64 bits a cycle
   * - ``top_clamp``
     - one kept AND gate per bit of every north tile output
   * - ``top_merger``
     - reads substreams round robin, emulation prevention, lengths, header
   * - ``top_axi_writer``
     - 128-bit AXI4 write master
   * - ``top_regs``
     - AXI4-Lite port on ``cfg_clk``, core-domain registers
   * - ``top_power_ctrl``
     - north row sequencer and slice admission

Top control
~~~~~~~~~~~

Each reset input passes through its own two-flop synchronizer on ``core_clk``.
``cabac_cfg_clock`` holds the phase register and the divider gate, and stretches
the register port reset: a counter of ``cfg_clk`` edges, cleared while the
synchronized ``cfg_rst_n`` is low, keeps the cfg-domain reset asserted until two
edges have passed after release. While the core reset holds the phase register
low, the divider gate also passes ``core_clk``: those edges end cycles with
``cfg_phase`` low, so no logic outside takes them as ``cfg_clk`` edges, and
``top_regs`` uses them only to act on its own reset and to update ``cfg_irq``;
its handshake and read data load only on edges with ``cfg_phase`` high. The
north tiles each get their own root clock gate, which only ``top_power_ctrl``
enables.

``top_regs`` keeps the AXI4-Lite handshake, the read data and ``cfg_irq`` on
``cfg_clk``. An accepted request waits in command registers. The core side acts
on it in the first core cycle of a cfg cycle (``cfg_phase`` low) and puts the
response in registers that the next ``cfg_clk`` edge samples. A held write goes
ahead of a held read. Byte strobes are honoured, so ``CTRL.start`` needs strobe 0.
``busy`` runs from admission until ``slice_done``, or while the merger is busy.

The north row sequencer steps through the states below. A ``north_on`` write
during a transition is taken up once the row is on or off again; the drain is
the start of a power-down, so a write of 1 during it is taken up once the row
is off.

.. list-table::
   :header-rows: 1

   * - state
     - request
     - clocks
     - reset
     - clamps
     - leaves when
   * - off
     - low
     - stopped
     - asserted
     - closed
     - ``north_on`` is set
   * - request
     - high
     - stopped
     - asserted
     - closed
     - ack was seen low, then high with the request up
   * - reset
     - high
     - running
     - asserted
     - closed
     - 32 cycles have passed
   * - release
     - high
     - running
     - released
     - closed
     - 3 cycles have passed
   * - on
     - high
     - running
     - released
     - open
     - ``north_on`` is clear
   * - drain
     - high
     - running
     - released
     - open
     - no running slice uses a north tile
   * - stop, clamp, reset
     - high
     - stopped
     - released, then asserted
     - closed
     - one cycle each
   * - rail off
     - low
     - stopped
     - asserted
     - closed
     - ack is seen low
   * - wait after core reset
     - low
     - stopped
     - asserted
     - closed
     - ack is seen low

A start is admitted as the interface describes. We then pulse the context
initializer and open the active tiles' syntax ports. The 256 context words go
to the active tiles through two registers, one in the sequencer and one by each
tile. ``ctl_start`` takes the same path after ``init_done``, so it always lands
after the last word, and ``slice_start`` goes to the merger in the same cycle.

Each syntax stream has an edge slice at the pins and one slice along the
spine beside its tile, both skid buffers with registered ready, so a word takes
two cycles from the pins to the tile at one word a cycle. The farthest tile
column lies about 350 um from the west edge, and the first placement left more
than 340 ps of slack on the spine's paths with two slices, so one slice is
enough. The last slice takes the tile's
clamped ``syn_ready`` in the same cycle, because a registered copy would lose or
repeat a word when the tile drops ready. That slice therefore sits in the
tile's edge band (Floorplan). The edge decodes a ``TERM`` word with bit 47 set and
lowers ``syn_ready`` in the next cycle.

``top_clamp`` puts a kept AND on every north output bit. Behind the clamps,
every tile's substream port is captured in a skid buffer, which also drives the
tile's ``sub_ready``. ``ctl_busy``, ``ctl_done``, ``ctl_length`` and ``ctl_error``
are captured in plain registers. Both rows have the same latency. A rising
``ctl_error`` of any tile sets the ``tile_error`` event.

Context initializer
~~~~~~~~~~~~~~~~~~~

``top_ctx_init`` walks the 256 context words in order. In its first stage it
looks up initValue and shiftIdx of both contexts of the word, in its second it
forms preCtxState = Clip3(1, 127, ((m * (SliceQpY - 16)) >> 1) + n), and in its
third it writes pStateIdx0 = preCtxState << 3, pStateIdx1 = preCtxState << 7 and
the two shifts into the word. ``init_done`` follows the last word by one cycle.

Output path
~~~~~~~~~~~

``top_merger`` reads the substream buffers of the active tiles one tile at a
time, round robin. It stays on a tile until its last word, until 32 words have
been read while another tile has data waiting, or until the tile has shown no
word for 2 cycles while another one has. Every word then passes a five-stage
pipeline.

.. list-table::
   :header-rows: 1

   * - stage
     - function
   * - 1
     - zero-run scan over the 8 bytes from the tile's run count, insertion points
   * - 2
     - expansion to at most 12 bytes with 0x03 inserted
   * - 3
     - bytes shifted to the tile's write offset and cut into 16-byte beats
   * - 4
     - strobes, window limit, beat address and burst boundaries
   * - 5
     - beat and burst descriptor handed to the writer

We keep no substream data per tile across a switch. When the merger leaves a
tile in mid-beat, the partial beat is written with strobes on its own bytes,
and the tile's next burst writes the same beat again with strobes on the rest.
Per tile we keep only the byte count after emulation prevention, which is
``SUB_LENGTH``, and the zero-run count. A burst ends at a 64-byte address
boundary with two read lanes (128-byte with one), at a switch and at the end of
a substream, so it has at most 4 beats (8 with one read lane) and never crosses
4 KB. Bytes at or past ``WIN_SIZE[k]`` get no strobe, and a
beat with no strobe is not sent. At the end of each substream the count is
compared with the tile's ``ctl_length``, and a difference sets
``length_mismatch``.

The header builder (``top_merger_header``) starts on the last active tile's
``ctl_done``. It forms the header 32 bits at a time, first from the prefix store
and then from the ue(v) code, the entry points and the stop bit, shifted by
``PREFIX_BITS`` mod 32. With one active tile there is no entry point, and the
stop bit follows the prefix. Emulation prevention runs a byte a cycle, so a 300-byte
header takes about 400 cycles. The builder always hands over 32 beats, and
beats past the header carry no strobes.

``top_axi_writer`` keeps closed bursts in a 4-entry descriptor ring, with their
beats in a beat FIFO (4 beats with two read lanes, 8 with one). With one read
lane a burst is issued only once all its beats are in the FIFO; with two the
merger sends a burst's descriptor ahead of its beats. The header request comes
straight from the done pulses, so the header AW is presented in the cycle after
the last done whenever the AW register is free, ahead of any queued burst. The
W side keeps its own records of the bursts whose AW has been issued, in AW
order, each with its kind and length, and a burst's W beats start as soon as
its record exists, without waiting for ``awready`` (AMBA AXI4, write
transaction dependencies). The header's beats follow those of bursts issued
before it. ``bready`` is always high.

.. list-table:: Writer state and its resets
   :header-rows: 1

   * - state
     - reset by
   * - AW and W valid, AW and W output registers, count of outstanding
       bursts, write error flag
     - ``axi_rst_n``
   * - beat FIFO, bursts not yet issued, header request
     - ``core_rst_n``
   * - ring pointers, burst records and the W side's progress, purge flag
     - both together (power-on)

A core reset sets the purge flag. Bursts not yet issued are dropped, every
issued burst (one still waiting for ``awready`` included) is completed with
``wstrb`` all zero, and its responses are collected without setting
``axi_error``. Until the purge ends the writer takes no beats, descriptors or
header request, so a header AW waits for the purge, and the 10-cycle rule
applies only when no purge is running. ``axi_idle`` is high when no AW is
pending, no W beat is owed and no response is outstanding. ``slice_done``
follows once the header has been requested, every active tile's last beat has
been handed over and the writer holds nothing.

An AXI4 reset (with the NoC's own) marks every burst record that it finds as
dropped: the W side still takes those bursts' beats, from the FIFO or the header
builder, in order, and sends none of them. The FIFO and the ring, which the
merger fills and counts, keep their contents, so the bursts not yet issued are
issued after the release and each is followed by its own beats. Only the
dropped bursts' data is lost, and the slice ends as usual.

Data registers that travel with a valid bit (FIFO entries, pipeline payload)
have no reset, to save area. Every valid bit and control register is reset.
A byte lane is never written through a part-select with a variable base,
because Yosys writes such a select with a negative base that Verilator reads as
zero. Lanes are written by a loop of constant selects or placed by a shift.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - top port
     - 1.25 ns
     - every tile and most of the top
   * - ``cfg_clk``
     - clock gate in ``cabac_cfg_clock``, enabled on alternate ``core_clk`` cycles
     - 2.5 ns
     - register port only
   * - ``core_clk`` in scan shift
     - top port
     - 10 ns
     - the divider gate's test enable passes ``core_clk`` to the cfg registers

Insertion delay budget. The requirements allow 600 ps from the ``core_clk`` port
to any flop, 710 ps through the divider and 350 ps inside a tile, with skew at
most 100 ps across the hierarchy and 80 ps inside a tile. We plan about 230 ps
from the port to each tile's ``clk`` pin over a trunk along the spine, at most
320 ps from that pin to the tile's latest flop, and we delay the top's own
leaves to the same 550 ps. That leaves 50 ps of the 600 ps for variation, and
the divider gate adds about 40 ps for ``cfg_clk``, well inside 710 ps. Port
budgets count from the mean clock arrival at the registers, so the latency
itself costs the ports nothing.

Clock gating. The RTL instantiates only two kinds of clock gate: the ``cfg_clk``
divider gate in ``cabac_cfg_clock`` and the north tiles' root gates in
``gisors_cabac``. Every other register bank runs on the plain clock and loads on
an enable, and synthesis infers the gates for these banks with their test
enables on ``scan_en``. Reset also loads an enabled bank, so an inferred gate
opens during reset without a term in the RTL. The SRAM clock pins take the plain
clock, and the macros' own enables gate them. We first had gates in the data
paths as well, fed from enables that change on the same edge, and the testbench
then gave wrong results in Verilator, both on the RTL and on the design as Yosys
reads it, so those gates were removed.

Every functional register has a synchronous active-low reset, because ASAP7's
scan flip-flops have no asynchronous reset. Each reset port passes through two
``core_clk`` flops without asynchronous clear, for assertion and release alike,
so no crossing sees a reset arrive at some of its registers a cycle before the
others. A synchronous reset needs clock edges, so every clock gate wrapper is
forced on while its domain's reset is asserted, except the ``cfg_clk`` divider
gate and the north tiles' root gates, which only the phase register and
``top_power_ctrl`` enable.

Constraints
-----------

Every mode has one SDC source in ``constraints/``, in ps and fF, which serves
both speed grades: the functional modes take the clock period and the port
budgets as parameters, which each sign-off configuration sets as its mode's
variables, and ``scripts/grade_sdc.py`` writes each grade's files with those
values for the tools that read one SDC (section Speed grades). All modes share
the uncertainties (30 ps setup, 8 ps hold) and the on-chip variation. We derate
cells and nets by 5% early and late, and the SRAMs by 10% because their Liberty
has a typical view only. Inputs are driven by BUFx4 and outputs see 3 fF.

.. list-table:: Top port budgets in the functional modes
   :header-rows: 1

   * - ports
     - clock
     - outside the block at 800 MHz (ps)
     - at 900 MHz (ps)
     - source and reason
   * - ``syn_valid``, ``syn_data``
     - core_clk
     - 560
     - 498
     - requirements; a near neighbour on the same clock keeps its share
       (44.8%) of the cycle
   * - ``syn_ready``
     - core_clk
     - 560
     - 498
     - ours: it returns to the producers of ``syn_valid``
   * - ``m_axi_*`` outputs
     - core_clk
     - 625
     - 556
     - requirements; half the cycle, kept as a share
   * - ``m_axi_*`` inputs
     - core_clk
     - 625
     - 556
     - ours: the NoC registers ready and response like the data
   * - ``s_axil_*``
     - cfg_clk
     - 1000
     - 1000
     - requirements; the register port keeps 1.0 ns each way
   * - ``cfg_irq``
     - cfg_clk
     - 1000
     - 1000
     - ours: it goes to the same controller as the register port
   * - ``cfg_phase``
     - core_clk
     - 625
     - 556
     - ours: it tells outside logic which core edge is a cfg edge; half the
       cycle, rounded up
   * - ``pmu_pwr_req``, ``pmu_pwr_ack``
     - core_clk
     - 680
     - 680
     - requirements (far neighbour): mostly wire across the chip, which a
       faster grade doesn't shorten, so the budget is kept and the block
       has 431 ps inside at 900 MHz
   * - ``scan_in*``, ``scan_out*``
     - core_clk
     - 625
     - 556
     - ours: the chains keep a budget in the functional modes; half the cycle

The three resets enter two-flop synchronizers. They carry a 1000 ps
``set_max_delay -ignore_clock_latency`` to the first stage and no hold check.
``cfg_clk`` is a divide-by-two generated clock on the output of the divider's
clock gate. In ``func_north_off`` the north clock enable and the clamp register
are held at 0 by case analysis, which removes the north tiles' paths. In
``scan_shift`` the clock is 10 ns, ``scan_en`` and ``scan_mode`` are 1, and every
port gets half the shift cycle.

Every tile port is registered at the tile edge. The tile's budgets give the
share of the cycle that the top takes outside each port, counted from the
tile's mean register clock arrival; they are the team's, derived from the
top's paths into and out of the tiles (section Speed grades). The control
ports keep about half a cycle (625 ps at 800 MHz, 600 ps in and 556 ps out at
900 MHz, 5 ns in shift), because the top registers their other end near the
tile. The other ends of the stream, context-init and scan-in ports reach
across the spine, so the top takes 850 ps outside ``syn_ready`` and the
substream outputs and 780 ps outside the spine-wide inputs, at both grades. The scan outputs are the exception: each comes from its chain's last
register, wherever the stitch leaves it. In releases 1.1 and 1.1.1 the tile's
chain 2 ends on the reset register, whose output also feeds the tile's reset
tree, and ``scan_out[2]`` is 578.9 ps from the tile's clock pin at SS, which
makes the top's worst setup path (+46.3 ps, Gisors-CABAC, section Status).

Speed grades
------------

Release 1.3 closes the block at a second speed grade, core_clk at 900 MHz
(1111 ps) at the same corner (SS, 0.63 V, 100 C), with cfg_clk at 450 MHz
divided from it and scan shift at 100 MHz as before. One layout at each level
serves both grades: it is made with the 900 MHz SDCs and judged by the
800 MHz configurations too. The function, outline, pins and bumps are
release 1.2's, so the block drops into the same place on the chip.

Periods and budgets. The SDCs' period is 1111 ps: sign-off takes the limits'
1.111 ns as the longest period, so 1111.1 ps would fail. The syntax streams
and the AXI4 master are near neighbours on the same clock and keep their share
of the cycle (44.8% and half); the PMU handshake is mostly wire across the
chip, which a faster grade doesn't shorten, so it keeps 680 ps, and the
register port keeps 1.0 ns each way (the top port budgets above). Scaling the
PMU budget with the period would have left the block 0.506 ns inside instead
of 0.431 ns (design review, case I3). cfg_phase and the scan ports keep half
the cycle, rounded up to 556 ps.

Each functional mode has one SDC source. Its parameters are the period
(``PERIOD_PS``) and the port budgets: at the top ``SYNTAX_PS``, ``AXI_PS``,
``AXIL_PS``, ``PMU_PS`` and ``HALF_PS``, in the tile ``PORT_IN_PS``,
``PORT_OUT_PS``, ``SPINE_IN_PS`` and ``SPINE_OUT_PS``. Each grade's values
stand in its sign-off configuration, beside the limits file that holds the
grade's limits: ``cabac_tile`` and ``gisors_cabac`` for 800 MHz,
``cabac_tile_900`` and ``gisors_cabac_900`` for 900 MHz. The shift mode does
not depend on the grade.

.. list-table:: Tile port budgets: the share outside each port (ps)
   :header-rows: 1

   * - ports
     - 800 MHz
     - 900 MHz
     - the top's largest share on release 1.5's layout
     - where the top's end stands
   * - ``syn_valid``, ``syn_data``, ``rst_n``, ``ctx_init_*``, ``scan_in``
       (``SPINE_IN_PS``)
     - 780
     - 780
     - 725.4 (``scan_in``), 580.8 (``rst_n``), 431.9 (``ctx_init_data``),
       327.2 (``syn_data``)
     - the stream's last slice and the tile's context-word registers in the
       tile's edge band; the reset from the power controller through a driver
       of its own in the band; the scan input from the top's chains, stitched
       by place
   * - ``syn_ready``, ``sub_valid``, ``sub_data``, ``sub_last``, ``sub_bytes``
       (``SPINE_OUT_PS``)
     - 850
     - 850
     - 825.8 (``sub_valid``), 799.7 (``sub_data``), 580.5 (``syn_ready``)
     - ``syn_ready`` enables the 131 registers of its stream's slice, in the
       band; the substream outputs go to the merger's capture, in the band for
       a north tile and by the merger for a south tile
   * - other inputs: ``sub_ready``, ``ctl_start`` (``PORT_IN_PS``)
     - 625
     - 600
     - 547.7 (``sub_ready``), 449.1 (``ctl_start``)
     - ``ctl_start`` from its register in the band; ``sub_ready`` from the
       substream capture
   * - other outputs: ``ctl_*``, ``scan_out`` (``PORT_OUT_PS``)
     - 625
     - 556
     - 251.5 (``ctl_busy``), 182.1 (``ctl_length``)
     - the control captures in the band: half the cycle

The shares are counted from the tile's mean register clock arrival, as the
tile's SDC counts its budgets, on the top's routed paths at SS in func
(``flow/gisors_cabac/tile_budgets.tcl``, ``scripts/tile_budgets.py``; ``make
check-tile-budgets`` holds every path to its group's budget at both grades).
Each output port is reported on its own, so a register that several ports
reach is timed from each. The paths from a tile straight to a top port (16,
the scan outputs) are timed by the top's own port budgets. The same layout
serves both grades, so the spine budgets are the same picoseconds at 800 MHz,
and the shares are the same at both grades.

On release 1.5's layout every share lies within its group's budget at both
grades (make-signoff-16). The budgets bind the tile; the top is timed whole on
the tile's views, where these paths have slack to spare, so its placement is
what holds them. Each tile's edge band (Floorplan) keeps the top's registers at
the tile's control and syntax ports by the pins, and the tile's reset pin has a
driver of its own. The south tiles' substream captures stand by the merger, so
``sub_valid`` and ``sub_data`` have the least margin (24.2 and 50.3 ps), and
``scan_in`` follows the chains' stitch.

Sizing the grade. Run speed-1 timed release 1.2.1's layouts, rebuilt from
its tag, at 900 MHz before any implementation run (design review, case I4).
The tile missed by 25.2 ps, the top by 61.8 ps and flat by 62.0 ps; every
failing path was limited by cell delay in logic that synthesis had shaped for
1.25 ns (the arithmetic coder's ripple adder in the tile, the merger's address
adder at the top, and at cfg_clk the revision's read path built of spare x1
gates). No path was limited by wire, SRAM access or clock arrival, and the
ports, the tile boundary and the north clamps had room. The plan was the
flow's alone, and so it went:

.. list-table:: What each class needed
   :header-rows: 1

   * - class
     - at 900 MHz on 1.2.1's layouts (speed-1)
     - what closed it
   * - inside the tile
     - -25.2 ps, 4 endpoints
     - synthesis at 1111 ps, which builds the coder's sums for the period;
       the tile's outline fixed at release 1.2's
   * - spine logic
     - -61.8 ps, 66 endpoints
     - synthesis at 1111 ps for the merger's address lanes, and setup repair
       on the placed top
   * - cfg_clk
     - -111.6 ps (flow's extraction)
     - the fold-in: ``AXI_ERR``'s read path synthesized from the RTL
   * - tiles' minimum period at the top
     - -32.9 ps
     - the tile's own closure, through its new views
   * - clamp paths from the north row to the scan outputs
     - met at 1.2.1's routed top; -77.5 ps on the new placement before any
       repair
     - setup repair after the first detailed placement
   * - ports, tile to spine, spine to tile
     - met
     - nothing
   * - SLVT share, useful skew, RTL changes
     - 
     - none needed

Placed timing at SS with scan flops, clock gates, derates and uncertainty in
stands within 5% of the period at both levels before routing starts (``make
check-placed``). Power at 900 MHz is about an eighth higher than at 800 MHz;
each rail's drop stays within its share without a change to the grid (section
Power, and the targets of Gisors-CABAC).

Floorplan
---------

Tile. The core was sized at 54% utilization of the synthesized area, SRAMs
included, and is square. It was 88.7 um at the first placement and measures
94.106 um at RTL freeze, which is the largest tile (8,856 um2). Scan, timing
repair and the 900 MHz synthesis grew the cells after that: placed, the cells
and SRAMs fill 59.5% of the core (92.07 by 91.80 um between the rows' edges,
make-signoff-16), outside the 54 +- 3% target: a miss listed in
``signoff/pending``, on which ``make check-targets-final`` fails (CI's ``make
check-targets`` prints it OPEN). All pins sit on the
bottom edge on M5. That edge faces the spine, and the south row is placed
mirrored (MX). The input FIFO stands at the west end of that edge with the
context SRAMs above it, and the two substream SRAMs stand at the east end.
Every SRAM turns its pin side towards the logic, and a full column continues one
10 um channel further in. Rows keep 2 um away from each SRAM. Signals route on
M2 to M6.

.. figure:: images/tile_placed.png
   :width: 300

   The tile after its clock tree (run tile-cts-5), with the input FIFO and
   the two context SRAMs on the west side and the two substream SRAMs on the
   east side. Every pin is on the bottom edge, which faces the spine.

Top. The die is a rectangle of 419.624 um by 255.712 um. Two rows of four tiles sit
on either side of a horizontal spine, which holds all of the top's logic. The
north row (``u_tile_n0`` to ``u_tile_n3``, logical tiles 4 to 7, west to east) is
placed R0 above the spine, and the south row (``u_tile_s0`` to ``u_tile_s3``,
tiles 0 to 3) is mirrored below it, so every tile has its pins on the edge that
faces the spine. The die follows from the tile outline: four tiles and five
channels of 8.64 um across (4 x 94.106 + 5 x 8.64 = 419.624), and two tiles,
the spine and two edge channels up (2 x 94.106 + 50.22 + 2 x 8.64 = 255.712). No signal
crosses a channel, and only the M7 to M9 straps pass through them.

The spine is 50.22 um high. At its busiest cut about 730 wires run east to
west, and M4 and M6 alone give about 1,830 tracks across it, so about 40% of
them are used. Standard-cell rows exist only in the spine, two rows clear of
each tile edge. Each tile has an edge band: the 4.32 um of the spine beside its
pins, as wide as the tile, kept for the top's registers at its control and
syntax ports (``flow/gisors_cabac/floorplan.tcl``). The band holds the tile's
start and context-word registers, the last slice of its syntax stream, the
captures of its control outputs, a driver of its own for its reset pin, and,
for a north tile, its clamps and the capture registers right behind them,
among them its substream capture. A south tile's substream capture stands by
the merger. The logic in front of these registers is placed freely. The clamps
and the wires from the tile pins into them are marked as not to be touched from
the floorplan on, so that timing repair can neither put an always-on buffer
ahead of a clamp nor merge a clamp into another gate.

.. list-table::
   :header-rows: 1

   * - item
     - placement
   * - syntax streams, resets, ``core_clk``, scan
     - west edge, within the spine band
   * - AXI4, AXI4-Lite, ``cfg_irq``, ``cfg_phase``, ``pmu_pwr_req``, ``pmu_pwr_ack``
     - east edge, within the spine band
   * - signal routing
     - M1 to M6 in a tile, M1 to M7 at the top
   * - power
     - M8 and M9 only, with M7 straps at the top

Power
-----

Power grid. The tiles have M1/M2 rails, M5 straps at 2.7 um and M6 straps at
5.4 um, with the supply pins on M6, and the M5 straps over each SRAM join its
M4 rails. At the platform's 5.4 um M5 pitch the tile's static drop was 0.43%,
over its 0.4% share, because each rail's V2 to V4 via stack to M5 carried too
much current; at 2.7 um it is 0.18% (runs tile-signoff-1 and tile-signoff-3).
A stack stands wherever an M5 strap crosses a row, so no point of a row is
farther than 1.35 um from a stack of each rail, except where a row ends short
of the next strap. Such row ends, beside the SRAMs, get a placement blockage
after the grid is built (``flow/cabac_tile/rail_reach.tcl``, 550 um of row in
all), and filler cells alone stand there. In the channel between the two west
columns of SRAMs the rows ended 2.45 um past the last VSS stack. A leaf clock
buffer there gave the tile's worst drop in release 1.1 (0.27%), and once the
spare cells moved it to the very end of the row, 0.32%, over the share. With
the blockages the drop is 0.20% on both rails (run record spares-1). At
the top, VDD of the north tiles is joined to ``VDD_SW``. M7 straps (0.544 um
every 5.4 um) cross every tile and join its M6 straps to the mesh. At 10.8 um
they held a third of the north row's drop. The M8 and M9 mesh has 1.6 um straps
with 12.5 um between straps of the same net. It carries ``VDD_SW`` and VSS over
the north row, and VDD and VSS over the spine and the south row. The spine's
cells take VDD from rails on M1 and M2, joined to M7 straps every 10.8 um. The
north band is a voltage domain of its own, and its VSS straps are bridged on M9
to the rest of the mesh. Note that the vias between M6 and M7 are spread to a
cut pitch of 78 nm, also inside the spine's via stacks, and those between M8
and M9 to 114 nm, because the default arrays break the via spacing rules.

The bumps form one array at 50 um pitch over the whole die, 9 columns by 5
rows, centred on the die, and every site holds one bump of one net. Power and
ground alternate as a checkerboard, so each power bump has ground bumps as its
four nearest neighbours and no two bumps are closer than 50 um. Power sites
over the north row carry ``VDD_SW``, the others VDD, which gives 14 VDD, 9
``VDD_SW`` and 22 VSS bumps. Within each row of tiles the power and ground
currents are equal, so an equal share of the sites of each row follows the
current of each rail. The columns stand midway between a power strap and the
ground strap beside it on M9, 6.25 um apart, so each 16 um pad lands on one M9
strap of its own net, 3.1 um from the pad's centre. For the drop analysis each
bump feeds its strap at five points along the pad. The feed points and the
bump table for the package are generated from the floorplan by the bump
script, and a routed targets check holds the table to the pitch and the rows.

For example, the first column stands at x = 9.125 um, between the VSS strap at
6.0 um and the VDD strap at 12.25 um, and the first row at y = 27.856 um. The
two upper rows (177.856 and 227.856 um) lie over the north tiles, whose edge
is at 152.966 um, and the middle row (127.856 um) over the spine.

An earlier map put each rail on a 50 um grid of its own, with the ground grid
offset by half a pitch. That made the bump array a 35 um array (31.25 um at
the closest pair), which breaks the package's pitch, and left 13 pads partly
off the die. Sign-off's drop went from 0.93% (VDD), 1.29% (``VDD_SW``) and 1.44%
(VSS) with the 85 bumps of that map to the figures in the targets table with
the 45 of this one, with the grid itself unchanged.

Drop budget. The requirements allow 3% of static drop at 1.25 times the
sustained workload's power. Drop is linear in current, so this is 2.4% at the
workload's own power. The tile's drop and the top's add. The first split gave
0.4% to the tile and 2.0% to the top. The routed tile reads 0.18%, and the one
50 um array holds about half the bumps of the first map, so the split is now
0.3% for the tile and 2.1% for the top. Each rail is judged by sign-off's own
drop check with all tiles on, and again on a workload that never powers the
north row up. Sign-off takes every supply as on and counts each tile copy at
its own run's power, so in the north-off run the VDD and VSS figures carry
the top's cells at their north-off activity and the south tiles at the tile's
power, and the ``VDD_SW`` figure of that run stands for no real state.

Power intent. The block has two domains at the same voltage. ``PD_AON`` holds the
top and the south tiles on VDD and VSS, and ``PD_NORTH`` holds the north tiles on
``VDD_SW`` and VSS. The chip's own switch drives ``VDD_SW``, so the block contains
no switch cell. The north outputs are isolated in the top, on the receiving
side, by the clamps that the RTL instantiates (``cabac_iso_and``). The clamps
hold their outputs at 0 while ``u_power_ctrl/clamp_enable`` is low, and scan mode
forces them transparent. No clock leaves the north domain.

SRAM power views. The drop analysis adds a fixed power to each SRAM (2 mW for a
128x64, 3 mW for a 256x64). The kit's own views would add 4.4 mW and 2.3 mW on
top of that at 800 MHz, so we analyze with build-time copies of the views that
keep every timing arc and have all power data removed. The kit has one typical
view per macro, so one copy serves the slow, typical and fast roles. Every
power figure that rests on these macros is an estimate.

Clock tree
----------

The tile's tree is built by the flow's clock tree stage from LVT buffers
(BUFx4, BUFx8 and BUFx12), with clock wires estimated on M5. The tree builder
would put the SRAMs on a macro tree of their own, so their clock pins are taken
off the clock net before the tree is built. Afterwards each SRAM clock pin gets
a BUFx12 of its own beside the pin, fed from the trunk below the root buffer,
so the SRAMs are clocked about 85 ps ahead of the flops at SS (about 50 ps at
FF). The SRAM views ask for 50 ps of hold on every input, which their pin
registers then meet without delay cells, and a read has over 800 ps of setup
slack. The skew and insertion figures count the flops alone, as the neighbours
that are balanced to the spine see them.

Timing is repaired for setup only after the tree and on global routes, after
the constraints are read again with the tree built, so that the port budgets
count from the tree's mean arrival. Placement's estimate of the tree and global
route's are both slower than the routed tree, and not evenly so (the top's mean
arrival at FF reads 266.7 ps and 302.1 ps against 244.4 ps routed), so hold
waits for the post-route ECO stage. That stage reads the routed layout's
extracted parasitics, repairs setup and then hold to a margin of 8 ps, only at
ends that miss it, with the kit's hold buffers (HB1xp67 to HB4xp67), places the
new cells in gaps without moving any other, routes the changed nets again and
lists every cell that it added or resized. The margin covers the 4.7 ps that
the tile's input paths lost between this stage, which times both corners in
one session, and sign-off, which times each alone, and the 0.4 ps by which flat
timing reads hold worse than the tile alone (runs route-1.1).

The tile's abstract is written from its clock tree stage into
``build/cabac_tile/abstract``: a LEF and one Liberty view for each corner. Each
view is written in a session that loads only its own corner, because with
several corners loaded every view took the slow clock-to-output, which hides
hold at the top. The views are timed from the functional SDC without
``set_driving_cell``, since the top's own drivers take its place.

Routing
-------

The tile routes on M2 to M6. Global route is judged before detailed routing
starts, with no overflow and timing met on the routing estimate, and the tile
routes with no overflow (91% in the tightest area) and no router violations.
Antenna repair finds nothing, because ASAP7 has no antenna rules. Filler cells
fill every row, and the GDS is merged from the router's DEF with the SRAMs left
empty. The post-route ECO stage then adds 197 hold cells and routes their
nets. On the flow's own extraction the routed tile has +45.8 ps of setup slack
at SS and +8.1 ps of hold slack at FF, and at sign-off +52.8 ps and +4.7 ps
(run tile-route-8).

The top's tree reaches its own flops and the eight tiles' ``clk`` pins from
the ``core_clk`` port. The tree builder counts each tile's insertion from its
timing view, written from the routed tile, so the tiles' pins are clocked
about 170 ps before the top's flops and both levels' flops land together. Its
skew is bounded at 60 ps. Over both levels, flat, every flop is reached in
367 to 430 ps at SS (449 ps through the ``cfg_clk`` divider), a spread of
62.7 ps (run top-route-3). The top routes on M1 to M7 with no overflow and no
router violations, and its GDS is merged with the tiles' GDS.

Scan
----

After the floorplan every flop is replaced by its scan twin (SDFH, which has
only QN, so chains invert), with SE on ``scan_en``. Clock gates added by
synthesis get ``scan_en`` on their test enable as well. After the first global
placement the flops are cut into four vertical stripes. Each chain runs up one
half of its stripe and down the other, so it starts at ``scan_in[k]`` and ends at
``scan_out[k]`` on the bottom edge. Once the tree is built, each chain's run of
flops is cut into windows of 64 consecutive flops, and in each window the leaf
nets are taken from the latest clock to the earliest, each leaf's flops in
their order by place. A shift path on one leaf has about 25 ps of hold slack at
FF, and one into an earlier leaf has more, so only the joints between windows
can still need a delay cell. The last flop of a chain drives ``scan_out``, so
it is never a synchronizer's stage, nor a register whose output reaches more
than 8 loads through buffers and inverters. Such a flop is moved to the start
of its chain. In release 1.1.1 the tile's chain 2 ended on the reset register,
so ``scan_out[2]`` was tapped off the reset tree, 578.9 ps after the tile's
clock pin at SS, and that set the top's worst setup path. The tile's four
chains hold 981 flops each, and all four invert. The top swaps its own flops the same way and stitches 16 chains
through them and the tiles' chains, with a clamp on each north tile's
``scan_out``. ``tests/scan`` traces each routed netlist's chains and flushes an
LFSR sequence through them in simulation at 100 MHz. In scan mode ``pmu_pwr_req`` is forced high, so the north rail stays
on under the chains, and the scan procedure waits for ``pmu_pwr_ack`` before the
first shift.

Spare cells
-----------

Both levels keep spare cells, so that a late functional change can be made in
the metal layers alone. They are added by ``flow/common/spares.tcl`` right after
global placement, before timing repair and legalization, in groups of 23
cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
   * - scan flop, as in the chains
     - SDFHx1 (LVT)
     - 4
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 3 each
   * - inverter
     - INVx1
     - 4
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 2 each
   * - XOR2
     - XOR2x1
     - 2
   * - buffer
     - BUFx2
     - 2
   * - tie low, holding the group's inputs
     - TIELOx1
     - 1

Every input of a group, the flops' ``CLK``, ``D``, ``SI`` and ``SE`` among them,
sits on the group's own tie cell, and every output is open. The flops therefore
load no clock tree and belong to no scan chain, and the scan trace counts them
apart as flops with every input tied. The gates and the tie cell are kept from
repair (``dont_touch``). The flops are not, because a kept flop stops the tree
builder. Each stage's report prints the spares' kinds, connections and places
as two checksums, so a change by any stage shows.

Groups are spread from the layout. The script takes the area to cover (the
tile's core, or at the top the spine between the two rows of tiles, which is
always on), lays a grid of centres at the pitch over it, and moves each centre
to the nearest point of a placement row clear of macros and of the clamp
regions. It then measures the distance from every point of every row, at 1 um
steps, to the nearest group, and adds a group at the farthest point until none
is farther than the reach of 25 um. A square grid of pitch p leaves at most
p/sqrt(2) to the nearest centre, so a pitch of 35 um is the most that the
reach allows before macros push centres aside. The tile uses 31 um (a 3 by 3
grid over its 92 um core) and the top 32 um (14 by 2 over the 402 by 50 um
spine). The script stops with an error if the spares are less than 1% of the
level's placed cells.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of placed cells
     - farthest row point from a group
   * - tile
     - 9
     - 207
     - 1.23%
     - 24.3 um
   * - top (spine)
     - 28
     - 644
     - 1.22%
     - 19.5 um

.. figure:: images/tile_spares.png
   :width: 320

   The tile's spare groups (red) with a ring of 25 um around each, over the
   SRAMs (blue) and the other cells (grey), from release 1.2's layout (run
   make-signoff-9, ``make pictures``).

.. figure:: images/top_spares.png
   :width: 480

   The top's spare groups in two lines along the spine between the tiles.

A change is made by reconnecting spares in the metal layers. How it is mapped,
bound and routed is given in the integration notes.

Metal revision
--------------

Release 1.2.1 adds the read-only register ``AXI_ERR`` and the ID 0x4342_0002
(interface specification, Registers) as a change in the metal layers alone,
on release 1.2's routed top. The tiles are those of release 1.2.

The write response of the last cycle is held in six flops beside the AXI4
writer (``wr_error_info``, ``{bid, bresp}``), so it is the response that set
the writer's ``wr_error`` pulse. Six more flops hold ``AXI_ERR``. Their next
state is the next state of ``EVENTS`` bit 4 ANDed with the held value while
the event is set, or with the writer's word while it is clear, which gives
the capture, the hold, the clear and the reset of the interface
specification with no logic of their own. Both sets of flops run on leaves of
``core_clk`` that no clock gate feeds. The register is read at the register
port's cfg side, where the read data register takes the core's word: the core
answers zero at 0x034 and 0x4342_0001 at 0x000, so ``AXI_ERR`` is merged in
by OR and the ID's bits 1:0 are set to 10 there. Merging it into the core's
read mux instead cost up to 247 ps of setup at SS, because that path had
little slack left, while the cfg side has a full core cycle from the core's
response.

The change's logic (``eco/axi_err_delta.sv`` at tag ``v1.2.1``) maps onto 51 spare gates (14
inverters, 14 NAND2, 15 NOR2 and 8 OAI22, with no net driving more than three
inputs), 12 spare flops and 20 spare buffers: four as input buffers of the
``bid`` inputs, which release 1.2 leaves unread, and 16 as repeaters where
the change's nets ran over the slew limit. They come from 14 of the spine's
groups, most from the four next to the register port (run record eco-1.2.1).
The ``bid`` flops stand three quarters of the way from the ports to the
writer, so the wire gives their inputs the hold delay at FF that no new delay
cell may give. The RTL of release 1.2.1 is release 1.2's RTL with the patch in
``eco/`` at tag ``v1.2.1``.

Release 1.3 folds the revision into the RTL and testbench, as a new mask set
does: ``AXI_ERR`` and the ID are synthesized from ``rtl/`` with the rest, and
every cell is placed again. ``eco/`` and the revision's configurations left the
tree with the fold-in; releases 1.2 and 1.2.1 build from their tags. In the
fold-in the read path of ``AXI_ERR`` is the RTL's own, so the cfg_clk path
that the spares made slow at 900 MHz (-111.6 ps in run speed-1) is gone.

Verification
------------

Reference model and cases. The reference model in ``model/`` is plain Python,
written from the interface specification and the standard, and shares no code
with the RTL. It binarizes each word, codes the bins with the standard's
encoding process and builds each window and the slice header as the merger
writes them. A separate decoder, with its own context states, reads every
substream back along the bin sequence and must give the same bins and end
exactly on the alignment bit. ``scripts/gen_cases.py`` writes the cases to
``tests/cases``, each from a fixed seed, in the format of
``tests/cases/README.rst``.

Unit tests. Every unit has a test under ``tests/unit``, run with the simulator
and each seen to fail once on a planted error. The coding chain's test holds
the chain to one group a cycle on context-coded runs, full bypass groups and
short 0xFF runs.

Testbench. ``tb/gisors_cabac_tb.sv`` is written from this specification and the
interface specification, drives the top only through its ports and checks
every output against the cases. We drive every input and sample every output
at the falling edge of ``core_clk``, and the register port follows
``cfg_phase``. Its models are an AXI4 slave memory that checks the burst rules
and each ID's window, an AXI4-Lite master, a PMU that answers after a set
delay and is not reset with the block, and a syntax driver per tile that
flags a transfer outside the tile's admitted slice.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - what it shows
   * - workload
     - all tiles bit-exact; bins per cycle in both phases; the same case again
       with the W channel held off until every substream buffer is full. With
       ``+north=off`` (not a listed run) tiles 0 to 3 code the same streams
       with the north row never requested, which gives the power with the
       row off
   * - power_cycle
     - north row switched off and on under south slices, north words waiting
       throughout
   * - core_reset
     - core reset mid-slice and mid-burst: bursts complete, the writer goes
       idle, a word and a register read in the first cycle after the reset,
       then a bit-exact slice; a core reset in the context broadcast with 96
       words waiting in each south input FIFO, then case ``ctx_runs``, whose
       first groups after the broadcast use one context back to back
   * - cfg_reset
     - cfg reset mid-slice and after slice_done; the slice and its event
       survive; cfg and core resets together while a read response waits;
       the register port's ready and valid outputs low in every cycle of the
       reset
   * - pmu
     - core reset with request and acknowledge high, and with the acknowledge
       still low
   * - admission
     - start and power requests back to back in both orders, streams valid from
       before the reset
   * - header
     - 2048-bit prefix accepted, 2056 refused, slice writes refused while busy,
       a tile held back so that the header waits for the last tile
   * - overflow, errors
     - small window; illegal words and out-of-range contexts for each tile
       alone; one write response with SLVERR
   * - backpressure
     - random AXI4 stalls and syntax gaps on case ``mixed``, then case ``ff_runs``
       (dense 0xFF runs, each substream ending with a byte other than 0xFF and
       then 0xFF), then case ``stalls``, whose substreams outgrow the 4 KB
       buffers, with the W channel held off until every coder waits and then
       taking one beat in twenty, so that each coder stops and restarts about
       70 times
   * - scan, two_slices
     - request forced high in scan mode; two slices back to back

In every run, and in every cycle, ``syn_ready`` and ``cfg_phase`` are low while
a core reset acts, ``cfg_phase`` toggles outside it, and the fixed AXI4 fields
(``awsize``, ``awburst``, ``awcache``, ``awprot``) hold their values.

Throughput is measured at the syntax ports. Acceptance runs about 130 words
ahead of the coder, because that many words wait in the spine and the input
FIFO, so the bypass phase of each tile repeats one random block of 32 words
(``BYPASS`` runs of 8 to 32 bins, and ``REMAINDER`` words with Rice r of 0 to
3). In case ``workload`` each tile's block holds 13 to 20 ``REMAINDER`` words
with values from 0 to 23969, 6 to 12 of them below 5 x 2^r (a prefix and the r
suffix bits alone), and 12 to 19 ``BYPASS`` runs; ``scripts/gen_cases.py`` draws
them. One syntax word enters a tile a cycle, so the bypass figure holds while
the words carry at least ``BYPASS_LANES`` bypass bins each on average. The
testbench counts bins over whole multiples of 64 words, so the bins counted
equal the bins coded in the same cycles whatever the depth. The figure is the
lowest tile's rate. The rate of a block also depends on the range that the
context phase leaves, so a figure belongs to its case.

Four-state simulations. Two runs in ``tests/fourstate`` start the whole block
with no register initialized. In the reset run every control output of the
top, and every tile's control outputs at the clamps, must be known from the
end of a 6-cycle reset, data outputs may be unknown only while their valid is
low, and every register of the top that has a reset must be known ten cycles
later (the list is generated from the RTL). The power-cycle run forces every
output of the north tiles unknown while their rail is off, switches the north
row off and on in the middle of case ``south`` and then runs case ``mixed`` on
all eight tiles. No register of the top with a reset may become unknown, the
north outputs must be known before the clamps open, and both slices must
match their cases. The power-cycle run also requires that no north clock
rises while the rail is off and that every input FIFO regfile write follows a
word that the FIFO took. Four-state RTL takes the else branch of an ``if`` on an
unknown condition, so these runs can miss a register that silicon leaves
random.

Mutants. The sign-off command's mutant check draws 30 mutants over all
modules and 20 in control logic, and the testbench must catch 85% and 70% of
them. At the top the testbench catches 93% and 90%. In the tile it catches 25
of 30 (83%) and 19 of 20. Of the five survivors of the draw over all modules,
our own proofs (``tests/mutants``) show that two change no tile port for any
inputs, from reset and from a start with every register at zero: the coder's
``shape_norm`` reset value, which travels with its valid low into words that
the bit packer ignores, and the bit packer's slot-4 guard for ``run_base``. The
other three stay unproved: the input FIFO regfile's read address without its
reset, context regfile 0 written on the falling edge, and an extra read of
substream SRAM 1. Their proofs carry the SRAM models and were undecided within
1,800 s from reset, and from zeros the first two found a difference at their
boundary, whose inputs are free there, and no trace has been carried to a tile
port. The command's own proofs run under CPU limits of 20 s and 14 s whatever
the configuration's ``patience``. Run record mutant-proofs-1 gives each verdict.

Layout checks of our own. These cover what the sign-off command does not
judge, and each fails on a planted bad input.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
   * - scan flush (``tests/scan``)
     - traces every chain through the routed netlists of both levels and
       shifts a pattern through all 16 chains after the PMU acknowledge
   * - flat timing (``make flat-timing-top``)
     - times both routed netlists together, with the tile's parasitics read
       for each copy, in every mode at SS, TT and FF
   * - targets (``make check-targets-final``)
     - utilization, channels, pin sides and orientation, layers, SLVT share,
       insertion and skew across the hierarchy, and the bump map: no two bumps
       closer than 50 um, every pad on the die, ``VDD_SW`` bumps over the
       north row only and no VDD bump over it
   * - power intent (``make upf-check``)
     - reads the UPF in the router and holds its domains and supplies against
       the routed top
