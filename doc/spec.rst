Spittal-OSC specification
=========================

Spittal-OSC is the OLED stress and uniformity compensation slice of an 8K
120 Hz WOLED TV timing controller. The chip carries four identical slices and
each one owns 1,920 of the panel's 7,680 columns. A slice takes one pixel of
four 12-bit subpixels per cycle of the 1.0625 GHz core clock and returns it
exactly 12 cycles later, corrected for the stress that each subpixel has
accumulated (the aging gain) and for the panel's fixed non-uniformity (the
gain and offset planes). The stress history of every subpixel is kept
compressed in external memory and passes through the slice once per frame.
On update frames the slice adds each subpixel's new stress and writes the
history back.

The block is hardened as one flat level, ``spittal_osc``, in ASAP7 with nine
SRAM macros. Ports, registers and the error outcomes are in
``doc/interface.rst``. This note fixes the arithmetic, the stress codec and the
physical plan.

Geometry and rates
------------------

=============================  =========================================
Item                           Value
=============================  =========================================
Core clock                     1.0625 GHz, period 941.176 ps
Fabric clock                   250 MHz, asynchronous to the core clock
Pixels per line                1,920, one per cycle while valid
Line period                    about 2,010 cycles at 120 Hz, 4,020 at 60 Hz
Line blanking, decoder on      at least 90 cycles (stall budget of a line)
Line blanking, decoder off     at least 23 cycles in update frames (encoder)
Lines per frame                ``FRAME_LINES`` register, 4,320 at reset
Subpixels in the 48-bit word   R [11:0], G [23:12], B [35:24], W [47:36]
Zones                          240 x 240 pixels, 8 across, 18 down
Plane nodes                    every 16 pixels, 121 per node row
Codec segments                 64 pixels, 30 per line
=============================  =========================================

The 1,200 MHz grade runs the same design at a core clock of 1.2 GHz (period
833.33 ps), with the budgets derived under 1,200 MHz grade.

Color index ``c`` is 0 for R, 1 for G, 2 for B and 3 for W throughout. Column
``x`` counts valid pixels from the pixel that carries ``pix_in_sol`` (x = 0)
and line ``y`` counts lines from the pixel that carries ``pix_in_sof``
(y = 0). A frame start is also a line start.

Pixel pipeline
--------------

The pipeline is a fixed delay line of 12 registers. Valid and the two flags
shift every cycle. Each data register loads only when the valid bit entering
it is high, so a pixel always leaves 12 cycles after it entered, whatever the
gaps in ``pix_in_valid``, and the data registers hold while no pixel passes.
The holding registers are also the operand isolation of the multipliers.

=====  ==========================================================
Stage  Work
=====  ==========================================================
0      input register at the west edge, column and line counters
1      stress FIFO pop, aging address register beside the macros
2      aging table read, read data registered at the macro
3      slope x fraction plus value, rounded to the Q1.15 aging gain
4, 5   aging gain x plane gain (16 x 18 bits)
6 - 8  pixel x that product (12 x 34 bits), plus offset, rounding, clamp
9, 10  transit east
11     output register at the east edge
=====  ==========================================================

A pixel sampled into stage 0 at rising edge ``n`` reaches stage ``k`` at edge
``n + k``, so it appears on ``pix_out_*`` after edge ``n + 11`` and the next
block samples it at edge ``n + 12``. The latency is 12 cycles from sample to
sample, the figure the testbench prints.

When ``CTRL.comp_en`` is 0 the data passes through the same 12 stages
unchanged.

Aging gain
----------

Each color has a table of 256 entries in its own 256x32 macro. Entry ``i``
holds ``value[i]`` in bits [15:0] (unsigned Q1.15) and ``slope[i]`` in bits
[31:16] (signed, in Q1.15 units per 256 steps of stress). For a subpixel with
stress ``s`` (16 bits), ``i = s[15:8]`` and ``f = s[7:0]``::

    gain = clamp(value[i] + ((slope[i] * f + 128) >>> 8), 0, 65535)

``>>>`` is an arithmetic shift (floor). The gain is unsigned Q1.15. With
``CTRL.dec_en`` at 0, or after a stress FIFO underflow, ``s`` is 0.

Uniformity planes
-----------------

A node holds, per color, a gain ``g`` (unsigned Q1.9, 10 bits) and an offset
``o`` (signed, 6 bits, in pixel codes). Node ``(n, r)`` sits at column
``16 n`` and line ``16 r``. A node row has 121 nodes (n = 0 to 120). For pixel
``(x, y)`` let ``n = x >> 4``, ``fx = x & 15``, ``r = y >> 4`` and
``fy = y & 15``, and let A, B, C and D be nodes ``(n, r)``, ``(n+1, r)``,
``(n, r+1)`` and ``(n+1, r+1)``. Then::

    G = ((16-fx)*A.g + fx*B.g) * (16-fy) + ((16-fx)*C.g + fx*D.g) * fy
    O = ((16-fx)*A.o + fx*B.o) * (16-fy) + ((16-fx)*C.o + fx*D.o) * fy

``G`` is exact, unsigned Q1.17 in 18 bits. ``O`` is exact, signed, in units of
1/256 of a pixel code, in 14 bits. When ``CTRL.plane_en`` is 0, ``G`` is
131072 (1.0) and ``O`` is 0.

The frame needs ``R = ((FRAME_LINES - 1) >> 4) + 2`` node rows, 271 at 4,320
lines. Three 128x64 macros each hold one node row. Rows are loaded in order
from ``node_rd_*`` into whichever macro is free, one 64-bit node per word,
121 words per row, row 0 again after row ``R - 1``. Rows ``r`` and ``r + 1``
serve lines ``16 r`` to ``16 r + 15``. The macro of row ``r`` is free once the
last pixel of line ``16 r + 15`` (or the last line of the frame) has passed
stage 4, and the macro of row ``R - 1`` is free at the end of the frame. Rows
``r`` and ``r + 1`` must be complete when the first pixel of line ``16 r``
enters. Otherwise ``STATUS.node_late`` is set and the pixel uses whatever the
macros hold.

A node word carries no position, so the loader can only count words. While
``CTRL.plane_en`` is 0 the loader takes no word, the three rows are empty and
the row state is as after reset. When ``plane_en`` rises the loader starts at
row 0 in the first macro, and the first pixel after it is taken as line 0.
Firmware therefore restarts the node DMA at row 0 and then sets ``plane_en``
in vertical blanking, early enough for rows 0 and 1 to load. ``CTRL`` resets
to 0, so a core reset leaves the loader waiting for that sequence instead of
taking the rest of a row that the DMA was sending. ``STATUS.node_late`` is
raised only while ``plane_en`` is 1.

Apply
-----

For subpixel value ``p`` (12 bits), aging gain ``a`` (Q1.15), plane gain
``G`` (Q1.17) and plane offset ``O`` (1/256 code)::

    t   = p * a * G + (O << 24)                 (Q.32, signed)
    out = clamp((t + 2**31) >>> 32, 0, 4095)

The sum is kept at full precision and rounded half up once. ``a * G`` is
formed first (stages 4 and 5, 34 bits), then ``p`` times that product
(stages 6 to 8).

Zone statistics
---------------

Each valid input pixel adds its channel-weighted luminance to the sum of its
zone ``(x / 240, y / 240)``. The weights ``wR``, ``wG``, ``wB`` and ``wW`` are
8-bit registers (``LUMA_WEIGHTS``), set to the ratio of the channels' heating
as Image Retention Compensation Based on Thermal Diffusion, section 3.1, does
for grayscale conversion::

    l = (wR*R + wG*G + wB*B + wW*W) >> 8        (14 bits)

The slice keeps the eight sums of the current zone row in 32-bit registers.
A zone row ends after the last pixel of line ``y`` where ``y % 240 == 239``
or ``y == FRAME_LINES - 1``. The eight sums then move to the zone sum file on
the fabric clock, the zone row index is recorded with them, and the sums
restart from 0. Firmware divides by the pixel count of the zone to get the
mean, runs its thermal model and writes back one 8-bit weight per zone.

Stress update
-------------

On an update frame every subpixel gets an increment. Color ``c`` has an
increment table of ``INC_DEPTH`` entries (a top parameter, 8, 16 or 32; 8
as built), each a 10-bit unsigned ``v[j]`` and an 11-bit signed ``d[j]``.
With ``b = log2(INC_DEPTH)``, the subpixel's input level ``p`` (12 bits)
gives ``j = p >> (12 - b)`` and ``f = p & ((1 << (12 - b)) - 1)``::

    base = clamp(v[j] + ((d[j] * f) >>> (12 - b)), 0, 1023)
    inc  = (base * w) >> 8
    new  = min(s + inc, 65535)

``w`` is the 8-bit weight of the pixel's zone and ``s`` its old stress. While
``CTRL.dec_en`` is 0, ``s`` is 0, so an update frame writes
``min(inc, 65535)`` for every subpixel. The table replaces the power law of
Image Retention Compensation Based on Thermal Diffusion, section 3.1. The
input level is used because it is known at stage 1, next to the stress FIFO.

