Catshark-BCC interface
======================

Catshark-BCC takes four laser images from the frame-buffer fabric, warps each
one by a mesh of offsets and resamples it at the sweep position of the scan
mirror. The top level ``bcc_top`` holds the AXI4-Lite register block, the
sweep position generator, the feed distributor, the output registers and the
root clock control around four copies of the partition ``bcc_channel``
(``u_ch0`` red, ``u_ch1`` green, ``u_ch2`` blue, ``u_ch3`` near-infrared).
This document gives what is seen at the ports and registers of both levels,
exactly enough to build a testbench or a reference model from it.

Numbers
-------

Positions, offsets and source points are fixed point with 6 fraction bits
(10.6). A sample is a 16-bit unsigned linear-light value. ``rnd(v, k)`` is
``floor((v + 2**(k-1)) / 2**k)`` on a signed integer, so halves round up.
``clamp(v, lo, hi)`` limits v to the range. ``sat16(v)`` is
``clamp(v, -32768, 32767)``. ``PHASES`` is a package constant, 16 in this
release, and may lie anywhere from 16 to 48.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - core clock, 1.0 GHz
   * - ``axi_clken``
     - driven high in every second ``clk`` cycle, in the cycle before each
       rising edge of the AXI master's clock
   * - ``clk_axi``
     - internal, ``clk`` gated by ``axi_clken``. It rises at every ``clk``
       edge that ends a cycle in which ``axi_clken`` was high. All
       ``s_axi_*`` ports are sampled and driven on it. No reset moves it.
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released through a
       synchroniser on ``clk``
   * - ``axi_aresetn``
     - AXI reset, active low, asserted asynchronously, released through a
       synchroniser on ``clk_axi``

Both resets act synchronously inside the block, because no flip-flop has an
asynchronous reset. The internal core reset follows ``rst_n`` through two
flip-flops on ``clk``, so it starts 2 cycles after ``rst_n`` is first sampled
low and ends 2 cycles after it is first sampled high. The internal AXI reset
follows ``axi_aresetn`` through two flip-flops on ``clk_axi`` in the same way. Each reset must be held for at least 16 ``clk`` cycles
with ``axi_clken`` running. That covers two synchroniser stages, one cycle to
clear every pipeline valid bit and skid buffer, and the eight ``clk`` cycles
of four ``clk_axi`` cycles in the AXI domain, with margin. The two resets may
be asserted in any order and overlap in any way.

``rst_n`` alone resets the core domain: the sweep position generator, the feed
distributor, every partition (writer, ring status, warp row, pipeline, status
bits and the partition registers CH_CTRL and CH_SRC_LINES) and the output
registers. It keeps the global registers, the map and the coefficients. While
it is asserted ``feed_ready`` and ``drv_valid`` are low. Here "asserted" means
while the internal reset is active. An AXI access to a global register is
served as usual. The outcome of an AXI access to a partition address is set
when it reaches the partition bridge, 3 ``clk`` cycles after its AR handshake
or the later of its AW and W handshakes, or later if it waits behind another
partition access. If the internal core reset is active then, the access
completes with SLVERR and has no effect. An access that the partition
acknowledged (``cfg_ack``) 2 or more cycles before the internal core reset
starts completes with OKAY. One still in flight later than that ends with
SLVERR, and a write may or may not have taken effect then, because the
partition can have written its register or map word in the cycles before the
reset cleared the acknowledge. When ``rst_n`` ends with CTRL.ENABLE set, the
generator behaves as if ENABLE had just been set.

