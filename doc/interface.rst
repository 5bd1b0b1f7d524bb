Gisors-CABAC interface
======================

This page specifies what is seen at the ports and registers of the top
(``gisors_cabac``) and of the tile partition (``cabac_tile``), the syntax element
word, the coding rules and the output layout. It is written so that a testbench
and a reference model can be built from it alone. Where two requests can meet
on one address or resource, the outcome is given, or the order is stated to be
free.

Clocks and resets
-----------------

``core_clk`` runs at 800 MHz. ``cfg_clk`` is ``core_clk`` divided by two inside
the block, by a clock gate whose enable register (the phase register) toggles
every ``core_clk`` cycle. ``cfg_phase`` is that register. A ``cfg_clk`` rising
edge falls at the end of every ``core_clk`` cycle in which ``cfg_phase`` is 1, so
logic outside the block samples the register port on those edges only. While a
core reset acts, ``cfg_phase`` stays low and no cycle ends on a ``cfg_clk``
edge; inside the block the gate then passes ``core_clk``, with ``cfg_phase``
low, so that the register port's own reset acts and ``cfg_irq`` follows the
cleared events, while its handshake and read data hold.

Both reset inputs are active low and are sampled on ``core_clk``. Assertion and
release pass through two ``core_clk`` flip-flops without asynchronous clear, so
a reset takes effect two cycles after the pin falls and ends two cycles after it
rises. A reset pulse must last at least 4 ``core_clk`` cycles. At power-on all three
resets (``core_rst_n``, ``cfg_rst_n`` and ``axi_rst_n``) must be asserted together,
because each is the only reset of its own registers. The cfg-domain
reset is held internally until two ``cfg_clk`` edges have seen it, so that a
short pulse still resets the register port. In scan mode (``scan_mode`` high)
both synchronizer outputs are held inactive.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - resets
     - keeps
     - ports during and after
   * - ``core_rst_n``
     - coding engine, every tile (through its own reset), spine, merger,
       configuration, status, events, power-state controller, the phase
       register (``cfg_phase`` low: no ``cfg_clk`` edge)
     - AXI4 channel bookkeeping (issued bursts are completed with strobes low
       and their responses collected), the cfg-domain read data and handshake
     - ``syn_ready`` low; no AW is issued for new work until the writer's
       outstanding bursts and responses are complete; the register port stalls
       (no ``cfg_clk`` edge) and resumes where it stopped; ``cfg_irq`` is low
       at the first ``cfg_clk`` edge after the reset
   * - ``cfg_rst_n``
     - AXI4-Lite handshake, read data register, ``cfg_irq``
     - every core-domain register, a running slice, the power state
     - AXI4-Lite ready and valid outputs low at every ``cfg_clk`` edge after
       the one at which the reset takes effect, until the port leaves its
       reset: two ``cfg_clk`` edges after the release, and so after the end of
       a core reset held with it (power-on included); a request that the cfg
       side had passed to the core side before the reset completes in the core
       domain, and its response is dropped
   * - ``axi_rst_n``
     - AXI4 channels of ``top_axi_writer``: AW and W valid, the count of
       outstanding bursts, the write error flag
     - everything else, the writer's beat FIFO, burst descriptors and header
       request included
     - must be asserted only together with the NoC's own reset, or together
       with ``core_rst_n`` at power-on. Bursts whose AW was issued before it
       and whose W beats or response were not complete are dropped: their
       remaining beats are taken from the merger and not sent, and their data
       is lost with no event. The rest of the slice is written, every AW issued
       after the release followed by its own beats, and the slice ends with
       ``slice_done``; ``SUB_LENGTH`` and ``HDR_LENGTH`` are the whole slice's.
       Software that resets the NoC in mid-slice takes that slice's output as
       incomplete
   * - tile ``rst_n`` (from the power-state controller)
     - the whole tile
     - the other tiles
     - the tile's syntax port in the spine is closed and its spine slices are
       cleared