From release 1.1 the slice counts the updates of each update frame in which
``s + inc`` exceeds 65535 and ``new`` is held at 65535. Stage 3 keeps one flag
per subpixel beside the new stress, the encoder adds the flags of each entry
that it takes into a 24-bit running count, and the frame's last entry loads
the total into ``STRESS_SAT`` (``doc/interface.rst``). A slice that clips many
updates has reached the end of its compensation range, and firmware uses the
count to judge panel wear and to rescale zone weights.

Frames and updates
------------------

A frame is an update frame when ``CTRL.upd_all`` is 1 at its first pixel, or
when ``CTRL.upd_once`` is 1 then. ``upd_once`` clears at that pixel. The
decoder runs every frame. The encoder runs on update frames only.

Stress codec
------------

Format
~~~~~~

A line of stress is coded as eight substreams, one per color ``c`` and pixel
parity ``p``. Substream ``q = 4 p + c`` carries the samples
``S[n] = stress(x = 2 n + p, c)`` for ``n = 0`` to 959, in order.

Prediction and mapping. ``P[0] = 0`` and ``P[n] = S[n-1]``. The residual
``e = (S[n] - P[n]) mod 2**16`` is read as a signed 16-bit number and mapped
to ``u = (e << 1) ^ (e >> 15)`` (16 bits, zig-zag). The decoder inverts it
with ``e = (u >> 1) ^ -(u & 1)`` and ``S[n] = (P[n] + e) mod 2**16``.

Rice code. With parameter ``k`` (0 to 15), ``m = u >> k``. If ``m < 16`` the
code is ``m`` ones, a zero, then the low ``k`` bits of ``u``, ``m + 1 + k``
bits in all. If ``m >= 16`` the code is the escape: sixteen ones and then the
16 bits of the sample ``S[n]`` itself, 32 bits. A decoder that counts sixteen
ones takes the escape.

Parameter rule. ``k`` is 0 at the first sample of every line. After each
sample, with ``m`` counted as 16 for an escape::

    m == 0            k = max(k - 1, 0)
    m == 1            k unchanged
    2 <= m <= 15      k = min(k + 1, 15)
    m >= 16           k = min(k + 2, 15)

Chunks. Samples ``32 j`` to ``32 j + 31`` of a substream form chunk ``j``
(pixels ``64 j`` to ``64 j + 63``, one codec segment), 30 chunks a line. A
chunk starts with one flag bit. The flag is 0 and the 32 codes follow when
their total length is below 512 bits. Otherwise the flag is 1 and the 32
samples follow raw, 16 bits each. Within a raw chunk ``k`` does not change:
after a raw chunk, ``k`` is what it was at the chunk's start. The predictor
runs through raw chunks as through coded ones.

Bit order. Every field is written least significant bit first. The ones of a
prefix come first, then the zero, then the ``k`` bits of ``u`` from bit 0 up.
A raw or escaped sample is its 16 bits from bit 0 up. A substream is the
concatenation of its chunks, and stream bit ``i`` of it lies in bit
``i mod 128`` of its word ``i / 128``. Bits beyond the end of a substream are
zero.

Cost of a sample. ``len(n)`` is 16 in a raw chunk and the code length in a
coded chunk, plus 1 at the first sample of each chunk.

Word order
~~~~~~~~~~

The eight substreams share one stream of 128-bit words. The order of words is
the order in which a decoder that holds the minimum asks for them, so the
decoder never needs a word sooner than the one after those it has. Each
substream keeps a count ``L`` of bits loaded and ``U`` of bits used.

1. The line's first word is the header: bits [15:0] the marker ``16'h5AC3``,
   bit [16] the frame parity (bit 0 of ``FRAME_COUNT`` once the frame that
   wrote it has been counted, so the first frame after reset writes 1),
   bits [29:17] the line index ``y`` and zero above.
2. Then word 0 of substreams 0, 1, 2 to 7, in that order. Each has ``L = 128``
   and ``U = 0``.
3. Then the samples are walked by pixel ``x = 0`` to 1919 and, within a
   pixel, by color R, G, B, W. Each sample adds ``len(n)`` to its substream's
   ``U``. If then ``L - U < 128``, the substream's next word follows in the
   stream and ``L`` grows by 128. This check is also made after the last
   sample, so a substream may end with a word that is all zero.

The next line's header follows at once. A line of coded chunks averages well
under 16 bits a sample. A line that is raw throughout has 30 x 513 bits per
substream, 121 words each, and with the header and the trailing words at most
977 words.

Decoder
~~~~~~~

The decoder reads the stream from the 256x128 read buffer, which
``str_rd_*`` fills. It keeps the next eight stream words in flops (the
prefetch). A refill of the prefetch takes the buffer's port before a DMA
write, so the buffer sees at most one access a cycle.

It has one core for each color, and each core two contexts, one per parity.
A context holds a 256-bit window, its bit pointer, ``k``, the predictor and
its place in the chunk. The four cores work on the same pixel in the same
cycle and alternate between their contexts, so each context decodes one
sample every second cycle. The loop of extraction at the pointer, prefix
count, suffix, and the new pointer and ``k`` has two cycles. Requests of one
pixel are served from the prefetch in color order in the same cycle. The
decoded pixel (four 16-bit values) enters the stress FIFO of 32 entries.

The decoder checks the marker and the line index of each header against its
own line counter (0 after reset or restart, wrapping at ``FRAME_LINES``),
which advances on each matching header. Bits above 29 are not checked. On a
mismatch it sets ``STATUS.hdr_error`` and stops, and ``DEC_STATUS[12:0]``
keeps the expected index. The pixels after that underflow and their entries
never reach the encoder, so in an update frame the encoder abandons the
frame's write stream as on an overflow (``STATUS.wr_abort``). The abort
follows the stop by one cycle. The decoder runs up to 32 pixels ahead, so
the end of the line before the bad header is cut too, and only a prefix of
the stream is sent. An update frame that starts while the decoder is still
stopped is abandoned at its first pixel and sends no word. ``DEC_RESTART``
clears the read buffer, the prefetch, the contexts and the FIFO and resumes
at line 0.
Firmware writes it in vertical blanking, with the memory DMA restarted at the
frame's first word. While ``CTRL.dec_en`` is 0 the decoder takes nothing from
the read buffer, and the pixels use stress 0 without counting an underflow. The frame parity is not checked and is shown in
``DEC_STATUS``.

Request slack at 33-bit codes. After a sample ``L - U >= 128`` held before
it, and a sample costs at most 33 bits (an escape and a chunk flag), so a
context that asks for a word still holds at least 95 unread bits. Its next
two samples, two and four cycles later, cost at most 66 bits. The third, six
cycles after the request, is the first that can need the new word. The
prefetch serves a request in the cycle after it is made and refills one word
a cycle, so a request waits at most 2 cycles while the prefetch is not empty.
That leaves 4 cycles. The peak demand is four 32-bit escapes a cycle, one per
core, which is 128 bits, one word a cycle, and equals the refill rate. A run
of escapes is bounded because 16 escapes fill a chunk's 512 bits and make it
raw, so the demand above one word a cycle comes only from chunk flags, 8 bits
in 64 cycles, which the eight prefetched words absorb. A raw chunk needs
513 bits in 32 samples, half a word a cycle for all eight substreams.

Stall budget of a line. The decoder starts a line once its first 9 words are
in. The line's first pixels find their entries when those words were taken on
``str_rd`` at least 29 cycles before the edge that takes the line's first
pixel, with the words after them offered without a gap (``doc/interface.rst``,
memory DMA requirements). The FIFO is full, 32 pixels ahead, at the first
pixel when the 9 words were taken at least 62 cycles before it. A DMA that
offers each line's words from the previous line's last pixel does that with
90 cycles of line blanking. The decoder produces at most one pixel a cycle,
so from a full FIFO it may stall at most 32 cycles within a line, summed over
the line, for lack of words. A pixel that then finds the FIFO empty is an
underflow.

Encoder
~~~~~~~

The encoder takes the new stress of each pixel from the stress update, in
pixel order, 1,920 entries a line. A length pass computes every sample's code
length and each chunk's coded length with the same ``k`` rule. The samples
then wait in a 64-pixel delay (4,096 bits of flops) until the raw decision of
their chunk is known. After the delay, four two-context emitters write the
flag and the coded or raw samples of each substream into 128-bit words.

The length pass writes each entry into the delay as it comes, and nothing
can hold the entries back. Within a line the emitters read a segment's 64
entries, one a cycle, no later than the next segment's entries replace them.
At a line end they first flush the line's last words, while the next line's
first segment fills the delay. Its second segment starts to replace it 64
cycles after it began, so the emitters must read the next line's first entry
in the cycle its 65th entry arrives, *n* + 1 cycles after the last read for
*n* cycles of line blanking. They read it two cycles after ``EmitFlush3``
passes, so the blanking must be one cycle longer than the flush. An entry
that would replace one that the emitters have not read abandons the stream
(``STATUS.wr_abort``).