``axi_aresetn`` alone resets the AXI domain: the AXI4-Lite slave, the bridge
to the partitions and the global registers (so CTRL.ENABLE falls). While it is
asserted ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A write whose handshakes
completed 4 or more ``clk`` cycles before ``axi_aresetn`` is first sampled low
has reached its register or partition and takes effect, and a partition access
in flight then completes inside the partition, but no response is given. A
write accepted later than that may be lost. The core domain keeps running. The generator finishes the
line in progress and then stops, as for a write of 0 to CTRL.ENABLE.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``axi_clken``
     - in
     - 1
     - ``clk``
     - phase of ``clk_axi``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI reset
   * - ``feed_valid``
     - in
     - 4
     - ``clk``
     - lane L has a beat
   * - ``feed_data``
     - in
     - 256
     - ``clk``
     - lane L on bits 64L+63..64L, sample 4k+i of the line on bits
       64L+16i+15..64L+16i of beat k
   * - ``feed_sof``
     - in
     - 4
     - ``clk``
     - first beat of a source frame
   * - ``feed_eol``
     - in
     - 4
     - ``clk``
     - last beat of a source line
   * - ``feed_ready``
     - out
     - 4
     - ``clk``
     - lane L accepts a beat
   * - ``mirror_hsync``
     - in
     - 1
     - async
     - line sync, rising edge
   * - ``mirror_vsync``
     - in
     - 1
     - async
     - frame sync, rising edge
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - ``clk_axi``
     - byte address, bits 1..0 ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - ``clk_axi``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``
     - in
     - 32
     - ``clk_axi``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``clk_axi``
     - byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - ``clk_axi``
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``clk_axi``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_axi``
     - read data
   * - ``drv_valid``
     - out
     - 4
     - ``clk``
     - lane L has a corrected sample
   * - ``drv_sol``
     - out
     - 4
     - ``clk``
     - first sample of a sweep line
   * - ``drv_sof``
     - out
     - 4
     - ``clk``
     - first sample of a sweep frame
   * - ``drv_sample``
     - out
     - 64
     - ``clk``
     - lane L on bits 16L+15..16L
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 10
     - ``clk``
     - scan chain inputs, shift mode only
   * - ``scan_out``
     - out
     - 10
     - ``clk``
     - scan chain outputs, shift mode only

Lane L of the feed and of the driver interface belongs to partition ``u_chL``.

Feed
----

Each lane is a valid/ready link. A beat is taken in a cycle in which
``feed_valid`` and ``feed_ready`` are both high. A source line is 256 beats
(1,024 samples). A source frame is CH_SRC_LINES lines, and its first beat has
``feed_sof`` high. The last beat of each line has ``feed_eol`` high. The
source may insert idle cycles anywhere. ``feed_ready`` may fall in any cycle,
so a lane must hold a beat until it is taken.

The partition writes source line n into ring slot n mod 8. It takes each beat
of line n only while n is at most floor(Y_rel) + 4 and below CH_SRC_LINES (0
acts as 1), where Y_rel is the y of the latest line token or frame end that
has been released (see below), so the seven lines around the current sweep
line are never overwritten. The writer can therefore stop inside a line, and
beats of line CH_SRC_LINES and later wait until the frame end drops them.
While the writer holds a beat, the top's pins still take up to 4 beats past
the last one written on lanes 0 and 1, and up to 6 on lanes 2 and 3. These
wait in the top's feed stations and the writer's input buffer, and
``feed_ready`` then stays low. A beat is never lost or taken twice.

The writer counts beats. The beat that ends a line is always the 256th. An
``feed_eol`` on another beat, or a 256th beat without it, sets
CH_STATUS.FEED_ERROR and is otherwise ignored.

Frames are locked between the feed and the sweep as follows.

- After reset the writer waits for a frame end token from the generator.
  ``feed_ready`` is low once the stations in front of it are full (2 beats
  on lanes 0 and 1, 4 on lanes 2 and 3).
- A frame end, once released, starts a new source frame. The writer then
  drops beats (with ``feed_ready`` high) until a beat with ``feed_sof``, and
  writes that beat as the first of line 0. If the beat at the head of the lane
  already has ``feed_sof``, nothing is dropped. Dropped beats are not counted
  and set no FEED_ERROR.
- While the writer is in a frame, a beat with ``feed_sof`` waits (with
  ``feed_ready`` low) until the next frame end is released.