A request presented in the first cycle after a reset ends is accepted under the
normal rules: ``syn_ready`` and the AXI4-Lite ready outputs come from registers
that are low in reset, so the first transfer completes at the earliest in the
second cycle after release.

Top ports
---------

Index k of every per-tile vector is logical tile k. Tiles 0 to 3 are the south
row (always on), tiles 4 to 7 the north row (switched).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - core_clk
     - register port reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - core_clk
     - AXI4 master bookkeeping reset, active low
   * - ``syn_valid``
     - in
     - 8
     - core_clk
     - syntax word valid, one per tile
   * - ``syn_data``
     - in
     - 512
     - core_clk
     - syntax words, bits 64k+63 to 64k for tile k
   * - ``syn_ready``
     - out
     - 8
     - core_clk
     - syntax word ready, from a register
   * - ``m_axi_aw*``
     - out/in
     -
     - core_clk
     - ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]`` (always 4),
       ``awburst[1:0]`` (always INCR), ``awcache[3:0]`` (0011), ``awprot[2:0]``
       (000), ``awvalid``; ``awready`` in
   * - ``m_axi_w*``
     - out/in
     -
     - core_clk
     - ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``; ``wready`` in
   * - ``m_axi_b*``
     - in/out
     -
     - core_clk
     - ``bid[3:0]``, ``bresp[1:0]``, ``bvalid`` in; ``bready`` out
   * - ``s_axil_*``
     - in/out
     -
     - cfg_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data: ``awaddr``, ``awvalid``,
       ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``,
       ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``, ``rdata``,
       ``rresp``, ``rvalid``, ``rready``
   * - ``cfg_irq``
     - out
     - 1
     - cfg_clk
     - interrupt, high while any enabled event is set: a register on
       ``cfg_clk`` that changes at the first ``cfg_clk`` edge after
       ``EVENTS`` or ``IRQ_ENABLE`` changes
   * - ``cfg_phase``
     - out
     - 1
     - core_clk
     - high in the cycle that ends with a ``cfg_clk`` rising edge
   * - ``pmu_pwr_req``
     - out
     - 1
     - core_clk
     - north rail request, high asks for power; forced high while
       ``scan_mode`` is high
   * - ``pmu_pwr_ack``
     - in
     - 1
     - core_clk
     - north rail acknowledge, follows the request once the rail has settled
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - core_clk
     - scan shift enable, scan mode
   * - ``scan_in``, ``scan_out``
     - in/out
     - 16 each
     - core_clk
     - scan chains; in the RTL ``scan_out`` is tied low and the chains are
       stitched after placement

AXI4 IDs: header writes use ID 8, substream writes of tile k use ID k. Every
burst is INCR with 16-byte beats. A substream burst lies inside one aligned
64-byte block (at most 4 beats) as built (``BYPASS_LANES`` above 6, two read
lanes), and inside one aligned 128-byte block (at most 8 beats) with one read
lane. The
header burst has 32 beats, and no burst crosses a 4 KB boundary. A burst's W beats may start before its AW is accepted (AMBA AXI4,
write transaction dependencies); bursts' beats follow in AW order. ``bresp`` other than OKAY sets the ``axi_error`` event; the data is
not written again.

Tile ports
----------