The flush ends at most 22 cycles after the last read, so the least line
blanking with the decoder off is 23 cycles. We count from the last read:

- The emitter pipeline empties in 5 cycles (``EmitTail``). The last even and
  odd samples can each complete a word in all four contexts of their parity,
  pending from cycles 4 and 5.
- The write buffer's port writes one pending word a cycle, ahead of the
  header and the drain, in round-robin order over the eight contexts. A
  pending word is therefore written within 8 cycles, since at most one word
  of each other context goes first.
- A context completes words at least 8 cycles apart, because a word holds
  128 bits and a code at most 32. The 33-bit code that carries a chunk's flag
  allows one pair 6 cycles apart, after which later words wait in the spare
  register only while the context completes a word every 4 samples. That
  needs 97 bits in every 4 samples, which cannot last to the chunk's end
  within the 513 bits a chunk holds at most, so the word of a line's last
  sample never waits there. The even contexts are clear by cycle 12 and the
  odd ones by cycle 13.
- ``EmitFlush0`` and ``EmitFlush1`` pass by cycles 12 and 13, each moving
  four partial words into the pending registers, which are clear 9 cycles
  later. ``EmitFlush2`` then passes by cycle 21 and ``EmitFlush3`` by cycle
  22. The words of the reserved slots that these two move need not be
  written before the next line starts.

Lines whose eight substreams all complete a word with their last sample
reach the bound when the round robin starts at context 1, 2 or 3, because an
even word then waits behind the four odd ones. From any other start, such as
context 0 where a reset leaves it, the same lines need 21 cycles.

With the decoder on, the 90 cycles of line blanking cover the flush, but an
underflow debt carried across a line end can bring a line's late entries too
close to the next line's, and then abandons the stream as well.

Beside the emitters a request model runs the word-order rule on the same
lengths. It reserves the next slot of the 256x128 write buffer for each
request, in stream order, the header first. Each completed word is written
into its slot, the last words of a line at the line's end, and the drain sends
the slots in order on ``str_wr_*`` as soon as each is filled.

Write stall tolerance. A substream can hold the head slot for up to 512
cycles, when it codes one bit a sample, while the other seven run raw and fill
slots behind it. That state holds at most 226 of the 256 slots, which leaves
30 slots of margin. When the head word completes, the slow substream reserves
its following slot, and 224 slots are in use when the drain reads the head
word.

A raw substream asks for a slot when a sample passes a word boundary, every
eight of its samples, which is every 16 cycles. Raw substreams run in phase.
The even substreams ask in one cycle and the odd ones in the next, so the
seven raw substreams reserve slots in clusters of 7 (4 and 3) every 16 cycles.
Their words then hold the buffer's single port for 7 cycles, which leaves the
drain 9 cycles in 16. The chunk flags shorten one interval to 14 cycles once
every 16 chunks. Eight raw substreams hold the port for 8 cycles in 16, and no
stream holds it longer, because a raw chunk is the longest a chunk can be
coded.

The drain reads the buffer in every cycle that the writes and the header
leave, while the head slot is filled and the port register and the 32-word
queue behind it have a place for the word. These 33 places send one word in
each cycle with ``str_wr_ready`` high, so a stall changes the buffer only
through reads refused for want of a place. Let *w* be the share of cycles
that the writers hold. The places then fill by 1 - *w* words in each stall
cycle and empty by *w* in each ready cycle.

- Eight raw substreams (*w* = 1/2). Since the places were last empty (one
  word in the port register), they hold 1 + (*s* - *r*)/2 words after *s*
  stall and *r* ready cycles. The credit keeps 7 *s* - 2 *r* <= 448, and so
  *s* - *r* <= 64 over every stretch, so the places never hold more than 33
  and no read is refused. A 64-cycle stall meets at most 32 free cycles, the
  chunk flags only fewer.
- Seven raw substreams behind the slow head (*w* = 7/16). A 64-cycle stall
  from the moment the head word is read meets 36 free cycles, so up to 4
  reads are refused. The buffer still falls during the stall, by 32 reads
  against 28 words, and by 2/16 of a slot in every ready cycle after it. Its
  peak stays the 226 slots of the slow substream's state.
- Every stream. Over a stall of 64 cycles and the 224 ready cycles that the
  credit then asks for, the drain reads the fewer of the 288 (1 - *w*) free
  cycles and the 224 words sent plus the 32 places of the queue, and the
  writers add 288 *w*. Both counts of reads are at least 288 *w* for every
  *w* up to 1/2, so a buffer with a backlog does not rise over the cycle. A
  shorter stall needs 3.5 ready cycles for each of its cycles.

A buffer that is full when a slot must be reserved is an overflow, so with
the credit of ``doc/interface.rst`` no legal stream overflows. The line
blanking adds 2,010 - 2 x 977 = 56 free cycles a line on raw lines.

Clocks, resets and modes
------------------------

=========  ========  =============================  ======================
Clock      Port      Frequency                      Enters
=========  ========  =============================  ======================
core_clk   core_clk  1.0625 GHz                     southwest corner
fab_clk    fab_clk   250 MHz, asynchronous          south edge, by AHB
=========  ========  =============================  ======================

Each reset port is asynchronous and is taken through a two-flop reset
synchronizer in its own domain, for assertion as well as release. The flops
behind it use synchronous reset, because no ASAP7 scan flop has an
asynchronous one, so both edges of the internal reset must come from a clock
edge and are timed as ordinary paths. Both clocks run while a reset is low. Control registers are
reset and datapath registers are not. The only crossing is the bus bridge,
described with the registers.

Modes are ``func`` and ``shift`` (scan shift, both clocks at 100 MHz). The
scan ports are declared in the RTL. Scan flops are swapped in and stitched by
location after the first global placement into eight chains. Chains 0 to 6
hold the core flops and chain 7 holds the fabric flops. In ``test_mode`` the reset synchronizers pass
the reset port straight through and every clock gate is open.

Clock gating has two levels. A unit gate is enabled by a registered activity
flag of its unit, and the stage and bank gates below it by valid. The
activity flags fall within a few cycles of the last pixel of a line or the
last DMA word, so a blank line costs what idle costs. With no pixels only the
trunk up to the unit gates toggles.

Power ratios
~~~~~~~~~~~~

Work per line is the same at 120 Hz and 60 Hz and only the line period
doubles. With ``i`` the idle share of full load, the 60 Hz share is about
``0.5 + i / 2``. At the limit of 15% idle that is 57.5% against the 58% limit,
so the design aims at an idle share of 10% or less, which gives about 55%.

Floorplan
---------

The outline is sized from the full netlist: the cell area after scan plus
the macro area of 5,297 um2, divided by 0.53, in a 3:2 outline with the long
side east-west, in whole sites (0.054 um) and rows (0.27 um). The
synthesized netlist at ``INC_DEPTH = 8`` with the write drain's 32-word queue
has 12,400 um2 of cells, and the scan swap adds 1,832 um2, so the start is
19,529 um2. The outline is frozen with that RTL and is set as such in the
floorplan script:

=========  ====================  ==========
Item       Size (um)             Area (um2)
=========  ====================  ==========
Core       235.278 x 156.6       36,844
Die        239.598 x 160.92      38,556
=========  ====================  ==========

The core is 4,357 sites by 580 rows (1.502:1), and the start fills 53.0% of
it. The die adds a 2.16 um margin on every side and stays under the limit of
39,500 um2. The queue added 1,652 um2 to the start. The first outline,
225.234 x 150.12 um of core (die 35,452 um2), was sized the same way from the
netlist without the queue. Taps, hold buffers, the clock tree and repair
bring the placed utilization to about 56%.

::

    north:  str_rd_*              str_wr_*                   node_rd_*
    +--------+-------------------------------------+--------+----------------+
    | read   | decoder   stress update   encoder   | write  | planes  | node |
    | buffer |                                     | buffer |         | rows |
    | (MY)   |                                     | (R0)   |         | x3   |
    +--------+---------------+---------------------+--------+---------+(R0)-+
    | pixel input            | aging tables x4     |  bus bridge  |  apply   |
    | zone statistics        | (two pairs)         |  zone sums   |  output  |
    +------------------------+---------------------+--------------+----------+
    south:  core_clk (southwest)   scan ports     ahb_*, fab_clk
    west: pix_in_*                                                east: pix_out_*

=========================  ================  =============  ==============
Instance                   Macro             Size (um)      Orientation
=========================  ================  =============  ==============
u_dec/u_rdbuf              fakeram_256x128   16.72 x 84.0   MY, pins east
u_enc/u_wrbuf              fakeram_256x128   16.72 x 84.0   R0, pins west
u_aging/u_table[0..3]      fakeram7_256x32   8.36 x 42.0    pairs, pins out
u_planes/u_row[0..2]       fakeram7_128x64   16.72 x 21.6   R0, pins west
=========================  ================  =============  ==============

- The codec buffers stand against the north edge with their pins, all on M4
  on one side, facing the codec logic between them.
- The node rows stack along the east edge in the northeast corner, pins west
  toward the planes logic, which feeds the apply south of it.
