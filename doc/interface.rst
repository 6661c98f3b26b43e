Spittal-OSC interface
=====================

This note gives what is seen at the ports and in the registers, with the
outcome wherever two requests can meet on one address or resource. The
arithmetic and the stress stream format are in ``doc/spec.rst``.

Ports
-----

All core-clock ports are registered at their edge. Budgets count from the mean
clock arrival at the port registers.

=================  ===  =====  ========  ==========================================
Port               Dir  Width  Clock     Use
=================  ===  =====  ========  ==========================================
core_clk           in   1      -         core clock, 1.0625 GHz, southwest corner
core_rst_n         in   1      async     core reset, active low
fab_clk            in   1      -         fabric clock, 250 MHz
fab_rst_n          in   1      async     fabric reset, active low
pix_in_valid       in   1      core_clk  pixel present
pix_in_data        in   48     core_clk  R [11:0], G [23:12], B [35:24], W [47:36]
pix_in_sol         in   1      core_clk  first pixel of a line
pix_in_sof         in   1      core_clk  first pixel of a frame
pix_out_valid      out  1      core_clk  pixel present, 12 cycles after input
pix_out_data       out  48     core_clk  compensated pixel
pix_out_sol        out  1      core_clk  delayed ``pix_in_sol``
pix_out_sof        out  1      core_clk  delayed ``pix_in_sof``
str_rd_valid       in   1      core_clk  compressed stress word offered
str_rd_data        in   128    core_clk  stream word
str_rd_ready       out  1      core_clk  word taken when valid and ready
str_wr_valid       out  1      core_clk  compressed stress word offered
str_wr_data        out  128    core_clk  stream word
str_wr_ready       in   1      core_clk  word taken when valid and ready
node_rd_valid      in   1      core_clk  plane node offered
node_rd_data       in   64     core_clk  one node, 16 bits per color
node_rd_ready      out  1      core_clk  node taken when valid and ready
ahb_hsel           in   1      fab_clk   AHB-Lite slave select
ahb_haddr          in   16     fab_clk   byte address
ahb_htrans         in   2      fab_clk   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite         in   1      fab_clk   write
ahb_hsize          in   3      fab_clk   only 3'b010 (word) is accepted
ahb_hburst         in   3      fab_clk   not used, each beat stands alone
ahb_hprot          in   4      fab_clk   not used
ahb_hwdata         in   32     fab_clk   write data
ahb_hready         in   1      fab_clk   previous transfer done
ahb_hreadyout      out  1      fab_clk   this slave's transfer done
ahb_hresp          out  1      fab_clk   0 OKAY, 1 ERROR
ahb_hrdata         out  32     fab_clk   read data
ahb_irq            out  1      fab_clk   any enabled status bit
scan_en            in   1      -         scan shift enable
test_mode          in   1      -         scan test: gates open, resets from ports
scan_in            in   8      -         chain inputs
scan_out           out  8      -         chain outputs
=================  ===  =====  ========  ==========================================

A transfer on a valid/ready port happens at a rising edge where both are
high. The sender holds valid and data until then, with two exceptions. A
restart of the memory DMA may withdraw an offered word without a transfer,
and a core reset withdraws the word that the slice offers on ``str_wr``
(Resets). Every ready and valid that the slice drives comes from a flop, and
``str_rd_ready``, ``node_rd_ready`` and ``str_wr_valid`` are then gated with
the synchronized core reset. ``str_wr_ready`` feeds the next state of
``str_wr_valid`` and the drain's clock-gate enables through a few gates. A
word already offered on ``str_wr`` stays offered until taken, also after the
write stream is abandoned.

Node words carry, per color ``c``, bits ``[16c+9:16c]`` as the Q1.9 gain and
``[16c+15:16c+10]`` as the signed offset.

Registers
---------

