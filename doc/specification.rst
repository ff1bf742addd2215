=======================================================
Video scaling and peaking engine: design specification
=======================================================

The engine scales and sharpens up to four video windows for one panel of an
industrial monitor. Four identical channels (``scaler_channel``, instances
``u_channel0`` to ``u_channel3``) each take one 10-bit 4:2:2 stream, scale it with
a polyphase luma filter and a 2-tap chroma filter in both directions, add
adaptive luma peaking, and deliver one pixel per cycle. The top level
(``scaler_engine``) routes four video inputs to the channels and the channels to
four video outputs, and holds the configuration registers behind a
request/acknowledge register port on its own clock.

The process is IHP SG13G2. The core clock ``clk_core`` runs at 100 MHz and the
register-port clock ``clk_reg`` at 50 MHz, asynchronous to it. From release
1.3 a second speed grade of the same design (``g120``) runs ``clk_core`` at
120 MHz (8.333 ns), for panels whose windows need 480 Mpixel/s in all. The
function, the latency in cycles and every other figure of this specification
are the same in both grades. Ports and
registers are specified in the interface specification, and floorplan,
budgets and clocking are derived in the floorplan and clocking document.

Pixels and frames
=================

A pixel is 20 bits, ``{chroma[9:0], luma[9:0]}``. Chroma is Cb on even columns
and Cr on odd columns of a line. Each video interface carries ``sof`` (first
pixel of a frame), ``eol`` (last pixel of a line) and ``stream`` (which of two
line-interleaved streams the line belongs to) beside the data, on a valid/ready
handshake: a transfer happens at a rising edge of ``clk_core`` where valid and
ready are both high.

The channel takes its geometry from its active configuration, not from the
flags. An input frame is exactly ``in_height`` lines of ``in_width`` pixels,
starting with the pixel that carries ``sof``. Input ``eol`` is only compared
with the programmed width, and only on pixels taken into a frame. A mismatch
raises the channel's line error, and a pixel dropped outside a frame raises
nothing.
An ``sof`` inside a frame is taken as an ordinary pixel, and a pixel outside a
frame without ``sof`` is accepted and dropped. A line one pixel short
therefore takes the first pixel of the next line into the frame, and the frame
ends one pixel early, so the pixel left over at its end is dropped.

An ``sof`` that is taken as an ordinary pixel also raises the line error
(since release 1.2). Without it, a source frame with fewer lines than
``in_height`` would go unreported: the next frame's ``sof`` arrives while the
channel's frame is still open, the two frames merge into one, and every
``eol`` still matches the width. The rule follows the line's stream. The error
rises for an ``sof`` taken inside a line, where its ``stream`` flag does not
count, and for one taken on a line's first pixel while that line's stream is
already inside a frame. The pixel itself is still taken as an ordinary pixel
and the output does not change. An ``sof`` that waits until its frame may
start, or that is dropped (wrong switch tag, or outside a frame), raises
nothing, and neither does any pixel while the channel flushes. For example, a
single-stream source frame of 1,079 lines with ``in_height`` at 1,080 takes
the next source frame's first line as its own last line, and the error rises
on that line's ``sof`` pixel. The rest of that next frame carries no ``sof``
and is dropped, and the channel starts again at the following ``sof``.

In single-stream mode ``stream`` is ignored on the input and driven low on the
output. In two-stream mode each line belongs to the stream given by ``stream``
on its first pixel, and each stream is an independent sequence of frames with
its own ``sof``, its own line count and its own copy of the active
configuration. Lines of the two streams may come in any order. Each output
line is delivered whole, so lines of the two streams never interleave at the
output (an abort aside, which cuts the frame). An ``sof`` on a
line's first pixel, of a stream that is not inside a frame, starts that
stream's frame whatever the other stream is doing, and raises nothing.

=================  ============================  ==========================
Limit              Single-stream mode            Two-stream mode
=================  ============================  ==========================
input width        16 to 2,048 pixels            16 to 1,024 pixels
input height       4 to 4,095 lines              4 to 4,095 lines
vertical factor    1/4 to 1 (step 1.0 to 4.0)    same, per stream
horizontal factor  1/4 to 4 (step 0.25 to 4.0)   same, per stream
output width       1 to 8,192 pixels             1 to 4,096 pixels
=================  ============================  ==========================