- The aging tables sit south of the decoder in two back-to-back pairs with
  their pins outward, between the pixel input and the apply.
- Macros are never rotated, because their M4 pins only work horizontally.
  Each pin edge has a channel for about five hold buffers an input. Signals
  cross the macros on M5 to M7. The three node rows stand 1.08 um apart,
  because abutted rows left two spacing faults at their bottom pins.
- Every port that switches has a buffer beside its pin.
- Signals route on M1 to M7. The grid runs from the M1 rails to M8 and M9
  straps, fed at bump points on M9.

Clock tree
~~~~~~~~~~

The core clock enters at the southwest corner and runs on an upper-layer
trunk to the centre of its sinks, within 350 ps of insertion delay and 80 ps
of skew at the slow corner. Port budgets count from the mean clock arrival, so
the port registers on all four edges hang on branches balanced to the mean,
within 30 ps, behind at most one gate. The far leaves of the tree are internal
registers near the node rows and the write buffer. Clock nets above the
leaves route on M6 and M7. The SRAM clock pins are taken off the net while
the tree is built and then fed from the ungated tree at the register mean.
The scan chains are reordered after the tree so that the flops of one clock
leaf follow each other, which keeps most scan paths from needing hold
buffers.

Timing budgets
~~~~~~~~~~~~~~

The setup uncertainty is 3% of the period, 28.2 ps, which leaves 913 ps for a
register-to-register path, and 5% OCV derates both clock and data. The port
budgets (375 ps on the pixel edges, 470 ps on the north edges, 1.8 ns on the
bus) leave at least 440 ps inside the block for the first or last stage, so
every port is registered at its edge and every output comes from a flop.
``str_rd_ready``, ``node_rd_ready`` and ``str_wr_valid`` then pass an AND
gate with the synchronized core reset, whose flop is timed to them as to any
port register. A few control inputs pass some gates before their flop: the
AHB address-phase decode and the qualifiers on ``str_rd_valid``,
``node_rd_valid`` and ``str_wr_ready``.

IR drop budget
~~~~~~~~~~~~~~

The block is hardened flat, so its whole 2% static drop per rail is its own
(14 mV at the 0.7 V of the typical corner, where the drop is computed). The
sign-off run adds 1.2 mW per 256x32 and 128x64 macro and 2.0 mW per 256x128
macro, 12.4 mW in all, to the power that the SRAM views give for the
workload, on top of the standard cells.

The drop is computed against a model of the package, because the block has
no pads of its own. We assume flip-chip bumps over the block:

- 16 um pads on a 25 um lattice centred on the die, VDD and VSS alternating,
  so each rail has a pad every 50 um along both axes;
- each pad feeds the M9 straps of its own net that lie under it, at three
  points 6 um apart, which gives 117 points on VDD and 126 on VSS;
- the points are ideal sources, and the package and bump resistance are
  left out.

The power grid stage writes these points for the current outline, and the
sign-off configuration lists them. The drop figure holds only for this model.
A chip whose bumps are coarser, offset from the lattice or resistive will
see a larger drop, and must run its own analysis with the block's grid.

Size
----

The plan counted about 56,000 synthesized cells before scan at
``INC_DEPTH = 16``. The first full synthesis gave 66,469 cells (21,942 flops)
at 16 and 64,574 (21,275 flops) at 8, and the first placement 70,001 cells at
16. The codec alone is about 38,600 cells against the planned 24,000, most of
it the 64-pixel delay, the stress FIFO, the decoder windows and the
encoder's spare pending word per context. ``INC_DEPTH`` is therefore set to 8,
the smallest accepted depth and the nearest to the requirement's 50,000, and
the planned size of the block is the measured one, about 68,000 cells as
placed. Nothing is padded or cut to reach a figure.

RTL freeze
----------

The RTL is frozen at commit eb62e3c, the change that kept the reset bypass
apart from the synchronizer. From there on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message.
The write drain's queue (commit 8e6e507) is such a change, and the outline
given under Floorplan was frozen again with it.

Three findings of the second reading (``doc/design_review.rst``, R8 to R10)
changed the RTL after freeze: the encoder abandons the write stream on a
header error, the node loader waits for ``CTRL.plane_en``, and each reset
synchronizer takes assertion as well as release. The ports and the
outline did not change.

Release 1.1 ECO
---------------

Release 1.0 is signed off and in the chip, so a later change is made as a
block owner makes a late change. The RTL, testbench and scripts of 1.0 stay
as they are, and ``make`` still builds the 1.0 database and views. The change
itself is a patch in ``eco/``, which make applies to a copy of the RTL, model
and testbench. A scripted stage then takes 1.0's final database to the new
netlist:

- the patched RTL is synthesized with the 1.0 script, with its operators
  built as in the 1.0 netlist where they are the same;
- the registers, clock gates and ports take the signals of the new netlist,
  and the logic that still serves stays, so only the changed registers' cones
  come in as new gates;
- the new flops become scan flops and join the nearest core chain as one
  stretch;
- every 1.0 cell is held in place, new cells take free sites, and only the
  touched nets are routed again;
- setup, hold, slew and capacitance are repaired locally. A 1.0 cell on a
  path that still misses may change to the SLVT cell of the same footprint.

The ECO has its own sign-off configuration with the same limits. Its
``[frozen]`` table holds 1.0's ports, pins, pin order, outline, placement and
clock tree, with each exception listed, and its own targets are that no 1.0
cell moves and that the cells added stay within a bound derived from the
patch's synthesized size.

1,200 MHz grade
---------------

The 1,200 MHz grade (level ``spittal_osc_1200``) is the function of release
1.1 built afresh from synthesis to GDS at a core clock of 1.2 GHz, period
833.33 ps. It drops into the chip in place of 1.0 with the outline, ports,
pins and pin order of 1.0, and its RTL is that of 1.1 unchanged. The latency
stays at 12 cycles (10.0 ns), a line takes 1,920 cycles, and every rule of
this note that is counted in cycles holds. The figures come from the sign-off
run s7 of 1.0 (timing, netlist and power run w3) and from a synthesis probe of
the 1.1 RTL at 833.33 ps. Figures that rest on the typical-only SRAM views are
estimates. Where a figure can only come from the layout of the grade, we give
the budget, and the runs of the grade check it. Figures marked "(run g3)"
come from g3, the layout released for the grade, with its timing from
``checks/grade_groups.tcl`` on the flow's own extraction. Run t3 is the
sign-off command's slack check on g3. Figures of the grade's first layout,
run g1, are kept only where they explain the failure of its sign-off run
s14 or where g3 has no figure yet, and are named as g1's.

Timing budget
~~~~~~~~~~~~~

The constraints take the period from ``CORE_PERIOD_NS`` (0.83333), and the
setup uncertainty is 3% of it rounded up to 0.01 ps, 25.00 ps. That leaves
808.3 ps for a register-to-register path (1.0: 913.0 ps), 104.6 ps less than
in 1.0. A path whose gates and wires stay therefore keeps its s7 slack less
104.6 ps, which the tables call "same gates". The crossings and reset ports
are bounded by 833 ps and keep +72.2 ps (s7: +180.2 ps into
``u_regs.count_q``) and +342 ps. At SS, 478 of the 46,065 timed endpoints of
s7 had less than 104.6 ps:

===========================================  =======  ==========  ==================================
Path group (endpoints)                       s7       Same gates  Grade
===========================================  =======  ==========  ==================================
Encoder writes into the write buffer (123)   +22.0    -82.6       fewer hold buffers at the pins
Zone luminance multiply (12)                 +30.3    -74.3       faster adders, SLVT
Stage 3 aging gain (61)                      +34.7    -69.9       faster adders, SLVT
Stages 4 to 6 of the apply (153)             +39.1    -65.5       faster adders, SLVT
Stress update interpolation (59)             +41.4    -63.2       SLVT
Plane gain and offset interpolation (35)     +48.7    -55.9       SLVT
Node row reads (29)                          +60.5    -44.1       SLVT
Encoder abort and clear, other control (6)   +70.6    -34.0       SLVT
===========================================  =======  ==========  ==================================

The grade's synthesis runs at high effort, which builds the sums of products
of these groups for speed (the worst estimated slack of the probe went from
-131 ps at the default effort to -110 ps), and the repairs of placement, the
clock tree and routing are free to use SLVT, as in 1.0. The last repair of
the routed database keeps a larger hold margin (Clock tree and macro taps),
and the floorplan copies the signal pins of 1.0 from its floorplan. No other
setting of the flow changes for the grade.

The probe alone does not show that SLVT closes these groups. It already
mapped 11% of its cells to SLVT and still ended at -110 ps, with
``u_planes.plane_gain`` at -127 ps, and the gain of SLVT applies only to gates
that are not yet SLVT. Each group is therefore held to figures of the layout.
After the detailed placement stage and its repair every group keeps setup of 0
or more at SS with ideal clocks, and after routing the sign-off setup at SS is
0 or more. Should a group stay short at placement, the first fallback is
useful skew within the 80 ps skew limit, and the second an SLVT share above
20%, up to the 32% limit. Neither fallback was needed. The released layout
meets both bounds in every group, with 8.0% SLVT after detailed placement and
10.2% at the end (run g3, worst slack in ps, placed with ideal clocks and
estimated wires, final with the extraction):