So the feed may run ahead of the sweep by at most the lines up to
floor(Y_rel) + 4, and a source frame that is longer than the sweep needs is cut
at the frame end, and one that is shorter waits.

Sweep position generator
------------------------

Both mirror syncs pass a two-flop synchroniser. The generator acts on the
rising edge of the synchronised ``mirror_hsync``. A rising edge of the
synchronised ``mirror_vsync`` is latched, and the next ``mirror_hsync`` edge
(in the same cycle or later) takes it and clears it. An edge that comes while
the generator is busy with a line leaves the latch set, so the frame starts at
the next edge. A ``mirror_hsync`` edge while CTRL.ENABLE is clear and no line
is in progress also clears it, and a ``mirror_vsync`` edge is latched whether
ENABLE is set or not. A pulse on either input is seen when it is high at one
or more rising edges of ``clk``. Pulses of 4 cycles or more are always seen in
hardware. A ``mirror_vsync`` pulse that stays high across several
``mirror_hsync`` edges starts one frame only.

The generator is idle until CTRL.ENABLE is set. When ENABLE rises (or
``rst_n`` ends with ENABLE set) it sends a frame end token with y = Y_START and
waits for a frame start. A write of 1 while ENABLE is set changes nothing. At
each ``mirror_hsync`` edge it does one of the following.

- With a frame start latched: if the previous frame has not ended, it sends a
  frame end token with y = Y_START first. The line index becomes 0 and y
  becomes the y of the latest frame end token.
- Otherwise, inside a frame with line index below LINES - 1: the index
  advances by one and y by min(Y_STEP, 64). y stops at 0xFFFF and never
  wraps.
- Otherwise (before the first frame start, or after the last line) the edge
  is ignored.

For a line it sends a line token with the line's y and the next line's y as
a hint (see Partition ports), and then, starting 64 cycles after the token,
ACTIVE positions on consecutive cycles, x of position i being X_START + i *
X_STEP modulo 2**16. After the last position of line
LINES - 1 it sends a frame end token with y = Y_START in the next cycle. A
``mirror_hsync`` edge that comes while the generator is busy with a line
(from its edge until the cycle after its last position) is ignored and sets
STATUS.SYNC_ERROR. The generator reads X_START, X_STEP, ACTIVE, Y_STEP and
LINES at each ``mirror_hsync`` edge that it acts on. Clearing CTRL.ENABLE lets
the line in progress finish, and no further line starts.

A frame end token carries Y_START as the register holds it at the clock edge
that loads the token into the generator's output register, and the next frame
starts at that y, which is the y that the line writers were released to. A
Y_START write therefore takes effect at the next frame end token. To move the
next frame, the write must reach the register before the frame end token that
follows the last position of the current frame. A later write applies from
the frame end token after the next frame, or from the one sent when ENABLE
rises.

Timing at the pins. Let E0 be the rising edge of ``clk`` that first samples
``mirror_hsync`` high. The line token is in the generator's output register
from edge E0 + 3, and position i of the line from edge E0 + 67 + i. After
line LINES - 1 the frame end token is there from edge E0 + 67 + ACTIVE. The
corrected samples of position i appear on ``drv_*`` of all four lanes in the
cycle that starts at edge E0 + 85 + i, that is 18 cycles after the position. A
``mirror_hsync`` period must therefore be at least 68 + ACTIVE cycles.

A partition uses a line token to put the warp row for that line in place,
and every token, once it has passed the read pipeline, releases ring slots.
Tokens are released 16 cycles after they enter the partition, which is after
the last read of any position that came before.

Partition behaviour
-------------------

For a position (X, Y) of a line whose token carried y = Y:

Warp row, built once per line from the map. With s = CH_CTRL.Y_SHIFT::

    cy = min(Y >> (6 + s), 14)
    fy = Y - (cy << (6 + s))
    for i in 0..15, for c in (dx, dy):
        a = map[16 * cy + i].c
        b = map[16 * (cy + 1) + i].c
        row[i].c = sat16(a + rnd((b - a) * fy, 6 + s))