Every input and output is registered at the tile's edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - tile clock (``core_clk`` after the top's gate)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the power-state controller
   * - ``syn_valid``, ``syn_data``, ``syn_ready``
     - in, in, out
     - 1, 64, 1
     - syntax word stream; ``syn_ready`` is low in reset
   * - ``sub_valid``, ``sub_data``, ``sub_last``, ``sub_bytes``, ``sub_ready``
     - out, out, out, out, in
     - 1, 64, 1, 4, 1
     - substream read side: 8 bytes a word, byte 0 in bits 63:56;
       ``sub_last`` marks the last word of the substream and ``sub_bytes`` (1
       to 8) gives its valid bytes (8 on every other word)
   * - ``ctx_init_valid``, ``ctx_init_addr``, ``ctx_init_data``
     - in
     - 1, 8, 64
     - context state writes broadcast by the top; word a holds context 2a in
       bits 31:0 and context 2a+1 in bits 63:32; no handshake
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse: start coding a substream
   * - ``ctl_busy``
     - out
     - 1
     - high from the cycle after ``ctl_start`` until ``ctl_done``
   * - ``ctl_done``
     - out
     - 1
     - one-cycle pulse once the last word of the substream is in the buffer
   * - ``ctl_length``
     - out
     - 24
     - substream length in bytes after emulation prevention, valid from
       ``ctl_done`` until the next ``ctl_start``
   * - ``ctl_error``
     - out
     - 1
     - set by an illegal word, held until the next ``ctl_start``
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; ``scan_out`` tied low in the RTL

Rules at the tile. ``ctx_init_valid`` and coding never overlap: the top sends
all 256 words before ``ctl_start``, and sends none while ``ctl_busy`` is high.
``ctl_start`` is given only when ``ctl_busy`` is low. Words may enter the input
FIFO before ``ctl_start``; the tile codes none of them until it. The tile codes
words in order until the ``TERM`` word with bin value 1, then flushes, aligns,
writes its last word and raises ``ctl_done``. Words after it wait for the next
``ctl_start``. The substream read side may be drained at any time, also after
``ctl_done``; the buffer holds 512 words, and the coder stalls while it is full.

Syntax element word
-------------------

One 64-bit word carries one syntax element, or one run of bypass bins. Bits
63:60 are the opcode. Unused bits must be zero. An opcode not listed, a context
kind that is not defined, or a context increment at or above the kind's count
sets ``ctl_error``; the word is then dropped and coding goes on.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
     - bins
   * - 1
     - ``CTX``
     - kind [59:54], ctx_inc [53:48], bin [47]
     - one context-coded bin of context ``base(kind) + ctx_inc``
   * - 2
     - ``BYPASS``
     - count-1 [52:48], bins [31:0]
     - count (1 to 32) bypass bins, the first in bit 31
   * - 3
     - ``REMAINDER``
     - rice [49:48], value [14:0]
     - abs_remainder or dec_abs_level, as below
   * - 4
     - ``EXPGOLOMB``
     - k [51:48], value [14:0]
     - k-th order Exp-Golomb bypass bins of value
   * - 5
     - ``QP_DELTA``
     - value [7:0], two's complement
     - cu_qp_delta_abs and cu_qp_delta_sign_flag
   * - 6
     - ``MVD``
     - x [31:16], y [15:0], two's complement
     - mvd_coding of one motion vector difference
   * - 7
     - ``TERM``
     - bin [47]
     - one terminate bin; with bin 1 the substream ends

Binarization
~~~~~~~~~~~~

``REMAINDER`` with Rice parameter r and value v (at most 32767), cut-off 5
and a dynamic range of 15 bits:

- v < 5 << r: (v >> r) ones, a zero, then the r low bits of v, most significant
  first.
- otherwise let c = (v >> r) - 5 and m = v & (2^r - 1). If c >= 4095, the prefix
  is 17 ones and the suffix is ((c - 4095) << r) | m in 15 bits. Otherwise p is
  the smallest number with c <= 2^(p+1) - 2, the prefix is 5 + p ones, and the
  suffix is ((c - (2^p - 1)) << r) | m in p + r + 1 bits, whose top bit is the
  separating zero. Suffixes are sent most significant bit first.

``EXPGOLOMB`` with order k and value v (k-th order Exp-Golomb, as the standard's
EGk): while v >= 2^k, emit a one, subtract 2^k from v and add one to k; then
emit a zero and the k low bits of v, most significant first.