==================================================  ==========  ==========  ==========
Path group                                          Placed, SS  Final, SS   Final, FF
==================================================  ==========  ==========  ==========
Encoder writes into the write buffer                +109.5      +28.8       +10.5
Zone luminance multiply                             +29.9       +42.3       +104.4
Stage 3 aging gain                                  +36.3       +39.8       +75.3
Stages 4 to 6 of the apply                          +38.6       +27.6       +10.1
Stress update interpolation                         +30.2       +26.6       +41.7
Plane gain and offset interpolation                 +35.6       +21.7       +55.8
Node row reads                                      +33.6       +46.7       +225.1
Encoder abort and clear, every encoder register     +48.5       +54.7       +10.2
==================================================  ==========  ==========  ==========

Setup is taken at SS and hold at FF. On its own extraction the sign-off
command gives g3 +21.1 ps of setup at SS, at ``u_planes.plane_gain[10]``, and
+7.5 ps of hold at FF, at a write pin of ``u_aging.u_table[3]``, and its slack
check passes all 36 items (run t3).

The ports keep their external delays in absolute time from the mean clock
arrival, and the time inside is the period less the external delay and the
setup uncertainty. Against it stand the port buffers and wire, the hold delay
of an input, the clock-to-output of an output, the offset of the register from
the mean and the clock OCV. The used time is the budget of s7 less its slack
(SS, ps):

=====================================  ========  ==========  ======  =========  ======
Ports                                  External  Inside 1.0  Inside  Used (s7)  Left
=====================================  ========  ==========  ======  =========  ======
``pix_in_*`` into stage 0              375       537.9       433.3   329.3      +104.0
``pix_out_*`` from stage 11            375       537.9       433.3   155.7      +277.6
``str_rd_*``, ``node_rd_*`` data       470       443.0       338.3   231.1      +107.2
``str_wr_ready`` to the drain gates    470       443.0       338.3   332.6      +5.7
``str_wr_*`` outputs                   470       443.0       338.3   274.7      +63.6
``str_rd_ready``, ``node_rd_ready``    470       443.0       338.3   208.6      +129.7
``ahb_*`` in, out (``fab_clk``)        1,800     2,080       2,080   587, 209   same
=====================================  ========  ==========  ======  =========  ======

The north data inputs spend most of their time on four or five BUFx2 that the
minimum delay of zero needs at FF whatever the period (s7). ``str_wr_ready``
passes its input buffer and three gates into the enable of the drain's clock
gate ``u_enc.u_gate_queue0`` and keeps only 5.7 ps with the same gates. The
enable of each ``word0`` gate of the decoder keeps +20.5 ps in the same way
(Paths through the SRAMs). Both are checked at the clock pin of the gate,
which runs ahead of the register mean by the tree below the gate, so every ps
of tree added below these gates comes off both slacks. The flow sets no bound
on that tree. The sign-off command times each enable with a clock gating
setup check at the gate's own clock pin, at SS as at the other corners, so
the tree below the gate is counted as built. Of the 338.3 ps inside for
``str_wr_ready``, the three gates took 120.5 ps in s7, 82.4 ps of it in two
LVT gates, and the repair is free to swap those two to SLVT, which gives back
about 15 ps. The minimum budgets and the shift mode at 100 MHz are unchanged.

In g3 the enable of ``u_gate_queue0`` keeps +46.4 ps from ``str_wr_ready``
at SS, which is also the worst path from the port, and the enables of the
``word0`` gates keep +96.4 to +131.4 ps. The gates' clocks run 59 to 81 ps
ahead of the register mean. Their leaves lie 56 to 81 ps below them on
average, behind one buffer at five gates and two at the other four (run g3).
The gating setup check of run t3 reads +47.1 ps at ``u_gate_queue0`` and
+102.0 to +137.0 ps at the ``word0`` gates at SS. In t3 the path from the
port passes its input buffer and four gates, all SLVT.

The drain's queue of release 1.5 replaced ``u_gate_queue0``. ``str_wr_ready``
now reaches the enables of the port register's gate ``u_enc.u_gate_out`` and
of the 32 queue entry gates (``u_enc.g_queue[i].u_gate_entry``) and the queue
count. With the flow's extraction of run n5 it keeps +46.7 ps at SS to
``u_enc.queue_count[5]`` and +58.9 ps to an entry gate on 1.0, and +35.6 ps
to an entry gate on the grade, where that is the worst path from the port.

Paths through the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

All three SRAM views give 218 ps from ``clk`` to ``rd_out`` and 50 ps of setup
and of hold on every input, whatever the slew and load. The delay arcs of the
macros are derated by 0.90 and 1.10, so read data leaves 196.2 to 239.8 ps
after the macro clock, and the checks enter at 50 ps (as in the paths of s7).
A write has 833.33 - 25 - 50 - 14 = 744.3 ps from its launching register to a
macro clocked at the mean, and a read leaves 833.33 - 25 - 239.8 - 14 - 23 =
531.5 ps behind it, less the time by which the macro's tap is late. The 14 ps
are clock OCV (26.6 ps on the worst path of s7, 12.8 ps of it given back for
the shared trunk), which grows to about 16.7 ps at the limit of 350 ps of
insertion, and 23 ps is the setup of the flop (15 to 26 ps in s7). Hold keeps
data at a macro pin until about 67 ps after its clock at FF, the worst corner
(50 ps of hold, 8 ps of uncertainty and about 9 ps of clock OCV), and 657 of
the 2,020 hold buffers of 1.0 sit at macro pins. Apart from the encoder writes of
the first table, the writes into the tables and node rows keep +413.0 and
+90.2 ps with the same gates and the other paths of the codec buffers more
than +150 ps. These figures are estimates.

Each decoder core serves its two contexts in alternate cycles, and the pointer
and ``k`` of a context go round two single-cycle stages. In stage A the
161-bit window of the issuing context (``word1[32:0]`` above ``word0``) is
shifted right by its 7-bit pointer to 33 bits, while three candidate ends (a
code without its ones, a raw sample, an escape) are added from the pointer,
``k`` and the chunk flag. In stage B the count of leading ones (up to 15) and
the escape choose the end, ``k`` follows the parameter rule, and bit 7 of the
end enables the ``word0`` clock gate of the context and decides the request.
Pointer and ``k`` are written at the end of stage B, and the context issues
again in the next cycle, so each stage must fit in one period. The suffix and
the prediction follow in stages C and D and do not feed back. In s7 the loop
kept +136.1 ps in stage A (``b_bits``), +132.1 ps into ``k_param`` and +125.1
ps into the ``word0`` gate enable. With the same gates that is +31.5, +27.5
and +20.5 ps, and the loop fits without SLVT.

The aging read and the three multiplies keep the stages of the RTL, and the
latency stays at 12 cycles. Stage 1 registers the address, the fraction and
the enables beside the tables, the macro samples the address at the end of
stage 1, and its read data is the stage 2 register:

=======  ===================================================  =======  ==========  ========
Stage    Work                                                 s7       Same gates  g3
=======  ===================================================  =======  ==========  ========
1        address, fraction and enables beside the tables      +369.1   +264.5      -
2        table read, writes into the macro pins               +517.6   +413.0      -
3        slope x fraction, plus value x 256 + 128, clamp      +34.7    -69.9       +39.8
4, 5     aging gain x plane gain, two 16 x 9 halves, sum      +50.7    -53.9       -
6        pixel x product, two 34 x 6 halves, offset           +39.1    -65.5       +27.6
7        sum of the two halves, floor shift                   +175.7   +71.1       +104.3
8        clamp or bypass                                      +400.6   +296.0      +235.4
=======  ===================================================  =======  ==========  ========

Stage 3 starts at the macro output and has the 531.5 ps above for the signed
product of the slope and the zero-extended fraction (16 by 9 bits), the 26-bit
sum and the clamp. The probe builds the sum of products in 463.6 ps without
OCV, 487 ps with it, which would leave about +44 ps, while the gates of 1.0
leave -69.9 ps. Stage 3 is therefore the first place for SLVT, and the placed
layout decides between the two. Stages 4 to 6 lack 54 to 66 ps with the same
gates, 6 to 8% of their logic. Stages 7 and 8 keep +71.1 and +296.0 ps with
the same gates, so neither is in the first table. The column g3 gives the
worst setup at SS of the final layout, and its row 6 holds the worst of
stages 4 to 6, which lies in stage 6 (run g3).

SLVT allocation
~~~~~~~~~~~~~~~