Offset at the position::

    cx = min(X >> 12, 14)
    fx = X - (cx << 12)
    for c in (dx, dy):
        d.c = sat16(row[cx].c + rnd((row[cx + 1].c - row[cx].c) * fx, 12))

So nodes lie at a 64-pixel pitch in x and a 2**s-line pitch in y, and the
last cell in each direction is extrapolated up to twice its width.

Source point::

    xs = clamp(X + d.dx, 0, 65535)
    x0 = xs >> 6                  fxs = xs & 63
    lo = ((Y >> 6) - 3) * 64
    hi = ((Y >> 6) + 2) * 64 + 63
    ys = clamp(Y + d.dy, lo, hi)
    r  = ys >> 6  (floor)         fys = ys & 63
    ra = clamp(r, 0, SL - 1)      rb = clamp(r + 1, 0, SL - 1)

where SL is max(CH_SRC_LINES, 1). The clamp acts on the whole fixed-point
value, so a source point beyond the reach stays just under the limit row and
never jumps back. The rows read are always among lines floor(Y) - 3 to
floor(Y) + 3.

Filter, with taps c_k = clamp(x0 + k, 0, 1023) for k = -1, 0, 1, 2,
S(line, col) the sample of the current source frame, and C[p][t] the
coefficients::

    pv = (fys * PHASES) >> 6
    ph = (fxs * PHASES) >> 6
    v_k = rnd(C[pv][0] * S(ra, c_k) + C[pv][1] * S(rb, c_k), 10)
    h   = rnd(C[ph][2] * v_-1 + C[ph][3] * v_0 + C[ph][4] * v_1 + C[ph][5] * v_2, 10)
    sample = clamp(h, 0, 65535)

Underrun. Rows ra and rb are read 8 cycles after the position enters the
partition. If either line has not been written completely in the current
source frame by then, the sample is 0 and CH_STATUS.UNDERRUN is set. The
timing of every output stays the same. A read finds a line complete from the
4th ``clk`` edge (lanes 0 and 1) or the 5th (lanes 2 and 3) after the edge at
which the top's pins take the line's last beat, and not before.

Driver interface
----------------

Each position gives one sample on each lane, with ``drv_valid`` high, in the
same cycle on all four lanes. ``drv_sol`` is high with the first sample of a
line and ``drv_sof`` with the first sample of line 0 of a frame. With ACTIVE
= 0 a line gives no sample and no mark. There is no back-pressure. The
position-to-pin latency is 18 cycles on every lane.

Channel blank
-------------

Release 1.3 adds CH_CTRL.BLANK, which turns one laser's samples to 0 while
the sweep and the other lasers run, so that firmware can take the photodiode
grid scans of one laser at a time. BLANK acts on whole lines. A line is
blanked when its line token finds BLANK set (see Access rules for when a
write is in time). Every sample of a blanked line is 0 on the partition's
lane. ``drv_valid``, ``drv_sol``, ``drv_sof`` and their timing, the other
lanes, underrun detection and CH_STATUS stay as they would be with BLANK
clear, so the four lanes stay aligned and an underrun in a blanked line
still sets CH_STATUS.UNDERRUN.

No line is ever partly blanked, whatever its ACTIVE and line period. For
example, with ACTIVE = 1 at the shortest period of 69 cycles and BLANK
written between every two tokens, the lines go dark and lit in turn, each by
the value that its own token found. A line with ACTIVE = 0 takes BLANK at its
token too, but it has no sample to blank, and the next line takes the value
that its own token finds.

A BLANK write is a CH_CTRL write, so like a Y_SHIFT write it clears the built
flag of the warp row built ahead. A write made after a line's first position,
when the next line's row is built or being built, therefore makes the next
line build its row again in its lead-in, the 64 cycles after its token (see
*Catshark-BCC design plan*, section Warp row). Its samples are the same, but
the build draws an estimated 0.2 mW in that flyback. Note that a blanked line
is swept and read as usual, so it is not idle in the sense of the idle power
target, and the workload on which that target is measured writes no CH_CTRL.