Scale factors are output size over input size. Steps are input size over
output size, unsigned fixed point with 16 fractional bits (``0x10000`` is 1.0).
Configuration outside these limits gives undefined pixels but never hangs the
channel, and an abort always recovers it.

Arithmetic
==========

Every filter sum is formed exactly at full width and rounded once, as the
reference method of *The VHDL standard's float package gets sqrt(2) wrong*
(section "Root iterations and missing sticky bits") requires of a result: the
exact value is computed first and a single rounding follows, with no
intermediate truncation. The reference model does the same in exact integer
arithmetic, and the RTL matches it bit for bit.

Coefficients are 10-bit two's complement with 8 fractional bits (``0x100`` is
1.0, ``0x1FF`` is 511/256 and ``0x200`` is -2.0). Luma sums are
rounded half up and clamped::

    luma = clamp(floor((sum(c[t] * p[t]) + 128) / 256), 0, 1023)

Chroma uses a 5-bit weight ``w`` (0 to 31) between two samples ``a`` and ``b``,
and needs no clamp::

    chroma = floor(((32 - w) * a + w * b + 16) / 32)

``floor`` of a negative value rounds toward minus infinity (an arithmetic
shift).

Coefficient memory
------------------

Each channel has one 64-word by 64-bit coefficient memory. Words 0 to 31 are
the horizontal luma phases and words 32 to 63 the vertical luma phases. Tap
``t`` of a word is bits ``[10t+9:10t]``. A horizontal word uses taps 0 to
``H_TAPS-1`` and a vertical word taps 0 to 3. The phase of a position is bits
``[15:11]`` of its 16-bit fraction. Unused bits are ignored.

Vertical filter
===============

Vertical scaling runs per stream and only down (factor 1/4 to 1), because the
three stored lines cannot repeat a line. Output line ``j`` of a frame sits at
input position ``P = j * v_step`` (16 fractional bits). With ``n = P >> 16``
and ``ph = (P >> 11) & 31``:

* luma taps are input lines ``n-1``, ``n``, ``n+1`` and ``n+2`` with
  coefficients ``c[0..3]`` of word ``32 + ph``;
* chroma is interpolated between lines ``n`` and ``n+1`` with ``w = ph``;
* a line index outside ``0 .. in_height-1`` is clamped into that range (the
  border line is repeated).

Output line ``j`` is produced while input line ``n+2`` is arriving (the live
tap), so at most one output line is produced for each input line. The frame's
output ends with the first ``j`` for which ``j = out_height`` or
``n > in_height - 1``. Each output line has one vertically filtered pixel for
each input column.

End of frame
------------

Output lines whose live tap lies below the last input line are produced by a
drain. After the frame's last input line the channel runs up to two further
lines itself, reading the stored lines with the live tap replaced by the
newest stored line, at one pixel per cycle and under the frame's own
configuration. The input pauses during the drain (``vin_ready`` stays low for
the whole channel), so the drain never overlaps the next frame. A source must
therefore leave at least two line times and 64 cycles of blanking between
frames, or be stalled for that long.

Horizontal filter
=================

The horizontal filter takes one vertically filtered line of ``in_width``
pixels and produces ``out_width`` pixels. ``o = -((H_TAPS - 1) / 2)``
(integer division) is the offset of the first tap: -1 for 3 and 4 taps, -2 for
5 and 6 taps. Pixels outside the line are replaced by the edge pixel.

Direct form (step up to 1.0)
----------------------------

When ``h_step <= 0x10000`` (factor 1 and above) output pixel ``x`` sits at
``P = x * h_step``. With ``n = P >> 16`` and ``ph = (P >> 11) & 31``, luma is
the sum over ``t = 0 .. H_TAPS-1`` of ``c[t]`` of word ``ph`` times input pixel
``n + o + t`` (clamped). All ``out_width`` outputs are produced.

Transposed form (step above 1.0)
--------------------------------

When ``h_step > 0x10000`` the luma filter runs in transposed form with the
inverse step ``h_step_inv`` (output over input, at most ``0x10000``). Input
pixel ``i`` (any integer, outside the line replaced by the edge pixel) sits at
output position ``Q = i * h_step_inv``, with ``m = Q >> 16`` (arithmetic) and
phase ``ph = (Q >> 11) & 31`` of its fraction (two's complement for negative
``i``). It adds ``c[t]`` of word ``ph`` times its value to output
``k = m - o - t`` for ``t = 0 .. H_TAPS-1``. Output ``k`` is the exact sum of
all such contributions, rounded once. The line has
``min(out_width, m_last - o + 1)`` output pixels, where
``m_last = ((in_width - 1) * h_step_inv) >> 16``.