``QP_DELTA`` with value d: a = ``|d|`` is coded as cu_qp_delta_abs, a prefix of
min(a, 5) ones followed by a zero when a < 5, each prefix bin context-coded in
kind ``DELTA_QP`` with ctx_inc 0 for the first bin and 1 for the others; when
a >= 5 the suffix is EG0 of a - 5 in bypass bins. When a > 0,
cu_qp_delta_sign_flag follows as one bypass bin (1 for negative).

``MVD`` with components x and y, in the order of mvd_coding:
abs_mvd_greater0_flag for x then y (kind ``MVD``, ctx_inc 0);
abs_mvd_greater1_flag for x then y where greater0 is 1 (ctx_inc 1); then for x
and then y, where greater0 is 1: abs_mvd_minus2 as EG1 in bypass bins where
greater1 is 1, and mvd_sign_flag as one bypass bin (1 for negative).

``TERM`` with bin 1 codes the terminate bin, flushes the coder (its last bit, a
one, is the alignment bit) and appends zero bits up to the byte boundary.

Contexts
~~~~~~~~

Kinds are the context sets of the standard's context tables, numbered in the
order of the context table in the specification. ``base(kind)`` is the sum of the
counts of the kinds before it. Each context state holds pStateIdx0 (10 bits),
pStateIdx1 (14 bits) and the two adaptation shifts. The probability estimate,
the LPS range, the state update and the context initialization from slice QP
and init type are the standard's (H.266, clauses 9.3.2.2 and 9.3.4.3.2).

Arithmetic coding follows the standard's encoding process: the coder starts
with ivlLow 0 and ivlCurrRange 510 at ``ctl_start``, and emits the bits of
EncodeDecision, EncodeBypass, EncodeTerminate and EncodeFlush in order. Bins
are coded in word order. Within a cycle the coder takes one context-coded bin
and then up to ``BYPASS_LANES`` bypass bins.

Substream and slice output
--------------------------

Each tile writes one substream: the coded bits, flushed and byte-aligned. The
merger writes active tile k's substream, with emulation prevention applied, to
its window starting at ``WIN_BASE[k]``. Emulation prevention inserts 0x03 after
every two zero bytes that are followed by a byte of 0x03 or less. Every
substream ends with a non-zero byte and the slice header ends with a non-zero
byte, so the count restarts at each substream and each tile's length after
emulation prevention is its own. When a substream is longer than ``WIN_SIZE[k]`` bytes, its
first ``WIN_SIZE[k]`` bytes are written, the rest is drained and counted, and
the slice ends with the ``overflow`` event. A substream of exactly
``WIN_SIZE[k]`` bytes is not an overflow.

Slice header. The reserved area at ``HDR_BASE`` (512 bytes, 512-byte aligned)
receives the slice header NAL unit: the prefix of ``PREFIX_BITS`` bits from the
prefix store; then, when more than one tile is active (NumEntryPoints above
zero), sh_entry_offset_len_minus1 as ue(v) of 31 (``00000100000``) and for each
active tile but the last, in tile order, entry_point_offset_minus1 as 32 bits
(its substream length after emulation prevention, minus one); then a one and
zero bits to the byte boundary. A one-tile slice's header is thus the prefix
and the stop bit (0x80 and ``HDR_LENGTH`` 1 with no prefix). Emulation prevention is applied to the
whole header. When the last active tile raises ``ctl_done``, one AW of 32 beats
covering the whole area is issued within 10 ``core_clk`` cycles if the AW channel
is idle, and its data follows with strobes set on the header bytes only.
``HDR_LENGTH`` gives the header length in bytes after emulation prevention.

The slice ends (``slice_done`` event, ``busy`` clear) once every substream and the
header have been written and all their write responses have been received.

Requests that meet
~~~~~~~~~~~~~~~~~~