Registers
---------

Addresses are byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``.
Global registers lie at 0x0000 to 0x0FFF and partition c at 0x4000 + 0x1000 *
c. Every register is 32 bits wide. A write applies the bytes that
``s_axi_wstrb`` enables. Unused bits read 0. An address that holds no
register reads 0 and ignores writes, with OKAY. A write to an RO register
(ID, PHASES) is ignored, with OKAY.

Global registers (AXI domain, reset by ``axi_aresetn``):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x42434301
     - block identity and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x008
     - STATUS
     - W1C
     - 0
     - bit 0 SYNC_ERROR
   * - 0x00C
     - PHASES
     - RO
     - PHASES
     - bits 5..0 number of coefficient phases
   * - 0x010
     - X_START
     - RW
     - 0
     - bits 15..0, 10.6
   * - 0x014
     - X_STEP
     - RW
     - 0x0040
     - bits 15..0, 10.6
   * - 0x018
     - ACTIVE
     - RW
     - 1024
     - bits 10..0, positions per line
   * - 0x01C
     - Y_START
     - RW
     - 0
     - bits 15..0, 10.6
   * - 0x020
     - Y_STEP
     - RW
     - 0x40
     - bits 6..0, 10.6, values above 64 act as 64
   * - 0x024
     - LINES
     - RW
     - 1024
     - bits 10..0, sweep lines per frame, 0 acts as 1

Partition registers (core domain, reset by ``rst_n``; the map and the
coefficients are not reset):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CH_CTRL
     - RW
     - 0
     - bits 2..0 Y_SHIFT, map row pitch 2**Y_SHIFT lines. Bit 4 BLANK
       (added in release 1.3), 1 gives 0 on every sample of the lines whose
       token finds it set (see Channel blank).
   * - 0x004
     - CH_SRC_LINES
     - RW
     - 1024
     - bits 10..0, source lines per frame
   * - 0x008
     - CH_STATUS
     - W1C
     - 0
     - bit 0 UNDERRUN, bit 1 FEED_ERROR
   * - 0x400 + 4n
     - MAP[n]
     - RW
     - none
     - node n = 16 * row + column, bits 15..0 dx, bits 31..16 dy, signed 10.6
   * - 0x800 + 32p + 4t
     - COEF[p][t]
     - RW
     - none
     - bits 11..0, signed, 1024 is 1.0. p < PHASES, t < 6; t = 6 and 7 read 0

Coefficient taps: t = 0 and 1 weight rows ra and rb, t = 2 to 5 weight the
vertical results at columns x0 - 1 to x0 + 2. A read of a coefficient returns
bits 11..0 with bits 31..12 equal to bit 11.

Access rules
------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - map access while a warp row is built
     - a new access waits while a build starts or reads the map. A map
       write acknowledged before a line token enters the partition is used
       by that line's row. An access already waiting or under way when the
       token enters is completed first, and whether such a write is used by
       that line is free. It is used from the next line on.
   * - coefficient write during an active line
     - takes effect at once, so samples of that line may mix old and new
       coefficients from the write onwards. Write coefficients in the
       flyback or a blanked frame for a clean change.
   * - feed beat against a full ring
     - the beat waits, with ``feed_ready`` low once the stations are full
       (see Feed), until a line token or frame end releases the slot, and it
       is then taken unchanged
   * - AXI read and write
     - both are served. A read taken in the same cycle as the write's later
       handshake (AW or W), or later, is served after the write and returns
       the written value. The slave takes one read and one write at a time.
   * - AXI write with its address and data in different cycles
     - the write waits for both; either may come first
   * - partition access during ``rst_n``
     - SLVERR, no effect, if the internal core reset is active when the
       access reaches the partition bridge (see Clocks and resets)
   * - any access during ``axi_aresetn``
     - not accepted (ready low)
   * - write to a global register during an active line
     - takes effect at the next ``mirror_hsync`` edge that the generator
       acts on, except CTRL.ENABLE (see above) and Y_START, which takes
       effect at the next frame end token (see Sweep position generator)
   * - CH_CTRL or CH_SRC_LINES write during an active line
     - a CH_CTRL write acknowledged before a line token enters the
       partition is used by that line's row. CH_SRC_LINES takes effect at
       once.
   * - CH_CTRL.BLANK write (added in release 1.3)
     - as for the row, a write acknowledged before a line token enters the
       partition is used by that line. A write whose later handshake (AW or
       W) is at edge E0 of a line (see Sweep position generator) or later is
       used from the next line on. With no other AXI access in progress, a
       write whose later handshake is at edge E0 - 1 or earlier is used by
       that line. The line in progress keeps its value.