The replicated border pixels contribute without taking cycles. Their
coefficients are summed once per frame into registers and added to the
coefficients of the first and last real pixels (design review finding R11),
so the input is taken at one pixel per cycle with lines back to back. The sum
pass starts at the frame's first pixel and takes one position a cycle in
free slots of the coefficient memory, up to 16 positions at 3 taps, 20 at 4
taps and 32 at 6 taps. The frame's first output line comes two input lines
later, and the sums are ready by then. At 3 taps one walker serves the
streams of a two-stream channel in turn, since two passes fit in two lines of
16 pixels. Above 3 taps each stream has a walker of its own, which starts on
that stream's frame start, so a frame never waits for the other stream's
pass. When both walkers want the coefficient memory in one cycle, the stream
whose line is entering the channel reads first, because its first output line
can come soonest.

Software programs both steps, normally as reciprocals. Luma uses
``h_step_inv`` as written and chroma uses ``h_step``, whatever the pair, and
the chroma of every output follows its definition for every pair within the
limits. The two steps may place an output's luma and its chroma samples far
apart: with ``h_step`` at ``0x40000`` and ``h_step_inv`` at ``0x10000`` on
2,048 pixels, output 500 takes its luma from around input pixel 500 and its
chroma from columns 2,000 and 2,002.

Transposed chroma is therefore read again from the line store. Output line
``j`` blends input lines ``n`` and ``n+1`` (see Vertical filter), and both stay
stored while line ``n+2`` is live, so a chroma engine in the horizontal filter
takes up output line ``j`` when line ``n+2`` enters the line store. It walks
the line's outputs from ``x * h_step``, one walker per chroma type, and reads
the sample columns that it does not hold yet through the line store's second
reader. It forms each column's vertical chroma with the line's vertical weight
exactly as the vertical filter does, then the horizontal blend, and queues the
chroma for each chroma type in output order. A transposed output waits until
its chroma is queued.

The vertical filter never takes chroma from the live pixel: at the frame top
lines 0 and 1 are stored (line 0 in all three fields), a drain line writes the
newest stored line as its live pixel, and with ``v_step`` above 1.0 every
input line is still written. A later line of the same stream would overwrite
lines ``n`` and ``n+1``, so each of its pixels waits at the line store input
while the engine may still read that pixel's column (a frame's first line
always counts as later).

Chroma
------

Chroma uses ``h_step`` in both forms. Output pixel ``x`` has chroma type
``c = x & 1`` and position ``P = x * h_step``, ``n = P >> 16`` and
``ph = (P >> 11) & 31``. The left sample is column ``k0 = n`` when ``n & 1``
equals ``c`` and ``n - 1`` otherwise, and the right sample is ``k0 + 2``. The
weight is ``w = (((n - k0) << 5) + ph) >> 1``. A sample column outside the line
is clamped to the first or last column of the same parity (column ``c`` at the
left, ``in_width - 1`` or ``in_width - 2`` at the right).

Peaking
=======

Peaking works on the output luma of one line, ``Y[x]``, with ``Y[-1] = Y[0]``
and ``Y[w] = Y[w-1]`` at the line ends. Chroma passes unchanged. For each
pixel::

    d    = 2*Y[x] - Y[x-1] - Y[x+1]
    s    = |Y[x+1] - Y[x-1]|
    m    = max(|d| - core, 0)             coring
    m    = 0 when s > steep               steepness suppression
    g    = gain * weight[Y[x] >> 8]       brightness weighting
    Y'   = clamp(Y[x] + floor((sign(d) * m * g + 64) / 128), 0, 1023)

``gain`` is 0 to 15, ``core`` 0 to 255, ``steep`` 0 to 1023 and each of the
four brightness weights 0 to 7. A gain of 0 passes luma unchanged.

Line store
==========