- Header write against substream bursts: bursts are issued whole. The header AW
  takes the next free AW slot ahead of any substream burst not yet issued; its
  W beats follow the W beats of bursts already issued, in AW order.
- Two tiles finishing in one cycle: both lengths are captured in that cycle.
  The header waits for the last active tile's ``ctl_done``; its order against
  other tiles is free.
- Context initialization against the coder's write-back: they never meet,
  because ``ctl_start`` follows the last initialization word and no slice starts
  while a tile is busy.
- Slice start and power change in one cycle: the power-state controller takes
  the power change first. A start that names a north tile is refused
  (``start_refused`` event) while the north row is not on or a transition is
  pending, including a transition requested in the same cycle. A power-down
  requested while a slice that uses a north tile runs waits for that slice to
  end; a start of a south-only slice is admitted during a north transition.
- A register write during a slice: writes to slice parameter registers while
  ``busy`` is set are refused with SLVERR and change nothing. Control, power,
  event and interrupt registers may be written at any time.
- Prefix longer than 256 bytes: a write of ``PREFIX_BITS`` above 2048 is refused
  with SLVERR and sets the ``prefix_error`` event, also while ``busy`` is set;
  the register keeps its value. Only bits 11:0 are written and compared with
  2048, so a write of 0x1000 writes 0 with OKAY.
- Syntax words before admission: a tile's syntax port opens at its admitted
  slice start and closes once its ``TERM`` word with bin 1 has been accepted.
  Producers must present a slice's words only after admission; words presented
  earlier wait with ``syn_ready`` low.

Registers
---------

All registers are 32 bits, on the AXI4-Lite port, and live in the core domain
unless stated. Unlisted addresses read zero and ignore writes with OKAY. A core
reset sets every register to zero except ``ID`` and ``STATUS``, the prefix
store and the windows included. Bits outside the listed fields read zero and
ignore writes, writes to read-only registers are ignored with OKAY, and
``CTRL`` reads zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4342_0002 from release 1.2.1 on; 0x4342_0001 in releases up to 1.2
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``start``: write 1 to start a slice
   * - 0x008
     - ``POWER``
     - RW
     - bit 0 ``north_on``: target state of the north row
   * - 0x00C
     - ``STATUS``
     - RO
     - bit 0 ``busy``, bit 1 ``north_on`` (set only in the north row
       sequencer's "on" state), bit 2 ``north_pending`` (set in every state
       but "on" and "off": the drain before a power-down and the wait for
       ``pmu_pwr_ack`` to fall after a core reset included), bit 3
       ``axi_idle``, bits 15:8 tile busy
   * - 0x010
     - ``EVENTS``
     - W1C
     - bit 0 ``slice_done``, 1 ``start_refused``, 2 ``overflow``, 3
       ``length_mismatch``, 4 ``axi_error``, 5 ``prefix_error``, 6
       ``tile_error``, 7 ``power_done``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - one enable per ``EVENTS`` bit
   * - 0x020
     - ``SLICE``
     - RW, slice parameter
     - bits 5:0 slice QP, bits 9:8 init type (0 to 2; 3 must not be
       written), bits 23:16 active tile mask
   * - 0x024
     - ``HDR_BASE_LO``
     - RW, slice parameter
     - bits 31:9 of the header address, in place; bits 8:0 read zero
   * - 0x028
     - ``HDR_BASE_HI``
     - RW, slice parameter
     - bits 39:32 of the header address
   * - 0x02C
     - ``PREFIX_BITS``
     - RW, slice parameter
     - bits 11:0, prefix length in bits (0 to 2048)
   * - 0x030
     - ``HDR_LENGTH``
     - RO
     - header length after emulation prevention, bytes
   * - 0x034
     - ``AXI_ERR``
     - RO, from release 1.2.1 on
     - bits 1:0 ``bresp`` and bits 7:4 ``bid`` of the write response that
       set ``axi_error``; zero while ``axi_error`` is clear
   * - 0x100 + 4i
     - ``PREFIX[i]``
     - RW, slice parameter
     - prefix bytes 4i to 4i+3, byte 4i in bits 7:0; bit 7 of each byte is
       its first bit
   * - 0x200 + 16k
     - ``WIN_BASE_LO[k]``
     - RW, slice parameter
     - bits 31:4 of tile k's window address, in place; bits 3:0 read zero
   * - 0x204 + 16k
     - ``WIN_BASE_HI[k]``
     - RW, slice parameter
     - bits 39:32
   * - 0x208 + 16k
     - ``WIN_SIZE[k]``
     - RW, slice parameter
     - bits 23:0, window size in bytes
   * - 0x20C + 16k
     - ``SUB_LENGTH[k]``
     - RO
     - tile k's substream length after emulation prevention; zero for a tile
       that the last slice did not use. During a slice it keeps the last
       slice's value until the tiles start after the context broadcast, then
       counts tile k's bytes from zero as they are written