At SS an SLVT gate is about 18% faster than LVT and 38% faster than RVT
(AND2x2, A to Y rising, at 10 ps and 2.88 fF, 22.0, 26.9 and 35.4 ps), which
covers the 4 to 12% that the groups of the first table lack. SLVT goes to their critical cones
and, as in 1.0, to the clock buffers. 1.0 ended at 6.9% (4,952 of 72,218
cells, of which 1,168 clock buffers, 3,197 from synthesis and 586 from
repair). The probe maps 11.0% of its 66,573 cells to SLVT. 1.0 mapped 7.8% at
synthesis, 5,082 of the 65,115 cells of its released netlist, and 3,197 of
them were still SLVT at the end. The probe's worst paths are the plane
interpolation into
``u_planes.plane_gain`` (-127 ps) and the reset fan-out into ``u_regs``
(-131 ps), a net that placement repair buffers and that kept +195.4 ps in s7. We
plan for at most 20% of about 74,000 placed cells (the cells of the probe and
the 7,100 that layout added in 1.0), 12 points below the 32% limit. Flops and
clock gates come in LVT only, and hold buffers stay RVT. The grade's
synthesis mapped 8.2% (5,398 of 65,984 cells). The released layout holds
8.0% SLVT of 70,282 cells after detailed placement and 10.2% of 74,104 cells
at the end (run g3).

At FF an SLVT gate is only 14% faster than LVT and 29% faster than RVT (12.8,
14.8 and 18.1 ps at the same point). The hold-critical endpoints of 1.0 are the macro pins (+3.2
ps at worst in s7), the port registers and the scan paths. No group but the
write buffer ends there, and it takes no SLVT. The repair fixes setup before
hold, as in 1.0, and the hold repair pads every end that has less than 5 ps
at FF, with a larger margin in the grade's last repair (Clock tree and macro
taps).

SLVT leaks about ten times as much as LVT in the TT Liberty of the kit (a
median of 10.1 over 93 cells, AND2x2 1.46 nW in LVT and 14.87 nW in SLVT). In
the idle run of w3 the SLVT cells drew 0.105 mW of the 0.186 mW of leakage,
21.2 nW a cell against 2.5 nW for an LVT cell (0.076 mW over 30,104 LVT
cells, while the 37,162 RVT cells drew 0.005 mW). A cell moved to SLVT thus
adds 18.7 nW at idle, and 13.3 nW under load, where the full-load run of w3
gives 15.7 nW an SLVT cell and 2.3 nW an LVT cell. For the same workloads at the clock of the
grade the dynamic power of 1.0 scales by 1,200 / 1,062.5. At the 32% limit
(23,700 SLVT cells) idle becomes 1.350 + 0.54 = 1.89 mW and full load
29.37 + 0.40 = 29.77 mW, an idle share of 6.3% (5.8% at 20%) against 15%, and
the 60 Hz share is 53.7% against 58%. The power ratios do not bound the SLVT
share.

Clock tree and macro taps
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in 1.0. Its limits are absolute, but OCV costs about 1 ps
of setup per 10 ps of insertion below the shared trunk, and the grade aims at
the tree of 1.0. The column 1.0 comes from the project check of s7, with the
taps from the flow's final report of the same layout. The column g3 comes
from the flow's final report of g3, with the taps from the group timing of
its final layout (run g3). All figures are at SS:

=================================  =================  =================================  =========================
Item                               1.0                Grade                              g3
=================================  =================  =================================  =========================
Core insertion delay               288.4 ps           350 ps, aim 300 ps                 311.6 ps, mean 280.3 ps
Register skew                      56.0 ps            80 ps, aim 60 ps                   54.6 ps
Port registers from the mean       27.1 ps            aim 30 ps, bar 41.7 ps             31.3 ps, 9 of 429 over 30
Aging table and node row taps      -15.5 to +1.4 ps   0, within 10 ps at the tree stage  -15.3 to +2.2 ps
Codec buffer taps                  -15.9 and +0.3 ps  0, within 10 ps at the tree stage  -11.7 and -10.7 ps
=================================  =================  =================================  =========================

The flow's report takes each arrival midway between early and late. The
project's clock tree check takes the latest late and the earliest early
arrival instead, so it reads insertion and skew higher than the report. It
has not run on g3, and the project checks of the release run s15 give its
figures. The report already puts the latest register 11.6 ps past the aim of
300 ps, within the limit of 350 ps. The port registers of g3 sit up to
31.3 ps from the mean, at ``u_enc.str_wr_data[88]``, and 9 of the 429 lie
beyond 30 ps. That is over the 30 ps at which 1.0's plan aimed and within the
bar of sign-off's clock check, 5% of the period or 41.7 ps. At FF the worst
is 26.4 ps.

The flow hangs each SRAM's clock pin, through a buffer of its own, on a net
of the ungated tree. At the clock tree stage, on placement estimates, it
tries the five nets that its estimate ranks nearest the register mean and
keeps the first that brings the pin within 10 ps of it, or else the best of
the five. No bound holds the taps after that stage. The read budgets above
are therefore taken with the offset that the layout gives each tap, and the
sign-off command's setup check at SS times each read and write with its tap
where it lies. A tap that is late comes off the read behind it, and an early
one off the writes into it. In g3 the aging tables lie at -7.0 to +2.2 ps at
SS, the latest being ``u_aging.u_table[3]``, the node rows at -15.3 to
-7.9 ps, the read buffer at -11.7 ps and the write buffer at -10.7 ps. Stage
3 keeps +39.8 ps and the node row reads +46.7 ps at SS (run g3). A tap 30 ps
early would give the reads of the aging tables and node rows 30 ps, take
30 ps from their writes (+383.0 and +60.2 ps left) and give their write pins
about 20 ps of hold at FF, where the insertion is 0.66 of that at SS (177.1
against 268.0 ps). The flow has no setting for such a tap, and g3 does not
need one.

The worst setup path of s7 ran from the ``pending_valid`` of an emitter
through the round-robin pick and the write mux into
``u_enc.u_wrbuf.u_mem/wd_in[33]``, where five BUFx2 hold buffers took 158.1 ps
and left +22.0 ps. Without them it keeps +75.5 ps with the same gates. They
serve the short path of the pin from ``pending_value[33]``, which kept +39.4
ps of hold at FF. About 36 ps at FF was needed, three buffers, and three at
the pin would leave the select path 8 ps short. The address pins are alike.
Five of eight carry two or three hold buffers for the short path from
``header_slot`` and keep +50 to +56 ps of hold at FF, while the select path
reaches them with +30.7 ps at worst.

The flow aims the tap of the write buffer at the mean, as every tap. The select path then
has 833.33 + 253.3 + 12.8 - 25 - 50 - 278.7 = 745.7 ps from its launching clock
pin with the arrivals of s7, for the 670.3 ps that the logic of 1.0 took,
which leaves 75.4 ps for hold delay at SS. The hold repair runs after the
setup repair of the clock tree stage and pads ends under its 5 ps margin, so
the short path needs 41 ps at FF. No count of BUFx2 at the pin gives both.
Two give 29 to 34 ps at FF, 2 to 7 ps short, and three cost 83 to 95 ps at
SS, 8 to 20 ps more than the select path has. The address pins are tighter,
at -73.9 ps with the same gates. The flow sets no rule on where the hold
delay goes. Its hold repair chooses between the pin and the nets of the
pending words and slot registers ahead of the muxes (8 sources, 37 data
pins), and the repairs may give the pick and write-select cone SLVT. A tap
early enough for the 41 ps at FF, 62 ps at SS, would leave the select path
+13.5 ps instead of +75.5 ps, which is why no such tap is planned.

Each of the 138 input pins of the write buffer (128 ``wd_in``, 8 ``addr_in``,
``we_in`` and ``ce_in``), the 123 endpoints of the first table among them, is
held on its own to setup of 0 or more at SS and hold of 0 or more at FF, and
reported with the hold buffers in its fan-in. Sign-off's extraction reads
these pins worse at FF than the flow's. On g1 the gap was about 6 ps, and
run s14 missed hold at ``wd_in[100]`` by 0.8 ps and at ``wd_in[87]`` and
``wd_in[104]`` by 0.3 ps, on short paths from ``pending_value`` with no hold
buffer, where the flow's extraction had read +5.1 ps (run g1, kept here for
that failure). Since commit 8c400df the last repair of the routed database
therefore pads every end under 10 ps of hold for the grade, against 5 ps
before. On g3 it added 251 hold buffers and left setup at +21.6 ps in the
flow.

=========================================  =======  =============
Write buffer pins of g3, worst slack (ps)  Flow     Sign-off (t3)
=========================================  =======  =============
Setup of the 128 ``wd_in`` at SS           +28.8    +35.5
Hold of the 128 ``wd_in`` at FF            +10.5    +8.6
Setup of the 8 ``addr_in`` at SS           +96.2    +106.9
Hold of the 8 ``addr_in`` at FF            +25.3    +22.4
=========================================  =======  =============

The flow places the tap 10.7 ps early at SS and 3.0 ps early at FF. With its
extraction the worst setup lies at ``wd_in[98]``, behind two hold buffers,
and the worst hold at ``wd_in[106]``, behind none. Of the 138 pins, 26 have
no hold buffer in their fan-in, among them every address pin, 86 have one to
three and 26 have four to seven (run g3). At each pin sign-off reads hold at
FF 1.2 to 4.7 ps lower than the flow and setup at SS 5 to 12 ps higher
(run t3).