The line store keeps the three newest input lines of each stream for the
vertical filter. A column word holds one column of all three lines: bits
``[19:0]`` the newest stored line, ``[39:20]`` the next and ``[59:40]`` the
oldest. Bits ``[61:60]`` hold the tag of the line that wrote the word (its
input line number modulo 4, drain lines continuing the count) and bits
``[63:62]`` are zero. Each input pixel reads its column word, hands the three
stored pixels and the live pixel to the vertical filter, and writes back
``{2'b0, tag, word[39:0], live}``. On line 0 of a frame the word written is
``{2'b0, tag, live, live, live}``, which gives the replicated top border. A
drain line reads the same way with ``live = word[19:0]``.

The memory is four single-port 512x64 macros (``RM_IHPSG13_1P_512x64_c2_bm_bist``)
interleaved on the column: bank ``column[1:0]``, row ``column[10:2]`` in
single-stream mode and ``{stream, column[9:2]}`` in two-stream mode.
Consecutive columns fall in different banks, so a write-back lands on a bank
that is not being read. At a line wrap a write-back can meet a read of its own
bank (design review finding R1), so each bank has a write-back holding
register: a write that meets a read of its bank waits until the bank is free,
and a read of a row whose write is still held takes the held word. No macro
ever sees a read and a write in one cycle.

The read latency from the registered column address to the registered tap
word is 3 cycles: the macro captures the address at the first edge, its output
is registered at the second, and the bank-selected word is registered at the
third.

A second reader, the transposed chroma engine, reads whole column words in
bank cycles that the live stream leaves free. A bank is free in a cycle when
it is neither read nor written and holds no held write, and when it is not
the bank read in the previous cycle while a line ends, that is, when neither
that read nor the read of this cycle is the last pixel of a line. Such a
word's write-back can meet a read of its own bank at the line wrap and then
needs the bank's output register. While the input flows at one pixel a cycle,
two banks are free in every cycle away from line ends, and they hold the
columns of one parity, which are both samples of an output of that chroma
type. The chroma word passes through the same output register as a live
word, one cycle after its read, and the tag tells whether the live line has
written that column back yet: before, lines ``n`` and ``n+1`` are in bits
``[39:0]``, after, in bits ``[59:20]``.

The read stages of the line store and the vertical filter never stop. A pixel
enters the line store only while the vertical filter's six-entry output queue
has room for it and for every pixel ahead of it, so a stall at the output
never holds a bank that the chroma engine waits for.

Original banking and rebank
---------------------------

The architecture first used two single-port 1024x64 macros per channel,
banked on column bit 0, with the same 3-cycle read latency. The memory release
withdrew that shape, and the line store is rebanked here on four 512x64
macros. The rebank keeps the read latency and so the channel latency below.

===========================  ================  ================  ==============
Banking                      macros            area (um2)        slow read (ns)
===========================  ================  ================  ==============
original, 2 x 1024x64        2                 527,892           7.27
rebanked, 4 x 512x64         4                 600,408           6.42
===========================  ================  ================  ==============

The rebank costs 72,516 um2 (13.7%) more macro area per channel, 290,064 um2
for the engine. The macro areas are the kit's datasheet figures.

Coefficient access
==================

The horizontal filter reads the coefficient macro for every output (direct
form) or input (transposed form) whose phase is not 0. Word 0, the phase of
the first pixel of every line, is held in a register that every accepted
register-port write to word 0 also updates (a refused write changes neither), so phase-0 positions take no macro cycle and at
least one slot per line is free. The vertical word for the next output line is
read into a shadow register in a free slot (design review finding R3). The
macro's output is registered before it reaches the multipliers. Priority, from
high to low: horizontal reads, the vertical prefetch, the per-frame border
sums, the register port. At most one access is made per cycle.

The register port reaches the memory only while the channel is disabled and
idle. An access to an enabled or busy channel completes without touching the
memory, returns zero on a read, and sets the channel's coefficient error bit
(design review finding R4). The memory contents and the held copy of word 0
are not reset, so they survive a core reset.

Configuration and frame boundaries
==================================

Each channel has a programmed register set in the top's register file and an
active copy in the channel (``chan_config``). Setting the commit bit marks the
programmed set pending. While it is pending, writes to that channel's
programmed set are rejected and set its write-rejected error bit, and the
pending state is readable (design review finding R5, second review case 6).

The active copy loads at a frame boundary:

* A disabled or idle channel loads at once.
* In single-stream mode the boundary is the end of a frame: the last input
  line taken, the drain finished and the frame's last output pixel accepted at
  the channel's output. The next frame waits for the boundary.
* In two-stream mode each stream's copy loads at that stream's own boundary
  (second review case 5). A stream outside a frame loads its copy at once,
  on the edge after the commit reaches the channel, and its ``sof`` never
  waits for the load. A frame that starts on that edge keeps the old set to
  its boundary.
  When the commit changes a channel-wide field
  (enable, two-stream mode or input select), a stream that reaches its
  boundary drops its new frames until the other stream has reached its own
  boundary too, and the whole set then loads.

Pending clears when every copy has loaded. An abort (the abort bit) ends the
current frame at once: the channel's pipeline is cleared, pixels in flight in
the channel are discarded, the frame is cut at the output after the last
pixel already delivered (without a closing ``eol``), and a pending set loads
at once (second review case 4). Output pixels already past the channel in the
top's output stages are still delivered.

Input selection
---------------

Each channel selects one input through its active input select. An input that
several enabled channels select advances only when every one of them is ready.
An input that no enabled channel selects holds ``vinK_ready`` low. When the
active select changes, the channel toggles its switch tag. The top carries the
tag of the routing channel with every pixel that leaves the input crossbar,
and the channel drops pixels until one carries the new tag and ``sof``, so
pixels of the old input queued in the skid stages can never start a frame
(second review case 1). After a reset or an abort the channel also drops
pixels until an ``sof``.

Output selection
----------------

Each output selects one channel and can be disabled. An output that changes
its selection detaches from the old channel when that channel next presents
an ``sof`` or is idle, holds ``voutK_valid`` low, and attaches to the new
channel when it presents an ``sof``, starting with that pixel (second review
case 3). The old channel's frame therefore always ends whole. A channel that
no attached output selects has its output discarded, so it keeps running. A
channel that several outputs select advances when every attached output is
ready. A two-stream channel's streams are not aligned, so an output switched
away from one can cut the other stream's frame. Software disables such a
channel first.

Throughput and latency
======================

Each channel delivers one pixel per cycle in steady state, across line
boundaries and with lines back to back, for every horizontal factor at or
above 1 where ``out_width`` reaches the line's last position (at least
``((in_width - 1) << 16) / h_step + 1`` outputs), and with the input taken at
one pixel per cycle for factors below 1 when the two steps are reciprocal
(``h_step_inv`` is 2^32 / ``h_step`` rounded down, to nearest or up). With
other pairs the input rate for factors below 1 is not specified. A line whose
outputs end before its last input pixel still takes every input pixel, and its
output pauses while the pixels that no output needs are taken. At 3 taps that
gives, per line, 98
idle output cycles at an input width of 400, ``h_step`` 0x8000 and an output
width of 600, 15 at 165, 0xA5E6 and 229, 8 at 100, 0xC000 and 120, and 2 at
175, 0xF644 and 178.
The four channels give 400 Mpixel/s at 100 MHz, and 480 Mpixel/s at 120 MHz. The first two input lines of a
frame produce no output, and the drain's output continues while the input
pauses.

The channel latency is counted at the top's ports, at factor 1 in both
directions with no stall: the input pixel of column ``c`` of line ``L`` is
accepted at ``vinK`` at edge ``t``, and output pixel ``c`` of output line
``L - 2`` is accepted at ``voutK`` at edge ``t + 20``. The figure comes from
the stage list, with the original banking's 3-cycle line-store read:

============================  ======  =========================================
Stage                         cycles  content
============================  ======  =========================================
``stream_router`` input       2       port skid stage, crossbar skid stage
``chan_input``                2       pin skid stage, column and line counters
``line_store``                3       macro address, macro output, bank select
``vert_filter``               2       products, sum with rounding and clamp
``horiz_filter``              5       input stage, 2-pixel look-ahead,
                                      products, sum with rounding and clamp
``peaking``                   3       1-pixel look-ahead, detail, output sum
``chan_output``               1       pin skid stage
``stream_router`` output      2       crossbar skid stage, port skid stage
total                         20
============================  ======  =========================================

Inside the partition the latency, from ``vin`` to ``vout``, is 16 cycles. Each
unit's figure is exact: a unit whose stage count differs breaks the recorded
latency even where the total happens to match. The table holds for 3 to 5
taps. At ``H_TAPS`` 6 the taps reach ``n + 3``, so the look-ahead is 3 pixels,
``horiz_filter`` takes 6 cycles, the partition 17 and the engine 21.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through a synchronizer in their own domain. ``scan_mode`` makes each
synchronizer transparent.

================  =========================================  ======================
Reset             clears                                     minimum length
================  =========================================  ======================
``rst_core_n``    channels, router, register file, crossing  4 ``clk_core`` cycles
                  core side; keeps coefficient memories
``rst_reg_n``     ``reg_port``, crossing ``clk_reg`` side;   4 ``clk_reg`` cycles
                  keeps every register of the core
================  =========================================  ======================

During a core reset ``vinK_ready`` and ``voutK_valid`` are low, and a register
access waits: it is made on the reset register values once the core is out of
reset, and ``reg_ack`` rises then. The core reset clears the crossing's
acknowledge, and the ``clk_reg`` side sees that only through the acknowledge
synchronizer, so an access that the core acknowledged just before the reset
can still be acknowledged in the first ``clk_reg`` cycles of the reset, with
its own read data. No ``clk_reg`` register is cleared by the core reset. A reset of the register
port alone drops ``reg_ack``, and a transfer in flight completes in full or
not at all (design review finding R6). The crossing's held address, data,
write flag and read data have no reset and load only while their side's
handshake is idle. The first access after either reset ends is served
normally.

Clocking and test
=================

``clk_core`` clocks everything but ``reg_port`` and the ``clk_reg`` side of
``reg_crossing``. The only crossings between the clocks are the request and
acknowledge synchronizers of ``reg_crossing`` and the reset synchronizers.
Register banks that load rarely are clock gated through the ``clock_gate``
wrapper (``sg13g2_slgcp_1``, test enable on ``scan_en``). Scan is full mux-D:
four chains in each partition and three in the top (two on ``clk_core``, one
on ``clk_reg``), each on one clock. In shift mode both clocks run at 25 MHz.

Units
=====

======================  ===============================================================
Unit                    Job
======================  ===============================================================
``chan_input``          pin skid stage, column and line counters per stream, frame state,
                        switch tag, drop until ``sof``, line error
``line_store``          four banks with write-back holding registers, read-modify-write
``vert_filter``         vertical accumulators per stream, 4-tap luma, 2-tap chroma, drain
``horiz_filter``        phase accumulator and pixel-advance decision, direct and
                        transposed forms, 2-tap chroma, border sums
``coef_store``          coefficient macro, held word 0, vertical shadow, arbitration
``peaking``             coring, steepness suppression, brightness weighting
``chan_output``         pin skid stage, frame-done events
``chan_config``         active copies per stream, commit and abort, idle and pending
``reg_port``            ``clk_reg`` side of the register port
``reg_crossing``        request and acknowledge synchronizers, held address and data
``reg_file``            registers, coefficient access sequencing, error bits
``stream_router``       port stages, input and output crossbars, switch tags
``reset_sync``          one per reset, in its own domain
======================  ===============================================================

``H_TAPS`` (3 to 6) is a parameter of ``scaler_channel`` and ``horiz_filter``.

Partition ports
===============

Every port of ``scaler_channel`` is on ``clk_core``. Beside ``clk_core``,
``rst_core_n`` and the scan pins (``scan_en``, ``scan_mode`` and four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``), they are:

=====================================  ====  ====================================================
Port                                   Dir   Description
=====================================  ====  ====================================================
``vin_valid``, ``vin_data``,           in    input pixel from the top's input crossbar, on the
``vin_sof``, ``vin_eol``,                    video handshake
``vin_stream``
``vin_ready``                          out   input taken at this edge when valid
``vin_tag``                            in    switch tag of the routing channel, carried with the
                                             pixel and compared with ``stat_in_tag``
``vout_valid``, ``vout_data``,         out   output pixel to the top's output crossbar, on the
``vout_sof``, ``vout_eol``,                  video handshake. An abort may withdraw a pixel that
``vout_stream``                              waits at ``vout``.
``vout_ready``                         in    output taken at this edge when valid
``cfg_enable`` to ``cfg_peak_steep``   in    the programmed set, as levels
``cfg_peak_weight[11:0]``              in    the four 3-bit brightness weights, packed from bit 0
                                             (the weight for ``Y >> 8`` = 0 in bits ``[2:0]``)
``cfg_commit``, ``cfg_abort``          in    one-cycle pulses. With both in one cycle the abort
                                             acts first.
``stat_pending``, ``stat_idle``,       out   commit pending, channel idle, active enable, active
``stat_enabled``, ``stat_in_select``         input select, as levels
``stat_in_tag``                        out   the switch tag that the channel takes pixels with
``stat_line_error``                    out   high for one cycle for each line error
``coef_req``, ``coef_write``,          in    coefficient access: the request is held with the
``coef_addr[5:0]``,                          write flag, word address and write data until
``coef_wdata[63:0]``                         ``coef_ack``, and drops before the next access
``coef_ack``                           out   one-cycle pulse that ends the access
``coef_refused``                       out   the access was refused, valid with ``coef_ack``
``coef_rdata[63:0]``                   out   the word read, valid with ``coef_ack``
=====================================  ====  ====================================================

Planned size
============

The requirements put the top's own logic at about 11,000 instances. Synthesis
maps it to 7,552 cells (release 1.5, run r18), and that is what its content
needs, so the top's planned size is about 7,600 cells. The top holds one programmed copy of each
channel's register set (the active copies are in each channel's
``chan_config``), the skid stages of the eight video interfaces, the
register-port crossing and the port registers. Every flop keeps its unit's
name in the synthesized netlist, which gives this count:

.. list-table:: Flops of the top
   :header-rows: 1
   :widths: 16 50 22 12

   * - Unit
     - Content
     - Arithmetic
     - Flops
   * - ``reg_file``
     - programmed register set of each channel
     - 4 x 143
     - 572
   * - ``reg_file``
     - coefficient write and read staging
     - 4 x (32 + 32)
     - 256
   * - ``reg_file``
     - coefficient access: data, address, requests, write, wait
     - 64 + 6 + 4 + 1 + 1
     - 76
   * - ``reg_file``
     - address decode, commit and abort pulses, error bits, output selects
     - 24 + 8 + 13 + 16
     - 61
   * - ``stream_router``
     - input port skid stages
     - 4 x (2 x 23 + 3)
     - 196
   * - ``stream_router``
     - input crossbar skid stages, words with the switch tag
     - 4 x (2 x 24 + 3)
     - 204
   * - ``stream_router``
     - output crossbar skid stages
     - 4 x (2 x 23 + 3)
     - 196
   * - ``stream_router``
     - output port skid stages
     - 4 x (2 x 23 + 3)
     - 196
   * - ``stream_router``
     - output attachment and switch state
     - 4 x (1 + 2 + 1)
     - 16
   * - ``reg_crossing``
     - held words in both directions, core-side access copy, two
       synchronizers, handshake state
     - 79 + 47 + 4 + 6
     - 136
   * - ``reg_port``
     - port registers on ``clk_reg``: request word, read data, acknowledge
       and state
     - 47 + 32 + 3
     - 82
   * - ``reset_sync``
     - two synchronizers
     - 2 x 2
     - 4
   * - total
     -
     -
     - 1,995