The metal revision (release 1.2.1) added ``AXI_ERR`` and changed ``ID``, and
release 1.3 has both in its RTL; release 1.2 reads zero at 0x034. ``AXI_ERR`` keeps the write response that
set the ``axi_error`` event from clear: its ``bresp`` (``SLVERR``, ``DECERR``
or ``EXOKAY``, since any code but ``OKAY`` sets the event) in bits 1:0 and its
``bid`` in bits 7:4, the other bits zero. While the event stays set, a later
error response changes nothing. Clearing the event (a write of 1 to
``EVENTS`` bit 4) clears ``AXI_ERR`` in the same cycle. Where an error
response and that clear meet in one cycle, the event stays set, as every
event does in the cycle of its clear: if the event was set, ``AXI_ERR`` keeps
the response that it holds and the new one is not recorded; if it was clear,
the new response sets it and is recorded. A core reset clears it. Writes to
0x034 are ignored with ``OKAY``.

For example, with ``axi_error`` clear, a response of ``SLVERR`` to a burst of
tile 3 sets the event, and ``AXI_ERR`` then reads 0x0000_0032. A ``DECERR``
to the header (ID 8) that follows reads nothing new. After ``EVENTS`` is
written with 0x10, ``AXI_ERR`` reads zero until the next error response.

``AXI_ERR`` and the revision's ``ID`` are sampled when the register port
takes the core's response, one ``core_clk`` cycle after the cycle in which
the other registers are sampled.

A slice start is admitted when ``busy`` is clear, the active mask is not zero,
and, if the mask names a north tile, the north row is on with no transition
pending; otherwise ``start_refused`` is set. On admission the top broadcasts the
context states for slice QP and init type to the active tiles (256 cycles),
opens their syntax ports and then starts them.

Power sequencing
----------------

``POWER.north_on`` set from 0 to 1: raise ``pmu_pwr_req``; once ``pmu_pwr_ack`` rises,
run the north tile clocks with their resets asserted and the clamps closed for
32 cycles, release the resets, then open the clamps; ``power_done``. Set from 1
to 0: wait for any slice that uses a north tile to end, stop the north clocks,
close the clamps, assert the north resets, drop ``pmu_pwr_req``, and once
``pmu_pwr_ack`` falls take the row as off; ``power_done``. After a core reset
``pmu_pwr_req`` is low and the row is isolated and in reset; the controller waits
for ``pmu_pwr_ack`` low before it takes the row as off, which sets no
``power_done``, and takes it as on only when ``pmu_pwr_ack`` rises after
``pmu_pwr_req`` has risen. A write of ``north_on`` during a transition sets the
new target, which is taken up once the transition ends; the wait for a north
slice before a power-down is part of that transition, so a write of 1 during it
is taken up once the row is off.

In scan mode, ``pmu_pwr_req`` is forced high. The scan procedure must wait for
``pmu_pwr_ack`` before the first shift.