Registers are 32-bit words on the AHB at byte addresses. Accesses other than
a word (``ahb_hsize`` not 3'b010) and addresses not listed end with ERROR.
In every register, bits outside the listed fields read 0 and ignore writes,
and writes to read-only fields are ignored. Registers below 0x2000 live on
the core clock and are reached through the bridge's handshake, with wait
states. The zone sum file at 0x2000 lives on the fabric clock and answers
with no wait state.

======  =================  ====  ============  ===================================
Offset  Name               Type  Reset         Fields
======  =================  ====  ============  ===================================
0x0000  ID                 RO    0x05C0_0100   block identity
0x0004  CTRL               RW    0             [0] comp_en, [1] dec_en, [2] plane_en,
                                               [3] upd_all, [4] upd_once
0x0008  FRAME_LINES        RW    4320          [12:0] active lines a frame
0x000C  STATUS             W1C   0             [0] underflow, [1] wr_abort,
                                               [2] hdr_error, [3] node_late,
                                               [4] table_timeout, [5] zone_row
                                               (set by the core a few cycles
                                               after a zone row's last pixel,
                                               also for a row that a fabric
                                               reset loses)
0x0010  IRQ_EN             RW    0             [5:0] one enable per STATUS bit
0x0014  UNDERFLOW_COUNT    RO    0             [15:0] saturating, cleared by any write
0x0018  DEC_RESTART        WO    -             [0] 1 restarts the decoder
0x001C  FRAME_COUNT        RO    0             [15:0] frame starts seen, wrapping
0x0020  LUMA_WEIGHTS       RW    0             [7:0] wR, [15:8] wG, [23:16] wB,
                                               [31:24] wW
0x0024  DEC_STATUS         RO    0             [12:0] next line to decode,
                                               [16] last good header's parity,
                                               [17] stopped on a header error
0x0028  STRESS_SAT         RO    0             [23:0] saturated updates of the
                                               last update frame (release 1.1)
0x0100  ZONE_WEIGHT[i]     RW    0             i = 0 to 35, byte b is the weight
                                               of zone 4i+b, zone = 8 zy + zx
0x0200  INC_TABLE[c][j]    RW    0             at 0x0200 + 0x80 c + 4 j:
                                               [9:0] v, [26:16] d (signed)
0x1000  AGING[c][i]        RW    none          at 0x1000 + 0x400 c + 4 i:
                                               [15:0] value, [31:16] slope
0x2000  ZONE_SUM[zx]       RO    0             zx = 0 to 7, 32-bit sum
0x2020  ZONE_INFO          RO    0             [4:0] zone row, [15:8] updates, wrapping
0x2024  BRIDGE_STATUS      RO    -             [0] core in reset, as the bridge sees it
======  =================  ====  ============  ===================================

Entries ``j >= INC_DEPTH`` of an increment table read 0 and ignore writes.

``STRESS_SAT`` (new in release 1.1) counts the subpixel updates of the last
completed update frame whose sum ``s + inc`` exceeded 0xFFFF and was held at
0xFFFF (``doc/spec.rst``, stress update). The count stops at 0xFF_FFFF. It
loads once per update frame, at the core edge at which the entry of the
frame's last pixel (``x = 1919`` of line ``FRAME_LINES - 1``) reaches the
encoder, and never on a frame without updates, so a read during an update
frame returns the previous update frame's count. Late entries of
underflowed pixels carry no increment and are never counted, and where the
last pixel underflowed its late entry loads the register. A frame whose write
stream is abandoned (``STATUS.wr_abort``) before its last pixel's entry
reaches the encoder leaves the register as it was. An abandon at that edge or
later, while the frame's last words drain, comes after the register has
loaded. Firmware that sees ``wr_abort`` for an update frame therefore cannot
tell whether ``STRESS_SAT`` holds that frame's count or the one before, and
discards the count with the stream. A core reset clears the register.
``BRIDGE_STATUS[0]`` follows the core reset through a synchronizer even while
the fabric side is in reset, so it reads 1 after power-up and the true core
state after a fabric reset alone. ``upd_once`` clears itself at the first
pixel of the next frame. Reading
``DEC_RESTART`` returns 0. ``ahb_irq`` is high while ``STATUS & IRQ_EN`` is
not zero, a few fabric cycles after the core sets the bit.

Bus bridge
~~~~~~~~~~

A transfer to a core register becomes a four-phase request on the core clock.
The fabric side raises the request with its address, write data, direction
and a sequence bit, all held stable while the request is high. The core takes
a copy when it accepts the request, does the access, and raises the
acknowledge with the read data, an error bit and the same sequence bit. The
fabric side ends the AHB transfer (``ahb_hreadyout`` high, OKAY or the
two-cycle ERROR) only on an acknowledge that matches its sequence bit, then
drops the request, toggles the sequence bit and waits for the acknowledge to
fall. A register access takes 5 or 6 wait states, and one more (6 or 7) when
its address phase comes in the last data cycle of a core-register access
before it, because its request then waits for the previous acknowledge to
fall. The request rises at the ``fab_clk`` edge after the one that takes the
address phase, and the core takes a read's data at the fourth ``core_clk``
edge after that: two synchronizer stages, the accept and the response. Where
the synchronizer takes the request one cycle late, the data is taken one edge
later. Unaligned addresses end with ERROR. After a fabric reset the sequence
bit starts as the inverse of the last acknowledge seen, so the first request
is always new.

An aging-table access waits for a cycle in which that table's macro is idle,
which means no pixel reads it. If none comes within 4,096 core cycles the
access ends with ERROR and ``STATUS.table_timeout`` is set. An access that
ends with ERROR was not done, unless a core reset ended it (Core reset alone).

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================  ====================================================
Case                                              Outcome
================================================  ====================================================
Aging-table write while pixels read the table     The write lands in the first cycle in which no pixel
                                                  reads that macro. Pixels read before that cycle see
                                                  the old entry and pixels after it the new one.
Aging-table read during video                     Returns the entry in the first idle cycle.
Increment-table or zone-weight write during       The switch is a single cut in pixel order that falls
an update frame                                   within the access's handshake. Every pixel before the
                                                  cut uses the old value and every pixel after it the
                                                  new one.
Zone sums read while a zone row completes         All eight sums and ``ZONE_INFO`` change on one fabric
                                                  edge. Firmware reads ``ZONE_INFO`` before and after
                                                  the sums and reads again if ``updates`` moved.
Zone row completing while the previous row        The previous row is overwritten. Firmware has about
is still unread                                   240 line periods to read a row.
CTRL, LUMA_WEIGHTS write during video             Used from the cycle after the core accepts it.
CTRL write in the cycle that clears               The write wins.
``upd_once``
UNDERFLOW_COUNT write in the cycle of an          The count restarts at 1.
underflow
FRAME_LINES write during a frame                  Used at the next line end. Write it in vertical
                                                  blanking.
STATUS write-one-to-clear while the core          The set wins, so no event is lost.
sets the same bit
Decoder prefetch refill and a DMA write on        The refill wins, the DMA word waits (``str_rd_ready``
the read buffer                                   low).
Node-row load and a node read                     They use different macros by construction.
CTRL write that clears ``plane_en`` while the     Words taken up to the cycle in which the core accepts
node DMA is offering words                        the write are dropped with the rows.
Header error while the encoder is in an update    The stream is abandoned in the next cycle. Words
frame                                             already sent stay sent.
``STRESS_SAT`` read during an update frame        Returns the previous update frame's count (new in
                                                  release 1.1).