An AXI partition access takes about 10 ``clk`` cycles, or up to 60 if it
meets a warp row build.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1, ``clk_axi`` follows
``clk``, and every scan flip-flop shifts on ``clk`` at up to 100 MHz. The scan
flip-flops have only an inverted output, so each chain inverts between
flip-flops. Chains 0 to 7 run through the partitions (chain 2c + k is chain k
of ``u_chc``) and chains 8 and 9 through the top's own flip-flops.

Partition ports
---------------

``bcc_channel`` has ``clk`` only. Its ``rst_n`` is the top's internal core
reset, already synchronous to ``clk``. Every bus port is registered next to
its pin, on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, active low
   * - ``feed_valid``, ``feed_sof``, ``feed_eol``
     - in
     - 1
     - feed lane, as at the top
   * - ``feed_data``
     - in
     - 64
     - feed lane, as at the top
   * - ``feed_ready``
     - out
     - 1
     - from a register, so the top's station in front is a skid buffer
   * - ``pos_valid``
     - in
     - 1
     - a position (``pos_x``, ``pos_y``) this cycle
   * - ``pos_line``
     - in
     - 1
     - line token, the line's y on ``pos_y`` and the hint on ``pos_x``
   * - ``pos_end``
     - in
     - 1
     - frame end token, the first y of the next frame on ``pos_y``
   * - ``pos_x``, ``pos_y``
     - in
     - 16
     - 10.6
   * - ``cfg_req``
     - in
     - 1
     - one-cycle access request
   * - ``cfg_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``cfg_addr``
     - in
     - 10
     - word address, byte offset bits 11..2
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_wstrb``
     - in
     - 4
     - byte enables
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle completion of the request, with ``cfg_rdata`` for a read
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``out_valid``, ``out_sol``, ``out_sof``
     - out
     - 1
     - corrected sample and its marks
   * - ``out_sample``
     - out
     - 16
     - corrected sample
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains

At most one of ``pos_valid``, ``pos_line`` and ``pos_end`` is high in a
cycle.

The hint on a line token's ``pos_x`` is the y that the generator expects on
the next line token. It is the line's y plus min(Y_STEP, 64), at most
0xFFFF, or Y_START after the frame's last line, from the registers that the
generator read at this line's ``mirror_hsync`` edge. A frame end token
carries no hint. A partition may build the hinted row ahead, but the row that
a line uses always follows from the y on its own token, so a wrong hint
changes no output. The hint releases no ring slot.

A position in the partition's input port in cycle c gives its sample on
``out_*`` in cycle c + 16. The generator's output register drives the
partition's input port directly, and the top adds two registers behind (a
spine station and the north output register), which makes the 18 cycles.
``cfg_req`` is never raised again before ``cfg_ack`` of the previous request.
A BLANK write whose ``cfg_req`` comes one or more cycles before a line token's
``pos_line`` is used by that line, and one whose ``cfg_req`` comes in the cycle
of ``pos_line`` or later is used from the next line on (added in release 1.3).