IR drop
~~~~~~~

The grid, the package model and the feed points stay as in 1.0.
With a fixed grid and fixed sources the static drop grows with the current.
The sign-off IR check takes its power from the whole ``test=workload`` run on
the final netlist, about 18.9 us in 1.0, and not from the eight-line video
window of the power table. Its standard cells therefore draw less than the
full load of the power ratios, 21.42 against 26.00 mW of dynamic power in
1.0. We scale each part of the sign-off power of s7 at TT:

=====================================  ========  ===============  ========
Part                                   s7 (mW)   Scaling          Grade
=====================================  ========  ===============  ========
Standard cells, dynamic                21.42     1,200 / 1,062.5  24.19
Standard cells, leakage                0.15      SLVT at 32%      0.40
SRAM views, clock energy               25.71     1,200 / 1,062.5  29.04
SRAM views, pin switching              0.09      1,200 / 1,062.5  0.10
SRAM views, leakage                    1.16      none             1.16
Macro estimates                        12.40     grade figures    14.04
Total                                  60.93                      68.93
=====================================  ========  ===============  ========

The drop on VDD goes from 1.54% (10.8 mV) to about 1.74% (12.2 mV), and on VSS
from 1.16% to 1.31%, against 2% (14 mV) a rail. At the full load of the video
window instead, 29.37 mW of dynamic cell power, the total is 74.11 mW and the
drops about 1.87% and 1.41%, which leaves 0.13% on VDD. Both are estimates,
since the typical-only macro figures make 64% of the power. On g1 the
sign-off IR check read 1.74% (12.2 mV) on VDD and 1.31% (9.1 mV) on VSS at
68.4 mW (run s14). On g3 it read 1.74% (12.2 mV) at 68.96 mW (run t4), and
the release run s15 signed the grade off with the same drop at 69.0 mW, as
recorded in ``runs/12-grade-1200.rst``. Should a run of
the grade read above 2%, the worst point will again be
at the node rows in the northeast corner, and the first change is to halve the
pitch of the M8 and M9 straps there, which takes no signal track.

Macro placement
~~~~~~~~~~~~~~~

The outline, pins and pin order are kept, and so are the places of the nine
macros. The area is that of the grade's high-effort netlist, 11,251.8 um2 of
cells (1.0: 11,081.0 um2) and 12,806.9 um2 after the scan swap of its 21,332
flops (1,555.1 um2, 1.0: 1,551.0 um2). With the 5,296.9 um2 of the macros
they start at 53.5% of the core (1.0: 53.0%). The floorplan check holds the
start to 53% within 1.5 points either way. In the release run s15 it read
53.5% at global placement, detailed placement and the final database. At
detailed placement it failed on its own scan chain walk, whose limit commit
c6ec141 raised, and run s17 passed it at all three stages on the same
build. Each macro already sits where its
data enters or leaves:

- The codec buffers and the node rows stand under the pins of their streams
  on the north edge. A move would lengthen port paths that keep 107.2 ps,
  63.6 ps and 5.7 ps.
- The aging tables stand on the south edge between the pixel input and the
  apply. Their tight path is the stage 3 logic behind the read, not wire, and
  a move east would give stage 4 what it takes from the address of stage 1.
- Rows are used in turn, and the node row with the least slack (row 2, the
  southern one, +60.5 ps against +104.5 ps for row 0 in s7) sets the read
  path. Another stacking would move that row but not remove it.

Compact derivative
------------------

The compact derivative (level ``spittal_osc_compact``) is the function of
release 1.1, ``STRESS_SAT`` included, at the slice's own 1.0625 GHz, on a
smaller outline. About 14% of the cells of 1.1 belong to two addressed flop
arrays of the codec with wide read multiplexers: the encoder's segment delay
(64 entries of 64 bits, read through a 64:1 multiplexer) and the decoder's
stress FIFO (32 entries of 64 bits, read through a 32:1 multiplexer). The
derivative keeps both in small single-port SRAM macros of the platform,
``fakeram_32x46`` (32 words of 46 bits, 6.08 x 11.2 um), behind the wrapper
``osc_sram_32x46``. The ports, and the edge and order of every pin, are those
of release 1.0, and the core clock still enters at the southwest corner. The
pin positions and the outline are the derivative's own. Its sources are
release 1.1's with one more patch, ``compact/derivative.patch``.

Both new buffers are exact replacements at their ports: every register that
reads them sees in every cycle what it saw in 1.1. The latency therefore
stays at 12 cycles, a line takes 1,920 cycles, and every budget of the codec
(the FIFO's 32 pixels ahead, the stall budget of a line, the request slack,
the write stall tolerance and the credit of 448) holds as derived above,
since none of them changes its cycle counts. The unit tests compare each
buffer with the flop array of 1.1 cycle by cycle in random traffic.

Arrays that move
~~~~~~~~~~~~~~~~

Only arrays that are written and read at most once a pixel, at one address
each, can live in a single-port macro with one access a cycle:

======================  ================  =============  ============================
Array                   Size              Access         Derivative
======================  ================  =============  ============================
segment delay           64 x 64 bits      1 write, 1     three macros, 32 words
                                          read a pixel   of two pixels
stress FIFO             32 x 64 bits      1 write, 1     three macros, 16 of 32
                                          read a pixel   words of two pixels
decoder prefetch        8 x 128 bits      up to 4 reads  flops
                                          a cycle
emitter partial and     16 x 128 bits     each context   flops
pending words                             every second
                                          cycle
write port queue        32 x 128 bits     1 write, 1     flops
                                          read a cycle
======================  ================  =============  ============================

The prefetch serves the words of four cores in one cycle, and each of the
eight emitter contexts shifts its partial word and hands on its pending word
every second cycle, so neither fits one access a cycle. The write port queue
can be written and read in the same cycle, which a single port cannot do.

A macro word holds two pixels, 128 bits, in three macros side by side (138
bits, the top 10 written as zero). With two pixels a word, one write and one
read serve two pixels, so a single port carries both streams at one pixel a
cycle. Each buffer gates its macros' clock with a clock gate of its own,
enabled only in a cycle with an access, because every clock edge costs a
macro 1.345 pJ.

Segment delay
~~~~~~~~~~~~~

Word ``j`` holds pixels ``2j`` (bits 63:0) and ``2j + 1`` (bits 127:64) of a
segment. The length pass writes a pixel's four residuals at stage 2:

- An even pixel waits in a staging register. With its odd partner at stage
  2 the pair is written to word ``x[5:1]``.
- A read takes the port first. A write that meets a read waits one cycle in
  a pending register. The cycle after an even read never reads, so the
  pending write always goes then, and the next even pixel may load the
  staging register at the same edge.

The emitters read a pixel per cycle from the start of a segment, once its raw
decision is known, and never stall inside a segment. A synchronous read needs
a read-ahead: a 128-bit ahead register holds the word of the pair that the
emitters read next, and ``sk_residual`` loads its half on ``read_go`` exactly
as in 1.1. The read of the following word is issued in the cycle of the even
``read_go``, so its data reaches the ahead register at the edge where the odd
pixel leaves it. At the end of a segment, and of a line, the next word may
not have been written yet, because ``pix_in_valid`` can have gaps. That
read-ahead waits until the word has been written, which is at least 62
pixels before the segment's raw decision, so the emitters never wait for it.

Hazards:

- A read and a write on one word: a pair is written only after its odd pixel
  has passed stage 2, and read only after the raw decision of its segment,
  which follows the segment's last write.
- Segment ``k + 1`` over segment ``k``: in 1.1 pixel ``x`` is read no later
  than pixel ``x + 64`` is written. The derivative reads word ``j`` from the
  macros in the cycle of the even ``read_go`` of word ``j - 1``, at least two
  cycles before the odd pixel of word ``j`` is read, and writes it with its
  odd pixel or one cycle later, so the read still comes first. Where both
  fall in one cycle the read takes the port and the write waits.
- A gap in ``pix_in_valid`` stops the writes and the staging register holds.
  The end of a line or frame needs nothing, since every line has an even
  number of pixels.
- A frame abandoned on a header error or an overflow clears the encoder one
  cycle after the abort. The staging, pending and ahead state and the record
  of written words are dropped with it, a read in flight is cancelled, and
  the next frame starts at word 0 of its first line.
- A reset of the core domain clears the same state, with priority over any
  access. The fabric domain does not reach the encoder.
- A read-ahead that waits for a word needs no clock of its own: it waits
  for a write, which comes with the unit clock running.
- No word is read before it has been written since reset, because the
  read-ahead waits for the write of each word, so no unknown value reaches a
  control path.

Stress FIFO
~~~~~~~~~~~