``STRESS_SAT`` read whose data is taken at the    Returns the previous count, and a read taken one
edge at which the register loads                  edge later the new count. The register loads at
                                                  the fifth core edge after the one that takes the
                                                  frame's last pixel at ``pix_in``, or, where that
                                                  pixel underflowed, when its late entry reaches the
                                                  encoder (new in release 1.1).
================================================  ====================================================

Resets
------

Either reset port may fall and rise at any time and must stay low for at
least three fabric cycles (12 ns). Both clocks must run while it is low. Each
edge passes a two-flop synchronizer of its own domain, so the internal
reset is asserted on the second rising edge of its clock after the port falls
and released on the second rising edge after the port rises. From the edge
that asserts the core reset, ``str_rd_ready``, ``node_rd_ready`` and
``str_wr_valid`` are held low, so the last transfer on those ports can come
on the second edge after ``core_rst_n`` falls, and a word taken then on
``str_rd`` or ``node_rd`` is lost inside with the rest of the state. The
registers take their reset values on the third edge after the port falls,
and the third edge after it rises is the first working one. Until then the
rest of the logic works on: pixels taken at ``pix_in`` before the third edge
are lost inside, ``pix_out`` may still give a pixel on the third edge, and an
AHB transfer may still end on the third ``fab_clk`` edge after ``fab_rst_n``
falls. At power-up the flops start in any state, so the ports mean nothing
until the first reset has taken effect, and the blocks around the slice must
ignore them until then.

Core reset alone
~~~~~~~~~~~~~~~~

- Every core register returns to its reset value. The aging tables keep their
  contents. The node rows are dropped and ``node_rd_ready`` stays low until
  firmware has restarted the node DMA at row 0 and set ``CTRL.plane_en``.
- ``str_rd_ready``, ``node_rd_ready``, ``str_wr_valid`` and ``pix_out_valid``
  are low while the core is in reset. Pixels offered during the reset are
  dropped. The stress FIFO, the read and write buffers and the codec state are
  emptied, and the memory DMA must restart both streams at a frame's first word.
- The fabric side sees the core reset through a synchronizer, a few fabric
  cycles after the core. An access whose acknowledge the bridge has not taken
  by then ends with ERROR, although the core may have done it. An aging-table
  write can land in the table, which keeps it. An access whose acknowledge
  the bridge took before then ends normally, and a read returns the value from
  before the reset. Every access to a core register then ends with ERROR
  until ``BRIDGE_STATUS[0]`` falls, within four fabric cycles after the core
  leaves reset. The zone sum file keeps its contents.
- A core reset shorter than the fabric side can see is not allowed (the
  three-cycle minimum above).

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The bridge and the zone sum file return to their reset values.
  ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY, and no address phase is
  taken while the fabric side is in reset.
- A request in flight drops. The core abandons an access whose request fell
  before it finished and never acknowledges it, so a table write pending at the
  reset may be lost but is never done later.