A channel's set is 143 bits: control 4, input size 24, output size 26,
horizontal step 19, inverse step 17, vertical step 19, peaking 22 and
brightness weights 12. A skid stage holds two pixel words and three flags
(head valid, skid valid, registered ready), and a pixel word is 23 bits (data,
``sof``, ``eol`` and ``stream``).

Beside the 1,995 flops, synthesis gives 46 clock gates, 5 tie cells and 5,506
logic cells and buffers, about 2.8 for each flop. Most of that logic selects
words: the skid stages' loads, the two crossbars and the register read-back.
A synthesis of the release 1.0 RTL with the units kept as modules put 4,129
cells in ``stream_router``, 2,895 in ``reg_file``, 443 in ``reg_crossing``, 166
in ``reg_port`` and 45 in the synchronizers and the top's own ties and buffers
(7,678 in all, 1.2% above its flat netlist).

The partition's 23,236 cells at three horizontal taps (3,880 flops, run r21)
are 29% above its estimate of about 18,000, most of the excess in the
transposed chroma engine, and within the sign-off command's bar of 1.5 times
the plan. The engine comes to 100,496 cells (4 x 23,236 + 7,552) against the
requirements' 83,000.

RTL freeze
==========

The RTL froze, with the partition's outline, at the change that keeps the
output port's flags known after reset (commit ``a279545``). Release 1.5
changed it for the four faults F1 to F4 of the design review document, each
shown by a failing test or own check, and kept the outline. Release 1.7
changed it for transposed chroma at any pair of steps, the border sums above
3 taps and the configuration load at an ``sof``, each shown by a failing
test, and kept the outline, which its cells fill to 62.5% at the start. Line
coverage by the testbench is 97.4% and branch coverage 96.7% (partition
sign-off run, r21). A later change to the RTL names the sign-off report,
review finding or failing test that calls for it.