The FIFO keeps its ports, counters and reservation: at most 32 pixels are
issued and not yet popped, and the head register ``fifo_data`` shows the
oldest pixel with ``fifo_valid``. Pixel number ``s`` (the write count) lies in
word ``s[4:1]``. Every pixel is written to the macros in pairs, through a
staging register for the even pixel, and the pair write takes the port in
the cycle of its odd pixel. Behind the head register a read-ahead of four
pixel slots holds the next pixels in order, pixel ``s`` in slot ``s[1:0]``. The read-ahead is refilled in order by pair reads from the macros (one pixel
when the next one is odd), and, for a pixel not yet in the macros (in the
staging register, or being pushed), by a path from that register. A read is
issued when its pixels fit the read-ahead after this cycle's pop, and a read
that meets a pair write goes one cycle later. Writes come at most every
second cycle, and a read refills two slots, so four slots cover the delayed
read with a pop every cycle and the head never waits while 1.1's FIFO would
have data.
While the FIFO holds no more pixels than its flops, nothing is read from the
macros, and a pixel pushed into an empty FIFO is at the head in the next
cycle, as in 1.1.

The head register, the read-ahead and the macros are clocked from the core clock
through gates of their own, not from the decoder's unit clock, because after
a header stop or a starved decoder the unit clock stops while stage 1 still
pops a pixel every cycle. The unit's activity flag stays high while a pending
write needs the unit clock.

Cases:

- A decoder stall between an even and an odd pixel leaves the even pixel in
  the staging register, from which the read-ahead takes it when the FIFO
  drains to it.
- An underflow needs nothing: the consumer pops only a valid head, as in 1.1.
- ``DEC_RESTART``, a header error with its stop, and the end of a line or
  frame behave as in 1.1. The restart clears the counters, the staging and
  pending registers and the queue in the cycle after it, as it clears the 1.1
  counters, and a macro read in flight is cancelled, so its data never
  enters the empty FIFO.
- A reset of the core domain clears the same state. An access in the first
  cycle after a reset or a restart sees an empty FIFO.
- A word is read only when the read-ahead needs a pixel that was written to
  it since the last reset or restart, so no unknown macro output reaches
  ``fifo_valid`` or any control register.

Paths at the macros
~~~~~~~~~~~~~~~~~~~

The view of ``fakeram_32x46`` gives 218 ps from ``clk`` to ``rd_out`` and
50 ps of setup and hold, as the other macros, and is typical only, so its
arcs carry the 10% derate. At 941.18 ps a write has 941.18 - 28.23 - 50 - 14
= 848.9 ps from its launching register to a macro clocked at the mean, and a
read leaves 941.18 - 28.23 - 239.8 - 14 - 23 = 636.2 ps behind the macro
(14 ps of clock OCV and 23 ps of flop setup, as derived for the grade). The
read data of both buffers goes straight into a register (the ahead register,
the read-ahead), so the read paths keep most of that. Each buffer's clock gate is
a sink of the register tree, and the tree builder balances the branch behind
it with the registers, so the six macro clock pins come near the register
mean. The plan allows 40 ps either way, for which the hold buffers below are
counted. The clock tree stage reports each macro's arrival against the mean.
In the first layout run k1 the six pins came 10.6 to 22.2 ps before the
mean (SS and FF), which takes that much from the writes' setup and adds it
to the reads'.

Hold keeps data at a macro pin until about 67 ps after its clock at FF, and
a macro clock later than the mean adds its lag to that, so the hold buffers
of these pins are planned as at the other macros, five per input. The grade needed a
flow hold margin of 10 ps at the write buffer, because sign-off's extraction
read those pins up to 6 ps worse than the flow's. For the derivative the
margin of the last hold repair is taken from a correlation of the flow's
extraction with sign-off's over the worst few hundred hold endpoints at FF
and setup endpoints at SS of a routed database, and the distribution is
recorded in the run records.

Area and outline
~~~~~~~~~~~~~~~~

The derivative's synthesis (the release 1.0 script on the patched sources)
gives the outline. The first outline was sized before the write drain's
queue:

==============================  ============  ============
Item                            First         With queue
==============================  ============  ============
Synthesized cells               57,163        62,101
Flops                           15,789        19,643
Cells (um2)                     9,107         10,445
Scan swap (um2)                 1,151         1,432
Macros (um2)                    5,705         5,705
Start (um2)                     15,963        17,582
==============================  ============  ============

The two arrays of 1.1 had 6,144 flops and 96 clock gates. The derivative
adds 594 flops (staging, pending, ahead, read-ahead and their control) and 12
clock gates, and each new macro is 6.08 x 11.2 = 68.1 um2. Its first die
goal of 31,900 um2, 10% under release 1.0's first die, held a 3:2 core of
30,346 um2, which at 53% takes 16,083 um2. The queue adds 3,854 flops and
1,619 um2 to the start, which at 53% needs 3,055 um2 more outline, so the
goal is 34,950 um2.

A 3:2 core of 17,582 / 0.53 = 33,174 um2 in whole sites (0.054 um) and rows
(0.27 um) is 223.02 x 148.77 um (4,130 sites, 551 rows, 1.499:1), 33,179 um2,
and the start fills 53.0% of it. The die is 227.34 x 153.09 um, 34,804 um2,
0.4% under the goal. Its width keeps nine columns of bumps (which need
216.0 um), and so 27 bumps a rail, as on 1.0's die. This outline is frozen
with the derivative's RTL.

Macro placement
~~~~~~~~~~~~~~~

The nine macros of 1.0 keep their places relative to the core: the codec
buffers against the north edge, the node rows in the northeast corner, the
aging tables in two pairs on the south edge. Each new buffer is a column of
its three macros, 1.08 um apart like the node rows:

- The segment delay stands between the length pass and the emitters, about
  36% of the core's width from the west edge and up to 80% of its height,
  with its pins east toward the emitters, which read it every cycle.
- The stress FIFO stands above the aging tables at half the core's width,
  beside stage 1 of the stress update and its aging address register, with
  its pins west toward the decoder cores that write it.

Each has a pin channel of 5.4 um kept free in global placement for its hold
buffers. The pins keep release 1.0's edges and order: each pin of 1.0's
floorplan moves along its edge in proportion to the edge's new length, to the
nearest track and at least two tracks past the pin before it. The bumps keep
the 25 um lattice centred on the new die, so each rail has fewer points, and
the grid keeps its layers and pitches.

Power and drop
~~~~~~~~~~~~~~

The platform's small macros draw 1.345 pJ on each clock edge, rising and
falling, so 2.69 pJ in each cycle in which they are clocked, and 129 uW of
leakage, whatever their size. Release 1.0's nine ungated macros bear this
out: 9 x 2.69 pJ x 1.0625 GHz = 25.72 mW, the clock energy of their views in
s7. A buffer's three macros are clocked once for each pixel that passes (a
pair write every two pixels and a pair read every two), so a buffer moving a
pixel every cycle draws 3 x 2.69 pJ x 1.0625 GHz = 8.57 mW, 8.19 mW over the
1,920 busy cycles of a 2,010-cycle line. The FIFO writes every pixel but
skips the read of pixels that reach the head from its flops, which happens
only while it holds four pixels or fewer. The decoder runs every frame and
the encoder only on update frames:

========================  ===========  ============  =========  =========
Load                      Segment      Stress FIFO   Leakage    Six
                          delay (mW)   (mW)          (mW)       macros
========================  ===========  ============  =========  =========
8K 120 Hz, update frame   8.19         8.19          0.77       17.15
8K 60 Hz, updates         4.10         4.10          0.77       8.97
Idle                      0            0             0.77       0.77
========================  ===========  ============  =========  =========

The nine macros of 1.0 are clocked every cycle and stay at 26.9 mW by their
views at every load, so the macros come to about 44.1, 35.9 and 27.7 mW
against 26.9 mW in 1.1. The power ratios count standard cells only. The
cells lose the 6,144 flops, whose entry clocks switched once every 32 or 64
pixels, and the read multiplexers, which switched at every read. Both ratios
should stay near 1.1's (5.4% idle, 53.4% at 60 Hz), and the run records give
the measured figures beside 1.1's 26.32, 14.07 and 1.42 mW of cells.

Sign-off adds the six macros from their views to its power, beside the
estimates of the nine. At 1.1's 61.0 mW the drop was 1.54% on the worst
rail. With the six macros at full load and about 3 mW less in the cells,
the total is about 75 mW, and the drop scales to about 1.9% with the same
27 bumps a rail over a die 11% smaller, which leaves little of the 2%. The
first routed database's sign-off IR check decides. Should it read above 2%,
the worst point lies under the node rows or the new columns, and the first
change is to halve the pitch of the M8 and M9 straps there.

Scan and gating
~~~~~~~~~~~~~~~

The macros are not scanned, and their clock gates open in ``test_mode`` as
every gate does. The registers around them (staging, pending, ahead and
queue) are ordinary flops behind clock gates, swapped and stitched like the
rest into the eight chains, which become shorter by the flops removed. Every
removed flop was gated, and every added one is, so the gated share stays
near 1.1's 99.7%.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 656376b, which adds
``compact/derivative.patch``. The outline is the one derived above, a core
of 223.02 x 148.77 um in a die of 227.34 x 153.09 um (34,804 um2), frozen
again with the write drain's queue at commit 8e6e507. The first outline was
212.814 x 141.75 um of core in a die of 31,717 um2. From there on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.