- Video continues. Zone rows that complete during the reset are lost.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- After a fabric reset the first address phase is taken on the first rising
  edge at which the fabric side is out of reset, and is served normally. Its
  request carries a new sequence bit, so a late acknowledge of an older
  request is never taken as its answer.
- After a core reset an access to a core register in the first fabric cycle
  ends with ERROR until the fabric side has seen the core leave reset.
  Accesses to the zone sum file are served normally.

Errors
------

==================  =================================================================
Event               Outcome
==================  =================================================================
Stress FIFO         A pixel that finds the FIFO empty at stage 1 uses stress 0 for its
underflow           gain. ``STATUS.underflow`` is set and ``UNDERFLOW_COUNT`` counts
                    the pixel. Its entry, when decoded, goes to the encoder unchanged,
                    without its increment. While entries are owed, each later pixel
                    also underflows, because the FIFO head always belongs to the
                    oldest pixel. An owed entry is popped as soon as it is decoded.
                    A debt that the line blanking cannot pay is carried into the
                    next line, whose pixels underflow until it is paid.
Write overflow      A slot is needed while all 256 are in use. The write stream is
                    abandoned.
Segment delay       An entry would replace one that the encoder's emitters have not
overrun             read, because a line's entries follow the previous line's too
                    closely. Line blanking under 23 cycles with the decoder off
                    (``doc/spec.rst``, geometry and rates) does this, and so does
                    an underflow debt carried across a line end. The write
                    stream is abandoned, so it is never sent wrong.
Header mismatch     The marker or line index of a line header is wrong.
                    ``STATUS.hdr_error`` is set and the decoder stops with
                    ``DEC_STATUS[17]`` set. Pixels then underflow until
                    ``DEC_RESTART``. In an update frame, or when an update frame
                    starts while the decoder is stopped, the write stream is
                    abandoned.
Write stream        ``STATUS.wr_abort`` is set, the write buffer is emptied and the
abandoned           encoder sends nothing more until the first pixel of the next
                    update frame. The frame's write stream is bad, and firmware
                    discards it and keeps the previous one. A stream is good only if
                    ``wr_abort`` stayed clear from the frame's first pixel until its
                    last word was taken.
Node row late       A line begins before its two node rows are loaded, while
                    ``CTRL.plane_en`` is 1. ``STATUS.node_late`` is set.
Table timeout       An aging-table access found no idle cycle in 4,096 core cycles.
                    The access ends with ERROR and ``STATUS.table_timeout`` is set.
==================  =================================================================

Memory DMA requirements
-----------------------

- ``str_rd_*`` carries the compressed stress of each line in stream order,
  header first. A line's first 9 words (its header and word 0 of each
  substream) must have been taken at least 29 cycles before the edge that
  takes the line's first pixel at ``pix_in``, with the words after them
  offered without a gap. Lines whose coded chunks carry the most bits first
  underflow at 28 cycles.
- The read buffer has one port for the DMA's writes and the decoder's reads.
  On consecutive raw lines at the line period of 2,010 cycles, the 977 reads
  of a line leave ``str_rd_ready`` high in about 1,030 cycles, and a cycle
  with ``str_rd_ready`` high and no word offered is lost. The DMA must
  therefore offer a word in at least 19 of every 20 cycles with
  ``str_rd_ready`` high, counted over every such cycle, blanking included, and
  offer each line's words from the cycle after the previous line's last pixel
  or earlier. At 17 in 18, or from 80 cycles before the line's first pixel,
  raw lines underflow.
- After ``DEC_RESTART`` the DMA offers the frame's first word no earlier than
  the second cycle after the core accepts the write. Words taken up to then
  are dropped. A word still offered from before the restart must have been
  withdrawn by then, because the core would take it as the frame's first.
- ``str_wr_ready`` is held to a credit. A count rises by 7 in each cycle in
  which ``str_wr_ready`` is low and falls by 2, down to 0, in each cycle in
  which it is high, and it must never exceed 448. One stall may therefore last
  64 cycles, and the count returns to 0 after 224 cycles of ready. Within the
  credit no legal stream overflows the write buffer (``doc/spec.rst``, write
  stall tolerance).
- ``node_rd_*`` carries node rows in order, 121 words each, restarting at row
  0 after the frame's last row. Rows 0 and 1 must be loaded in vertical
  blanking, 242 words, before the frame's first pixel.
- The node stream carries no position. To start it, or to realign it after a
  core reset or after ``CTRL.plane_en`` was cleared, firmware restarts the node
  DMA at row 0 while ``plane_en`` is 0 and then sets ``plane_en`` in vertical
  blanking. ``node_rd_ready`` stays low while ``plane_en`` is 0.
