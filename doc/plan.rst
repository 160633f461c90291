Catshark-BCC design plan
========================

Catshark-BCC is the beam-convergence and keystone corrector of a laser
head-up display controller. Each of the four lasers (red, green, blue and
near-infrared) has its own image in the frame buffer. The block warps each
image by a mesh of offsets that firmware fits from photodiode grid scans, and
resamples it at the sweep position of the scan mirror, so that the four spots
land converged and keystone-free on the windshield. It delivers one corrected
16-bit sample per laser per cycle at 1.0 GHz, 4 GS/s in all, and every laser's
sample for a given sweep position leaves the block in the same cycle.

The design is built on ASAP7 as a top level ``bcc_top`` around four copies of
one hardened partition ``bcc_channel``. Ports, registers, behaviour and the
exact arithmetic are given in *Catshark-BCC interface*, which this plan does
not repeat. Figures marked (est.) are estimates that the first synthesis and
placement will replace.

Data flow
---------

A feed beat holds four 16-bit linear-light samples, and a source line is 256
beats (1,024 samples). The fabric sends each laser's frame on its own 64-bit
valid/ready lane. In each partition the line-buffer writer stores source line
n in ring slot n mod 8. The ring holds eight lines, one of them being written
while the other seven can be read.

The sweep position generator in the top turns the mirror syncs into one
position per cycle while a line is active, with x and y in unsigned 10.6
fixed point. Before each line it sends a line token with the line's y and the
y it expects for the next line. Each partition builds a 16-entry warp row
from its 16 x 16 map of (dx, dy) offsets, for the next line while the current
one runs, and interpolates only in x along the line. Each
position becomes a source point, the two source rows around it are read, and
a 2-tap vertical and a 4-tap horizontal polyphase filter give the sample.

Tokens also pace the feed. A token releases ring slots 16 cycles after it
enters a partition, and the writer may start line n only when n is at most
floor(y) + 4 for the latest released y. A frame end token closes the source
frame and lets the writer look for the next ``feed_sof``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
     - size (est.)
   * - line-buffer writer
     - partition
     - counts beats, checks line ends, frame lock with the sweep, writes one
       64-bit word a cycle into the pair of macros of its slot
     - 1,500 cells
   * - line ring
     - partition
     - 8 lines in 16 ``fakeram7_128x64``, even words in one macro of a line
       and odd words in the other
     - 16 macros
   * - mesh-warp address generator
     - partition
     - map in one ``fakeram7_256x32``, warp row built ahead during the
       line, x interpolation, source point and clamps
     - 7,000 cells, 1 macro
   * - two-row read and alignment
     - partition
     - per-macro read addresses, 4:1 select after the access, row swap and
       tap alignment
     - 5,000 cells
   * - polyphase interpolator
     - partition
     - 2-tap vertical, 4-tap horizontal, rounding and clamp, PHASES x 6
       coefficients in flops
     - 9,500 cells
   * - configuration slave
     - partition
     - partition registers, map and coefficient access
     - 1,000 cells
   * - AXI4-Lite register block
     - top
     - global registers, one read and one write at a time, bridge to the
       partitions
     - 4,000 cells
   * - sweep position generator
     - top
     - synchronisers, frame and line sequencing, x and y
     - 2,500 cells
   * - feed distributor
     - top
     - skid stations at the south edge and in the spine
     - 4,500 cells
   * - output alignment
     - top
     - spine stations and north output registers, 4 x 19 bits
     - 2,500 cells
   * - root clock control
     - top
     - ``clk_axi`` gate, reset synchronisers, test overrides
     - 500 cells

That was the estimate before synthesis: about 24,000 cells a partition and
14,000 in the top. PHASES is the sizing parameter. Each phase adds six 12-bit
coefficients (72 flops) and their share of the phase selects. The first
Yosys synthesis of the partition alone at PHASES = 32, made before the flow
existed and not recorded in runs/, gave about 36,000 cells, of which the
coefficient bank and its selects took about 14,500, well above the plan. So
PHASES is 16, the accepted value that comes nearest 24,000 cells, and
throughput does not depend on it. The filter's twelve multipliers, not the
coefficients, are then the largest unit.

Measured by the flow's synthesis (``reports/synth_stat.txt``, run p6 in
``runs/``), slow-corner Liberty, scan flops not yet swapped in:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area um2
     - flops
     - clock gates
   * - polyphase filter (``u_filter``)
     - 17,369
     - 2,126.6
     - 713
     - 9
   * - coefficient bank (``u_coef``)
     - 6,072
     - 834.1
     - 1,296
     - 194
   * - warp row loader and map (``u_warp_row``)
     - 5,813
     - 838.9
     - 1,528
     - 80
   * - warp (``u_warp``)
     - 5,614
     - 675.1
     - 421
     - 5
   * - line ring (``u_ring``)
     - 4,015
     - 506.7
     - 921
     - 43
   * - tap alignment (``u_align``)
     - 3,121
     - 384.5
     - 167
     - 4
   * - line writer (``u_writer``)
     - 897
     - 126.6
     - 257
     - 11
   * - configuration slave (``u_config``)
     - 508
     - 63.0
     - 109
     - 2
   * - partition glue
     - 678
     - 109.6
     - 277
     - 30
   * - partition total
     - 43,785
     - 5,621.6
     - 5,641
     - 376
   * - top level alone (run t1)
     - 5,587
     -
     - 1,703
     - 38

The partition is 1.8 times the estimate and the top 0.4 times it. Together
they come to about 181,000 cells as synthesized, and about 212,000 once placed
with buffers and taps. Nothing was added to reach a size.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - notes
   * - ``clk``
     - 1.000 ns
     - south edge pin
     - every register of the partitions and the core side of the top
   * - ``clk_axi``
     - 2.000 ns
     - ICG on ``clk`` enabled by ``axi_clken``
     - generated clock on the gate output, phase set by the system, not by
       any reset
   * - mirror syncs
     - none
     - asynchronous pins
     - two-flop synchroniser each

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0 GHz, ``clk_axi`` at 500 MHz
   * - ``shift``
     - 1
     - 1
     - every scan flop on ``clk`` at 100 MHz, ``clk_axi`` follows ``clk``

Paths between ``clk_axi`` and ``clk`` are synchronous and timed. The AXI
block turns each partition access into one single-cycle request on ``clk``
and holds the response until the ``clk_axi`` side has taken it, so nothing
depends on which ``clk`` cycle of the pair an access lands in.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Both are
asserted asynchronously at the pins and released through two flops in the
root clock control, and every register inside acts on them synchronously,
because no ASAP7 scan flop has an asynchronous reset. The minimum length of
16 ``clk`` cycles covers the two synchroniser stages, one cycle to clear each
valid bit and skid buffer, and four ``clk_axi`` cycles, with margin. What each
reset does alone is given in *Catshark-BCC interface*, section Clocks and
resets. The map and the coefficients are not reset, so firmware loads them
once after power-up and keeps them across a core reset.

Pipeline and latency
--------------------

Latency counts from the cycle in which the generator's output register holds
a position to the cycle in which ``drv_sample`` holds its sample. The
specification allows 21 cycles and the plan uses 18, which leaves 3 cycles
for stations that placement may still ask for. Every lane has the same
stages, so the channel skew is 0 by construction.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - register holds a position that was on the input port in cycle c
   * - partition input register (driven by the generator's output register)
     - 1
     - c+1
   * - warp: cell and fraction, x interpolation (2), add and clamp
     - 4
     - c+2 to c+5
   * - line address and duplicated read address registers
     - 2
     - c+6, c+7
   * - SRAM input register, access and parity row select
     - 2
     - c+8, c+9
   * - row swap and tap alignment
     - 1
     - c+10
   * - vertical 2-tap
     - 2
     - c+11, c+12
   * - horizontal 4-tap, round and clamp
     - 3
     - c+13 to c+15
   * - partition output register
     - 1
     - c+16, on ``out_*``
   * - spine station and north output register
     - 2
     - c+17, c+18 on ``drv_*``
   * - total
     - 18
     -

The rows are read 8 cycles after a position enters, which is where underrun
is decided, and a token releases ring slots 16 cycles after it enters, after
the last read of every position ahead of it. The x interpolation is a 13 x
17-bit product, so it gets two stages, as do the 12 x 16-bit vertical and the
12 x 20-bit horizontal products.

Warp row
--------

Release 1.1 built each line's warp row in the 64 cycles after its token,
which put 32 map reads and the y interpolation into the line flyback, about
6% of full load there. The row is now built ahead, during the line before.

Each line token carries a hint on ``pos_x``, the y that the generator expects
for the next line (see *Catshark-BCC interface*, section Partition ports).
The partition keeps two banks of 16 nodes of (dx, dy), 512 bits each. The
warp reads the front bank. The builder writes the back bank, which keeps the
y that it was built for (``y_q``) and a built flag. From the line's first
position the builder reads the two map rows around the hint and fills the
back bank, and the flag is set when its last node is written. At the next
token the banks are swapped when the flag is set and the bank's y equals the
token's y. The swap copies the back bank into the front bank in the token's
cycle, because the front bank's old row is never needed again and a copy
keeps the 2:1 select out of the warp's row pick.

When the token finds no matching row, the row is built in the lead-in as in
release 1.1 and copied into the front bank when it ends, at most 46 cycles
after the token (see Derived sizes and margins). A map access that waits for
the port or is under way at the token is completed first. The write half of
an access never waits for a build, because it may go in the two cycles before
a build's first read, so the lead-in build starts at most one cycle late.

The flag is cleared by a reset, every token, the start of a build, a map
write in the cycle in which the macro is written and ``map_done`` is sent, and
any CH_CTRL write in the cycle in which Y_SHIFT changes. A clear wins over a
build that ends in the same cycle. A clear while a build runs also keeps that
build from setting the flag, because the build has already read the map or
Y_SHIFT from before the write.

.. list-table::
   :header-rows: 1

   * - case at a line token
     - outcome
   * - flag set, bank y equals the token's y
     - swap, nothing is built in the flyback
   * - first line after a reset
     - flag clear, lead-in build
   * - previous line had ACTIVE = 0
     - no build ahead ran and the last token cleared the flag, lead-in build
   * - hint differs from the token's y (Y_STEP changed, Y_START changed
       during a frame's last line, a frame started early, the frame's last
       line before a new frame)
     - lead-in build over the back bank
   * - build ahead still running (ACTIVE of 39 or less at the shortest
       period)
     - the token stops it and flushes its interpolation pipeline, serves a
       waiting map access, and builds in the lead-in
   * - map or CH_CTRL write acknowledged after the build ahead started and
       before the token
     - the flag was cleared or never set, lead-in build with the new values
   * - map write 0 to 3 cycles around the line's first position
     - its write half goes ahead of the build's reads, and its clear during
       the build keeps the flag down, so the next line is built in the lead-in

The flag and its clears close two hazards. A token that matched on y alone
could swap in a row two lines old after a line with ACTIVE = 0, or a
half-built bank at the shortest period. A map write that was read before a
build started and written after it could leave a stale node in a bank that
still looked built, although the write was acknowledged before the token.

Neither bank holds slopes. The warp picks nodes cx and cx + 1 of the front
bank and takes the slope as their 17-bit difference, which is exactly the
slope that release 1.1 stored, since the nodes are saturated to 16 bits before
either is formed. The two banks hold 1,024 flops against 1,022 for release
1.1's row and slopes, and the hint adds 16. The warp keeps its four stages,
with the subtraction after the row pick in its first stage. The
subtraction costs that stage's slack, and how much shows only after
placement: its worst path read -124 ps at SS in trial a1 and +24.7 ps on the
fixed outline of run r6, where the tree stage's repair left the partition
at -0.3 ps and routing closed it. Forming all 15 slopes of each component
ahead of the pick instead took 280 um2 of ripple subtractors (53.2% starting
utilization) and read -34.3 ps, so it was taken back.

A new map access waits while a build starts or reads, at most 35 cycles, so a
partition access stays within the latency that *Catshark-BCC interface*
gives.

Derived sizes and margins
-------------------------

Ring reach. Eight slots, less the one being written, hold seven lines. The
source row floor(y + dy) is clamped to floor(y) - 3 to floor(y) + 2 on the
whole fixed-point value, so the two rows read lie among floor(y) - 3 to
floor(y) + 3. The warp reaches 3 + frac(y) lines up and under 3 - frac(y)
lines down, the full 3 lines either way on a whole line. A y step of at most
one line advances floor(y) by at most one per line, so the writer needs at
most one new line per sweep line.

Flyback. The line token enters a partition 64 cycles before the line's first
position. A warp row build takes 44 cycles from its start to its last node:
2 for the cell and fraction, 32 reads at one a cycle, and 10 for the access
and the interpolation pipeline. A lead-in build starts with the token, or one
cycle later behind a waiting map access, and its copy into the front bank
takes one more cycle, so the row is in place at most 46 cycles after the
token and 18 cycles spare remain. The shortest ``mirror_hsync`` period is
68 + ACTIVE cycles, 1,092 at 1,024 positions.

Feed bandwidth. A lane carries 64 bits a cycle, 64 Gb/s, and needs one
source line (256 beats) per sweep line at most. At the shortest period that
is 256 of 1,092 cycles, 23% of the lane or 15 Gb/s, and 60 Gb/s for the four
lanes. The line that token k releases (floor(y) + 4) is released at E0 + 19
and first read by the next line at E0 + P + 75, where E0 is the line's first
sampled ``mirror_hsync`` edge and P the period. The fabric therefore has
P + 56 cycles (at least 1,148) to deliver 256 beats. Between frames the
writer must drop what is left of the old source frame and then write lines 0
to floor(Y_START) + 4 of the new one at one beat a cycle, because a source
frame always starts at line 0 and the ring keeps only the lines around
Y_START. The vertical blank must therefore be at least the dropped beats plus
(floor(Y_START) + 5) x 256 cycles.

Outline. The macros take 16 x 361.2 um2 (16.72 x 21.60 um each) and
351.1 um2 (8.36 x 42.00 um) for the map, 6,130 um2 in all. With about
4,500 um2 of cells (est.) at a starting utilization of 52%, the partition
needs 20,440 um2, which at an aspect ratio of 1:2 is about 101 x 202 um. The
outline is set from the synthesis. With the measured 6,033 um2 of cells
(scan flops at their scan size, run p6) the floorplan script chose a core of
109.728 x 213.840 um (aspect 1.95, 51.8% starting utilization) inside a die of
111.456 x 216.000 um. It is fixed from the RTL freeze on, as is the top's die
of 271.566 x 468.720 um.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 111.456 x 216.000 um (run p6) with its long side on the spine, which
is east in its own frame. Its sixteen line macros stand in two columns of
eight on the west side, 172.8 um tall, all turned so that their pins face
east. The outer column holds the even words and the inner one the odd words,
with a 12 um strip between the columns for the even-word select. The map
macro stands in the logic area next to the position pins. The logic takes the
remaining 55 um or so east of the columns, in the order of the data flow from
the spine inwards.

.. list-table::
   :header-rows: 1

   * - pins, south to north on the east edge
     - count
     - layer
   * - feed lane
     - 67 in, 1 out
     - M4
   * - positions and tokens
     - 35 in
     - M4
   * - clock and reset
     - 2 in
     - M4
   * - configuration bus
     - 48 in, 33 out
     - M4
   * - corrected sample and marks
     - 19 out
     - M4
   * - scan
     - 3 in, 2 out
     - M4

Partitions route on M1 to M6 and carry their supply pins on M6.

Top
~~~

The top was planned at about 250 x 445 um. Derived from the real partition it
is 268.11 x 464.40 um (run t1): two partitions and a spine of 40.01 um across
with 4.32 um side margins, and two partitions, an 8.64 um channel, a south
strip of 17.28 um and a north strip of 10.80 um up. The channel is 8.64 um
rather than 10 because the partitions sit on the top's row and track grid. ``u_ch0`` (red) and
``u_ch2`` (blue) form the west column, placed R0, and ``u_ch1`` (green) and
``u_ch3`` (near-infrared) the east column, placed MY, so every partition's
pins face the spine. ``u_ch0`` and ``u_ch1`` are the south pair.

The south strip holds the AXI block, the feed entry stations, the mirror sync
synchronisers and the root clock control, under the south edge pins (feed,
AXI4-Lite, mirror syncs, clock, resets and scan). The generator sits at the
middle of the spine, so its position bus is one register stage from every
partition. The output registers sit along the north edge under the
``drv_*`` pins. The top routes on M1 to M7, with M8 and M9 for power only.

Bus plan
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from
     - stations
     - to
     - layers
     - length (est.)
     - routed slack
   * - feed, south pair
     - 67 down, 1 up
     - south edge
     - south edge skid station
     - partition feed pins
     - M5, M7
     - 40 um
     - not yet routed
   * - feed, north pair
     - 67 down, 1 up
     - south edge
     - south edge and mid-spine skid stations
     - partition feed pins
     - M7 in the spine, M5 at the ends
     - 230 um
     - not yet routed
   * - positions
     - 35
     - generator output register
     - none
     - partition input register
     - M5, M4 into the partition
     - 110 um
     - not yet routed
   * - configuration
     - 48 down, 33 up
     - AXI block
     - mid-spine station each way
     - partition configuration pins
     - M5
     - 120 to 330 um
     - not yet routed
   * - output, per lane
     - 19
     - partition output register
     - one spine station
     - north output register
     - M7, M5
     - 20 to 250 um
     - not yet routed

Each bus port is registered next to its pin on both sides of the partition
boundary. The feed stations are skid buffers, because the partition drives
``feed_ready`` from a register. The output station of the south pair stands
halfway up the spine and that of the north pair next to its partition, so
that both have one register stage and the lanes stay aligned.

Power grid
----------

The partition grid has M1 and M2 rails on the cell rows, M5 straps 0.12 um
wide and M6 straps 0.288 um wide, each at a 5.4 um pitch, and its supply pins
on M6. The top adds M7 straps over the partitions, joined to the partitions'
M6 pins at every crossing, and M8 and M9 straps fed from the bumps.

The specification's 3% of static drop is shared out as 1.0% in the partition
and 2.0% at the top, because the two drops add. Sign-off adds 2 mW to each
line macro and 1 mW to the map macro on top of their Liberty power. Liberty
counts about 2.7 mW for a free-running macro clock, so each macro's clock is
gated by its access enable. A position reads four of the sixteen line
macros and the writer one pair at under a quarter of the cycles, which gives
an average macro clock activity of about 28%.

.. list-table::
   :header-rows: 1

   * - load
     - per partition (est.)
     - block (est.)
   * - line macros, 16 x (2 mW + 0.8 mW gated Liberty)
     - 45 mW
     - 180 mW
   * - map macro, 1 mW + access power
     - 1.1 mW
     - 4.4 mW
   * - standard cells at full load
     - 15 mW
     - 60 mW
   * - top logic
     -
     - 10 mW
   * - total
     - 61 mW
     - 255 mW

At 0.7 V the partition draws about 87 mA over 20,440 um2 (4.3 uA/um2). An M6
strap of 0.288 um (about 1.3 ohm/um) serving a 5.4 um band and fed at M7
crossings 10.8 um apart drops under 0.5 mV midway, and the M2 rails between
M5 straps about as much again, so with the via stacks the partition's drop
should stay near 0.3% (est.) against its 1.0%. The partition's IR analysis
feeds its grid from source points at the planned M7 crossings, not from every
M6 pin, so that the drop along M6 between the top's straps is counted.

The top's power density is about 2.3 W/mm2 (est.). Its drop is computed from
a stated bump pattern: each rail's bumps on a 38 um square pattern, staggered
between VDD and VSS, each bump entered as source points on the M9 straps
under a 16 um pad. The top's straps are these:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch per rail
     - role
   * - M7
     - 0.544 um
     - 10.8 um, VSS 5.4 um east of VDD
     - crosses every partition pin, 28 cuts of V6 at each crossing
   * - M8
     - 2.0 um
     - 10 um, VSS 5 um north of VDD
     - carries the current sideways to the M9 columns
   * - M9
     - 1.6 um
     - 38 um, one strap under each bump column
     - takes the bumps

Sign-off counts each partition with the power of its own run (57.3 mW, so
81.8 mA at 0.7 V) and enters that current at one node, which it joins to the
middle of each of the partition's 40 M6 pins of a rail, on the partition's
vertical centre line. The drop that it reports at a partition is therefore
the top's grid down to the crossings with the pins, plus the run along each
pin from its middle to the nearest crossing of its rail. The VDD straps pass
within 0.3 um of the middle, while the nearest VSS straps are 5.1 to 5.7 um
away on either side. At 1.32 ohm/um a pin has 7.1 ohm to each of them and
3.6 ohm both ways, and the 40 pins in parallel have 0.089 ohm, so the
partition's 81.8 mA drops 7.3 mV (1.04%) on VSS before it reaches the top's
grid. In the chip the cells draw their current along the whole pin, and the
partition's own analysis already counts the pins from the crossings, so this
part is counted in both shares. Moving the VSS straps onto the centre line
would only hand the same 7.3 mV to VDD (with the two rails' M7 straps
swapped, VDD read 2.57% and VSS 1.92%), so the top's grid is sized to carry
it. Of the 14 mV of the top's share, the grid may drop 6.7 mV down to the
crossings.

With M8 at 1.6 um every 20 um (run s5), both rails dropped about 12.7 mV to
their worst crossing, and VSS came to 18.3 mV (2.62%). Most of it was on M8,
which carried each partition's current up to 19 um sideways to the M9
columns. M8 carries no signals, so its straps are now at the deck's 2 um
maximum and 10 um apart, which gives M8 2.5 times the conductance per um of
die and halves the M7 runs to the nearest M8 strap. Even if M8's part (6.5
to 8.6 mV) and M7's part (about 3 mV) only halve, VSS loses about 5 mV and
comes to about 13 mV (1.9%). The V7 and V8 arrays keep their cut pitches of
0.078 and 0.114 um and grow to 26 x 7 and 17 x 14 cuts.

The new grid was tried on the routed database of run t6, with the supply
wiring replaced and the signal wiring kept (it ends on M7), and run through
sign-off's ir check. The split along the main current path to the worst
crossing was read back from the check's current files, about 3% below the
drop that the check reports:

.. list-table::
   :header-rows: 1

   * - drop, mV
     - VDD, M8 1.6 um / 20 um (run s5)
     - VSS, M8 1.6 um / 20 um (run s5)
     - VDD, M8 2.0 um / 10 um (trial)
     - VSS, M8 2.0 um / 10 um (trial)
   * - M9 and V8
     - 0.0
     - 3.1
     - 0.1
     - 0.9
   * - M8
     - 8.6
     - 6.5
     - 4.8
     - 3.4
   * - M7 and V7
     - 3.1
     - 2.9
     - 1.4
     - 1.3
   * - V6
     - 1.0
     - 0.1
     - 0.2
     - 0.2
   * - at the worst crossing
     - 12.7
     - 12.6
     - 6.5
     - 5.8
   * - reported by sign-off
     - 13.0 (1.86%)
     - 18.3 (2.62%)
     - 6.7 (0.96%)
     - 12.4 (1.78%)

The VSS figure still holds the 7.3 mV of partition pin. The top's own cells
drop at most 3.7 mV on either rail in the trial, against 8.7 mV in run s5.
The trial is not a sign-off figure. The next top run gives that, and its DRC
has to pass with the new V7 and V8 arrays.

Clock tree
----------

``clk`` enters at the middle of the south edge. The stock tree builder spread
the top's registers over 455 ps in the tall, narrow spine (trial runs e1 to
e7), so the top builds its trunk itself. A BUFx16f sits at the port, a chain
of BUFx12f every 60 um runs up the spine to the die's middle, and from there a
binary tree of BUFx12f along the spine reaches eight taps, each an eighth of
the die's height apart, every tap behind the same wire length and buffers. The
tree builder then makes only the local trees below the taps and behind the
clock gates. Each partition pair has its own chain from the port buffer to a
BUFx12f beside each clock pin. A branch of the binary tree longer than the
chain's 60 um step gets repeaters on the way, since the root drove its two
117 um branches with 132 ps edges (run t4).

The local trees below the taps are only as deep as their sinks need, and a
register on a short or ungated branch came up to 160 ps before the mean (run
x1), against 50 ps allowed at a port register. So the tree stage pads a tap
whose band arrives early, and then puts a chain of BUFx4 (about 30 ps each at
the slow corner) ahead of the clock pin of every register that is still more
than 30 ps early, up to 15 ps before the mean. Registers that arrive late,
mostly behind clock gates, are left as they are.

A register that an input port or a partition's output pin feeds directly lost
up to 34 ps of fast-corner hold between global and detailed routing (run t4),
more than the later stages' 25 ps margin. The tree stage puts RVT buffers
ahead of each such register's D pin until it has 45 ps of hold at the fast
corner.

A partition's registers sit its own insertion delay behind its clock pin,
read from its slow timing view (431 ps for run r3). The top measures its registers' mean
arrival and the partition registers' arrival, and pads the earlier side with
BUFx12 delay cells in rounds: first the south pair's chain up to the north
pair's, then the top's trunk ahead of the middle up to the partitions. Port
budgets count from the mean clock arrival at the registers, so both sides of
every boundary port then see the same clock.

The AXI divider's gate does not hang on a tap. It takes its clock from a
chain of its own that starts beside the spine's last buffer and runs down to
the gate, so that the ``clk_axi`` registers, which sit about 270 ps below
the gate, can be padded behind the gate to meet the latest ``clk`` register
instead of coming 76 to 95 ps after it as in runs t7 and t10. The gate's
clock must not come much earlier than that: ``axi_clken`` has 400 ps from
the registers' mean arrival, and with the gate right behind the port buffer
its enable missed by 126 ps (trial t11a). The top's tree stage also holds
every net to 32 loads and every wire to 60 um, because detailed routing put
short dense nets and long feed wires on M1 to M3, whose resistance the
global route's estimate does not see (runs/top_t11.rst).

Inside a partition the tree has a fixed depth by construction
(``flow/backend/clock_tree.tcl``, runs/channel_tree.rst). An H-tree of equal
BUFx12f buffers runs from the clock pin to 16 taps over the logic area, and
below its tap every clock pin passes the same three cells: a gate near the
root or a buffer in its place, a leaf gate or a buffer in its place, and a
leaf buffer, each driving at most eight pins. A leaf's registers lie
within 60 um (half perimeter), since one leaf of seven registers over
149 um routed to a 73.8 ps clock edge at TT against 60 ps (run s13). A
gate whose sinks lie in several clusters is copied per cluster on the same
enable. The SRAM gates
hang at the leaf gates' depth with a BUFx12f in front of their SRAM's clock
pin. The tree has no delay buffers. Its cells are sized to sharp edges and
then moved a size at a time toward the mean arrival. Routing spreads the
arrivals again (run r6: 216.6 to 290.4 ps at SS), so the post-route ECO
swaps clock cells one flavour faster or slower until every leaf lies within
22 ps of the registers' mean, which keeps every footprint and wire
(``flow/backend/clock_skew.tcl``).

.. list-table::
   :header-rows: 1

   * - target
     - value
     - set by
   * - clock transition at every pin of the tree, each corner
     - 100 ps
     - the mode SDCs (``set_max_transition -clock_path``), checked by
       ``scripts/checks/check_clock_tree.py``
   * - clock slew at every register clock pin, typical corner
     - 60 ps
     - sign-off
   * - skew of registers on port paths
     - within 30 ps of the mean arrival
     - sign-off
   * - skew over all registers, partition / top
     - 60 ps / 100 ps
     - ``check_clock_tree.py``
   * - insertion delay, partition / top
     - 330 ps / 700 ps (the partition's own 450 ps, held to its share of the
       top's 700 ps)
     - ``check_clock_tree.py``

Each pipeline stage group and each macro is behind an ICG on its valid or
access bit, and the ICGs take ``scan_en`` on their test enable. Two groups
of gates sit behind one more gate each, because they are idle almost all the
time and are many. The coefficient bank's 190-odd word gates are behind a
gate that opens only for a coefficient write, and the back bank's 32 entry
gates of the warp row behind one on ``node_valid``, which opens only while a
row is built. Without these, the tree to those gates alone drew about a tenth
of full load in both idle windows (run r2).

Idle power
~~~~~~~~~~

With no valid sweep only the trunk, the gates, the synchronisers, the
generator's control registers and the writer toggle. Idle standard-cell power
is measured in two windows, a blanked frame with the feed idle and the line
flybacks of the sustained workload with the feed running, and each must be
within 15% of full load. The whole block is measured in one run with both
levels' final netlists, and each partition stays within the limit there.
The top's own cells do not: the feed streams through the edge and spine
stations in the flyback as at full load, and the top's clock tree has no
gate, so the top draws 99% of its full-load power there and the block 19.7%
(release 1.4, runs t18 and b4).

Gates near the root
~~~~~~~~~~~~~~~~~~~

Four gates in ``bcc_channel`` sit between the clock pin and the sample
path, so that in the flyback their whole subtrees stop, tree buffers and
leaf gates included. Synthesis (``clockgate``) then puts the leaf gates of
each stage group below them as before. Every gate is a ``bcc_clock_gate``
with ``scan_en`` on its test enable, so all four are open in shift.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - stages
     - enable register, set from
   * - ``u_warp_gate``
     - ``u_warp``
     - 1 to 5
     - ``warp_open``: ``lead_due``, stage bits 1 to 4
   * - ``u_read_gate``
     - ``u_ring`` read access, line check and row select
     - 6 to 8
     - ``read_open``: reset, stage bits 5 to 7
   * - ``u_sample_gate``
     - ``u_align``, ``u_filter``, the coefficient selects of ``u_coef``
     - 6 to 14
     - ``sample_open``: stage bits 5 to 13
   * - ``u_control_gate``
     - stage bits 2 to 16, line marks along the pipe, token stages 3 to 15,
       ``release_row``, output registers
     - 1 to 16
     - ``control_open``: reset, ``lead_due``, stage bits 1 to 15, token
       stages 1 to 14

Each enable is a flop on the free clock, so it reaches its gate with most
of a cycle in hand even though the gate's clock arrives early. It is set in
the cycle before the edge that it lets through. A stage bit in that cycle
stands for a position that will be one stage further on, so a gate covering
stages a to b takes the bits a - 1 to b - 1. The gate therefore closes one
cycle after the last position has left its stages, which covers a short
ACTIVE and a line whose drain overlaps the next token as well.

A new position cannot be seen a cycle ahead, because the ``pos_valid`` pin
has 35% of the cycle and drives only its input register. Instead a counter
(``lead_count``) is loaded with 63 by each line token in the input register.
Positions start exactly 64 cycles after their token and then come on
consecutive cycles, so ``lead_due`` (count 1) marks the cycle before the
first position and every later position follows one already in stage 1.
With ACTIVE = 0 the warp and control gates open for one cycle and close
again. A frame end token loads no count. It follows the last position by
one cycle and travels on the token stages alone, which keep the control
gate open until its release. The hsync period of at least 68 + ACTIVE
cycles keeps a second token from arriving while a count runs.

What stays on the free clock: the input registers, the token's second
stage and the line marks (``line_open``, ``line_first``, ``frame_open``),
because a token arriving in the input register can't be foreseen, and the
lead counter, the four enables, the configuration slave, the warp row
loader, the writer and the ring's write side. A reset reaches the gates one
cycle late through the enables, which the minimum reset of 16 cycles
allows. Nothing on the warp and sample gates has a reset.

Write data to the written line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer's skid register (``head_data``) drives the ring's eight line
write registers (``write_data_q``), each of which loads through its own
leaf gate. Such a register has no mux at its D pins, so in release 1.1
every feed beat reached the D pins of all 512 of them over the height of
the macro columns. The writer now keeps the line being written as a one-hot
register (``write_line``), which changes only at a line's last beat or a
released frame end, and each line of the ring masks the write data and word
with its bit before its registers. Only the written line's D pins then move,
and a line register loads only when its own bit is set.

``scripts/power/write_path_buffers.tcl`` counts the buffers and inverters
on each leg of the path in a placed or routed partition
(``make write-path-buffers``). The release database and this RTL, both
placed by the same flow, compare as follows.

.. list-table::
   :header-rows: 1

   * - leg
     - release 1.1, placed
     - release 1.1, routed
     - masked, placed
   * - ``head_data`` to the masks
     - (no masks)
     - (no masks)
     - 146 buffers, 72 inverters
   * - to the 512 line register D pins
     - 145 buffers, 64 inverters
     - 147 buffers, 64 inverters, no hold buffer
     - none (512 AND2 masks drive the pins)
   * - line registers to the 1,024 macro data pins
     - 512 buffers, 512 inverters
     - 512 buffers, 841 hold buffers, 512 inverters
     - 512 buffers, 512 inverters

The placer puts every mask beside its register, so the shared buffers
ahead of the masks still switch with each beat. What the masks save is the
D pins of seven lines' registers, whose clocks rest low with the master
latch open, so every data change reached its internal nodes. The hold
buffers of the release lie on the last leg, which moves only with the
written line's register. The routed figures of this RTL come with its next
build.

Repeatable builds
-----------------

A clean build must give the same layout every time, so that an ECO or a
hand-off starts from a database that make can rebuild. Two clean builds of
release 1.2 (commit d152f81) repeated every database through placement, but
their tree-stage and global-route databases differed although their figures
were equal, and from detailed routing on every figure moved. The partition's
first routing iteration ended with 1,606 and 1,640 violations, its sign-off
setup at SS with +11.3 and +9.6 ps, and the top's hold at FF before its
post-route hold stage came to +9.3 ps in release 1.2 and -2.0 ps in the
second build.

Several of the tools' containers are ordered by memory address, so a session
that is given other addresses visits the same nets and cells in another order
and can write another database from the same inputs. Every OpenROAD stage of
both levels therefore runs under ``setarch --addr-no-randomize``, at the
thread counts that the makefiles pin (4 before the clock tree, 8 after). With
that, two clean builds of commit 96ee9a1 gave equal checksums for every stage
database of both levels, detailed routing included, but for the top's
global-route database, whose DEF, guides and figures were equal while its file
was 32 bytes longer in one build (runs/signoff_c3.rst). Their GDS files
differ only in the times written into them, and their SPEF files only in the
date line. ``make stage-checksums`` lists a build's checksums, and
runs/stage_checksums_1.2.1.txt holds those of release 1.2.1.

That holds only for a checkout whose path has the same length, built with
an environment of about the same size. A third clean build of the same flow
(run r13, from /work/r13 under ``env -i``) had an equal placement, then a
tree-stage database of the same length with other bytes and equal figures,
and a detailed route that went another way (runs/eco_signoff_1.3.rst).
Probes d1 to d4 ran the partition's tree stage alone from build B's placed
database. Only the one from a path of build B's length (20 characters)
with the shell's full environment wrote build B's database. A path of 9
characters, or ``env -i`` with five variables, each gave another, and two
runs that differed only in the length of HOME differed too. With
randomization off the heap starts at one address, and the tool copies the
environment and the normalized paths of its scripts into it, so their
lengths move every later object and with them the orders that follow
addresses. A small change can fall within the allocator's rounding (build B
ran with another HOME and other make arguments than d1 and wrote the same
database), which is why builds B and C agreed.

Release 1.2.1's stages stay as they are in release 1.3, so release 1.2.1
rebuilds exactly only under those conditions: a clean clone at a path of
20 characters, its build folder a link, the machine's shell environment
(39 variables, about 1,340 bytes) and ``make -j4 signoff`` with no variable
on the command line, since make passes those into every stage's
environment. Release 1.3's run r14 was made so, from /work/bcc-release-13,
and its start checks compare every stage with release 1.2.1's checksums. A
stage that ran under a fixed environment from a fixed working folder would
lift the condition, but it changes release 1.2.1's stages and is left to a
later release.

The post-route hold stage routes its buffers in sessions of its own. In the
second build of release 1.2, the top's stage put 2 hold buffers in, stopped
once on DRT-1231 (a pin with no access point), unrouted that pin's net and
routed again in the same session, which ended with 317 violations. A router
that has stopped keeps its state, so every attempt now starts in a fresh
session from the database that the buffer session wrote, with the nets of
stopped pins and of any violation unrouted as well, up to four attempts. A
new buffer also keeps two free sites on either side, so that it cannot take
the last access point of a neighbour's pin. The stage still fails when
violations remain after the last attempt.

Hold margins of the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The margins before detailed routing cover what detailed routing takes from
hold at FF, since the clock nets get new paths there.

.. list-table::
   :header-rows: 1

   * - level
     - global route, after repair
     - detailed route
     - taken by routing
     - builds
   * - partition
     - +15.0 ps
     - +4.9 ps
     - 10.1 ps
     - r8, r9, r10
   * - top
     - +25.0 ps
     - +9.3 ps and -2.0 ps
     - 15.7 to 27.0 ps
     - t13 and the second build of release 1.2
   * - top, 40 ps margin
     - +38.8 ps
     - +24.3 ps
     - 14.5 ps
     - t14, t15

The top's global-route repair keeps 40 ps instead of 25, which leaves at
least 13 ps after the largest loss seen. In release 1.2.1 it came to +38.8 ps
at global route and +24.3 ps routed (runs t14 and t15), and buffers after
routing mend only misses. The cost is hold buffers: the top has 12,673 cells
against release 1.2's 10,463.

The partition keeps its 15 ps. Its worst hold endpoint is the write enable of
a line-buffer macro (``u_ring.u_line[6].u_even.u_ram`` from
``write_even_q``) behind RVT hold buffers that no Vt swap can slow, and a
wider margin would add hold buffers on the ring's write path, which switches
in the flyback, where the idle power had 0.003 mW to spare in release 1.2.
Flat timing can read hold inside a partition a few ps worse than the
partition alone. In release 1.2.1 it read +5.4 ps at FF, the partition's own
figure, on the same endpoint in ``u_ch1``. The post-route Vt swaps for hold work within
18 ps of a miss instead of 12. They slowed 202 data cells instead of 26 and
cost no power, but they could not move that endpoint.

Since the build repeats, two builds of one commit no longer spread, and these
margins cover what detailed routing takes from hold when the inputs of a stage
change.

Scan
----

Full scan uses SDFH flops, swapped in after the floorplan and stitched by
location after global placement. SDFH has only QN, so every chain inverts
between flops. There are ten chains: two in each partition (chain 2c + k is
chain k of ``u_chc``) and two through the top's own flops. No chain ends on a
synchroniser's first stage. A partition has about 4,500 flops (est.), half
of them coefficients, so a chain is about 2,250 flops long, 23 us of shift
at 100 MHz.

Release 1.3: channel blank by ECO
---------------------------------

Release 1.3 adds CH_CTRL.BLANK (see *Catshark-BCC interface*, CH_CTRL) as
an ECO on the routed databases of release 1.2.1. The
released RTL, benches, constraints and flow stay as they are. The change
lives in ``eco/*.patch``, which ``make eco-src`` applies to a copy in
``build/eco/src``, and in ECO stages and configurations of its own.

Where the value is taken
~~~~~~~~~~~~~~~~~~~~~~~~

A line takes BLANK at its token into ``token_blank``, loaded with
``pos_line_s1``. The value is copied into the blank registers while the
line's first position is in the input register (``stage_valid[1] &&
sol_stage[1]``), and the blank registers zero the output register's data
input. The copy can't be made at the output stage. The position needs
``CHANNEL_LATENCY`` - 2 = 14 more cycles to reach it, while the next token
enters ACTIVE + 4 cycles after the first position, so with ACTIVE of 8 or
less the copy would take the next line's value (review E1). At the input
register the copy is safe both ways. The line before has left the output
register at most 11 cycles after the token, and the next line's first
position comes at least 69 cycles later. A token of a line with ACTIVE = 0
loads only ``token_blank``, and the next token overwrites it.

====================  ===========  =================================  ====================
register              clock        loaded when                        reset
====================  ===========  =================================  ====================
``u_config.blank``    ``clk``      CH_CTRL write, byte 0 strobe       ``rst_n``, synchronous
``token_blank``       ``clk``      ``pos_line_s1``                    ``rst_n``, synchronous
``blank_low``         control      first position in stage 1          ``rst_n``, synchronous
``blank_high``        control      first position in stage 1          ``rst_n``, synchronous
====================  ===========  =================================  ====================

``blank`` and ``token_blank`` are on the free clock. The CH_CTRL registers
need no gate (synthesis keeps ``y_shift`` on the free clock, with the
synchronous reset over the enable), and the control clock's gate is closed
in the token's cycle. The architecture names the configuration registers'
gate and the pipeline control's gate; the netlist has no configuration gate,
so this plan follows the netlist.

Fanout
~~~~~~

One blank register would drive 16 zeroing gates, twice the fanout limit of
8 (review E2). The RTL has one copy for each byte of the output register,
kept apart by ``(* keep *)``. In the layout each copy's QN also carries its
own hold term and the next scan input, so its eight AND2 gates hang on a
BUFx2 and no new net has more than 8 loads.

Cells, places, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO script (``flow/eco/``, ``make eco-channel``) reads the released
partition, finds every object by name or query, and adds 41 cells by hand
from the patch: 4 SDFHx1, 20 AND2x2, 4 AOI22x1 and 13 small gates, all RVT.
The patched RTL is synthesized as well, and the script checks the four new
registers' names and clocks against that netlist. Each cell goes into
filler sites beside the cells that it joins. Filler cells are removed only
where a new cell goes and the rows are filled again after routing, and
every start cell is locked while the new ones are legalized (review E3).

Each new flop sits on the nearest leaf with room of the branch that clocks
its reference register (``y_shift[0]``, ``pos_line_s1``, ``out_sol``), as a
scan flop inserted into chain 1 beside its neighbour, which grows from
2,842 to 2,846 flops. Only the nets whose pins change are unrouted, routed
globally in incremental mode and then in detail, one fresh session an
attempt as in the released hold stage.

Timing of the output register's data input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``out_sample`` D input gains one AND2 from ``sample_s15``. The blank
side is a one-cycle path from a flop through a BUFx2 into the AND2. In run
b1 (the flow's own extraction) the worst path through a zeroing gate has
627.5 ps of setup at SS and 37.9 ps of hold at FF. The AND2 on the sample
side did not make any path the partition's worst. The worst touched path is
the read-back into ``cfg_rdata[4]``, with 9.0 ps, so no cell was resized.
runs/eco_channel.rst holds the figures.

The start is the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before each level's ECO, ``make`` compares the databases that it rebuilt
with ``runs/stage_checksums_1.2.1.txt`` (written by
``scripts/flow/stage_checksums.py`` from release 1.2.1's build B), and
stops where one differs (``release-start-channel``, ``release-start-top``).
Release 1.2.1's configurations then run on the rebuilt databases without
``--record``, so that their ``record`` check holds the figures to release
1.2.1's.

In release 1.3 the top's database did not change: its make file copied
release 1.2.1's top into ``build/bcc_top_eco`` and merged the GDS with the
ECO's partition. That file is kept as ``flow/eco/top_copy.mk`` and runs at
commit d7a62e4. Release 1.4 changes the top's RTL, so its top is a new run
(next section).

Release 1.4: sweep y and a new top
----------------------------------

Release 1.4 changes the sweep generator alone (``eco/sweep_y_rtl.patch``).
The line writers are released by the y of each frame end token, so a frame
must never ask for rows below that y. In release 1.3 the frame end after a
frame's last line carried the Y_START read at that line's edge, while the
next frame took its first y from Y_START at its own first edge. A Y_START
lowered in the blank then found the ring full of later lines, and every
sample of that frame underran. The same happened when y wrapped past 0xFFFF
inside a frame, because the writers had moved on to lines 1024 and beyond.

The generator now keeps the y of each frame end token in ``frame_y``, and a
frame starts there. Every frame end token carries Y_START as the register
holds it when the token is sent, so a write takes effect at the next frame
end token. Both adders (the next line's y and the hint) carry into a 17th
bit and stop at 0xFFFF. In synthesis the generator grows from 807 to 823
cells (118.5 to 124.2 um2), the 16 flops of ``frame_y`` behind one new clock
gate, and no partition is touched.

The partition is release 1.3's, built as before (ECO on release 1.2.1). The
top runs the released flow again (``make eco-top``) on the patched sources
and the ECO partition's views into ``build/bcc_top_eco``, with the same
floorplan, grid, scan and tree scripts. Its configuration
(``signoff/bcc_top_eco.toml``) therefore has no ``[frozen]`` table.

Verification
------------

The reference model (``model/bcc_model.py``) is bit-exact at the driver
interface and cycle-exact from ``mirror_hsync`` to ``drv_*``. It follows the
feed's rules beat by beat but does not model the depth of the feed stations,
so ``feed_ready`` is not cycle-exact. ``tests/test_model.py`` holds the model's
hand-worked cases, and ``model/make_vectors.py`` writes the vector case that
the testbench replays.

The top-level testbench is written from *Catshark-BCC interface* and checks
every output against its own scoreboard. The partitions are tested where they
stand in the top. Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - sustained sweep with the feed running, prints ``FIGURE
       samples_per_kcycle`` (4,000 required), ``FIGURE latency_cycles`` and
       ``FIGURE channel_skew_cycles``, and gives the activity for power
   * - ``resets``
     - each reset alone and together at its minimum length, in mid-traffic
       and in each cycle of a partition access, with an access in the first
       cycle after each reset ends
   * - ``r1_reach``
     - y start 0.5 and y steps 0.75 and 1.0 with map dy at +/-2.98, no
       underrun
   * - ``r2_word_phase``
     - a ramp image swept through all eight word phases and both line edges
   * - ``r3_short_flyback``
     - the shortest ``mirror_hsync`` period with map rows that differ, first
       64 samples of every line
   * - ``r4_axi_phase``
     - the AXI master on each phase of ``axi_clken``, ``rst_n`` pulsed alone
       during a write, partition writes and read responses counted
   * - ``r5_mesh_edges``
     - a map with distinct edge columns and rows, continuity at x = 960 and
       in the bottom cell
   * - ``r6_image_edges``
     - x' = 0.5 and 1022.5, dx of +/-20 at both ends, dy of +/-2.5 on the
       first and last lines
   * - ``r7_sync``
     - coincident edges at random phase, pulses of the minimum width, a
       ``mirror_vsync`` pulse that ends before ``mirror_hsync``, a glitch
       shorter than one cycle, and an edge while busy (SYNC_ERROR)
   * - ``frames``
     - several frames with LINES shorter than the source frame, a frame
       start before the last line, the first line of each frame at the shortest
       period
   * - ``release_clamp``
     - warp at the reach limits on every line, with the assertion that the
       slot being written is never read
   * - ``model_vectors``
     - replays ``tests/cases/model_vectors.txt`` and compares every sample

The vector case has 1,024 positions a line, 6 lines, 16 source lines, a
seeded random map with dy within +/-2.9 lines and dx within +/-5 pixels, a
different cubic kernel and gain per lane, and Y_START at 1.625 lines. In the
model the earliest read comes 816 cycles after its line was written, so the
bench's feed stations cannot cause an underrun there.

A second bench of the top, ``tests/bcc_warp_row_tb.sv`` (``bcc_warp_row_tb``,
an extra bench in ``signoff/bcc_top.toml``), is aimed at the warp row built
ahead. Sign-off runs it in the coverage and mutant checks, which CI runs, and
not under ``--only bench``, which runs ``bcc_tb`` alone. It also drives only
the ports and checks every sample against the reference arithmetic of
``tb/bcc_ref_pkg.sv``. Each sweep frame gets a source frame of 8 lines that is
complete in the ring before the frame starts, so no read can underrun and
every sample is exact.

The bench works out each line's row from the map and Y_SHIFT as they stood
when the line's token entered the partition. Let E0 be the ``clk`` edge that
first samples the line's ``mirror_hsync`` high, so the token is at the
partition's port from E0 + 3 and the first position from E0 + 67.

- A map or CH_CTRL write whose ``s_axi_bvalid`` is seen by E0 + 4 was
  acknowledged inside the partition before the token entered, so the line
  must use it.
- A write whose later AW or W handshake comes at E0 + 67 or later reached the
  partition after the first position, so the line must not use it.
- A write in between may go either way. Every sample of the line must then
  fit the row with it or every sample the row without it.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``short_lines``
     - ACTIVE of 0, 1 and 33 in every order at the shortest ``mirror_hsync``
       period (68 + ACTIVE cycles), with y and map rows that change on every
       line, over five frames
   * - ``hint_miss``
     - lines whose y differs from the one that the previous line announced:
       Y_STEP written during a line and Y_START changed between frames. With
       Y_START unchanged, map and CH_CTRL writes between frames on three lanes
       and none on the fourth, then a core reset between frames, after which
       Y_SHIFT is 0 on every lane
   * - ``map_race``
     - one write per line to a node of the current row, its handshake stepped
       cycle by cycle from 16 cycles before E0 to 80 after it on both
       ``axi_clken`` phases, at a period of 164 or 165 cycles. The next line
       must use every write
   * - ``ctrl_race``
     - the same with CH_CTRL writes that change Y_SHIFT
   * - ``map_latency``
     - map reads in steady state (Y_START and Y_STEP fixed, ACTIVE = 200, a
       period of 300 cycles, no map or CH_CTRL write), one per line with its
       AR handshake stepped from 5 cycles before E0 to 36 after it on both
       ``axi_clken`` phases, then a read late in each line ahead of a read on
       the same lane after the next token. Every read must answer within 20
       cycles of its handshake

Each race run fails unless the handshakes cover every cycle from before the
token to past the first position, the next line is decided for every write,
and at least two writes fall on each decided side of a line's own token.

``map_latency`` looks at the warp row through the configuration port, since
a row rebuilt in the lead-in without need changes no sample. In steady state
every token finds a matching built bank, so no build runs while a read is
served, and a read takes 14 cycles from its AR handshake to ``s_axi_rvalid``.
A read that meets a lead-in build waits behind its map reads, for up to 48
cycles in the faults below. The bound of 20 cycles keeps a margin of three AXI clock cycles over
the normal case. The run also aims reads into the lead-in builds of the first
line after the reset and of two lines after a line with ACTIVE = 0, and it
fails if any of those answers within the bound, so reads that miss the
lead-in cannot pass unnoticed.

The bench was run on scratch copies of the RTL, each with one fault patched
into ``bcc_channel.sv`` or ``bcc_config.sv``, and fails on each of them. Each
entry gives the wrong samples that the run counted, and any of them fails the
run.

.. list-table::
   :header-rows: 1

   * - fault
     - ``short_lines``
     - ``hint_miss``
     - ``map_race``
     - ``ctrl_race``
   * - after a line without positions, the row is loaded for the y of the
       token two back
     - 1,346
     - 2,400
     - 384
     - 384
   * - a token less than 40 cycles after the previous line's first position
       gets the row of the token two back
     - stopped at 100 mismatches
     - 2,400
     - none
     - none
   * - after a line whose first position came 40 or more cycles before the
       token, the row is loaded for the y that the line announced
     - 140
     - 5,732
     - none
     - none
   * - map writes acknowledged at once and written 16 cycles later
     - none
     - none
     - 1,233
     - none

These faults were planted in release 1.1's RTL, which built every row in
the lead-in. On the RTL with the build ahead, ``make fault-warp-row`` plants
a token that swaps in the back bank on its y alone, built or not, and
``short_lines``, ``hint_miss``, ``map_race`` and ``ctrl_race`` all fail on it. ``map_race`` and ``ctrl_race`` judge the next line for
every write near a first position.

Two faults of the build ahead change no sample and are caught only by
``map_latency``. ``tests/faults/warp_row_rebuild.py`` patches each into
``bcc_warp_row.sv`` of a scratch copy, and the other four runs pass on both.

.. list-table::
   :header-rows: 1

   * - fault
     - ``map_latency``
   * - every token builds in the lead-in, even with a matching built bank
       (``every_token``)
     - 72 of 114 reads over 20 cycles, up to 48
   * - a map read clears the built flag as a write does (``read_clears``)
     - 15 of 114 reads over 20 cycles, every read after a token that
       follows a read late in the line, up to 46

A build ahead that is stopped by a token but lets its interpolation pipeline
run on is not covered. It has made its map reads already and the lead-in
build writes every node again, so we found no port at which it shows, other
than as power in the flyback.

The RTL carries assertions: the slot being written is never read, the warp
row is not written while a position uses it, and at most one of the position
bus strobes is high. Signoff builds the bench with ``--binary --timing``, and
whether that build evaluates them has not been checked, so the assertions
count as checked only in the development runs made with ``--assert``, which
are not part of the repository.

Mutants (``signoff run ... --only mutants``) are caught in every draw but
two mutants at the partition and five at the top. The first four survivors
below were applied by hand to a scratch copy of the RTL of release 1.1 and
run through the whole bench with a trace of every port in every cycle; the
last three, in the RTL that builds the warp row ahead, were reasoned out and
not run by hand. None breaks a rule that the specification states, so they
stay listed:

- ``cfg_rdata`` of a partition held wrong outside its acknowledge cycle. The
  top's bridge samples it only with ``cfg_ack``, so no top-level port shows
  it, and the partition has no bench of its own.
- bit 7 of the tap alignment's select index inverted (mutant 10 at the top).
  The index is then out of range, which the language leaves unknown, and
  Verilator keeps only the seven bits that address the word, so it returns
  the same sample. The port trace matched the unmutated design in every
  cycle of all 12 bench runs.
- ``head_load_tail`` stuck at 0 in the line writer (mutant 91). It changes
  only when ``feed_ready`` rises and falls. A scratch case that cuts a frame
  short while the writer is held shows one extra beat taken early and two
  cycles of ``feed_ready`` low later, with every driver output unchanged.
- ``~main_valid`` stuck at 0 in a feed station's free flag (mutant 107). A
  stalled, empty station then holds one beat instead of two, so
  ``feed_ready`` changes by a cycle and the driver outputs stay the same.
- ``lead_count != 0`` stuck at 1 in a partition (mutant 106 at the top). The
  lead count then wraps and runs on, so with no line the gates near the root
  open for one cycle in 64. Each line token still reloads the count, so the
  gates open before every first position as before, and only power changes.
  The proof of equivalence does not finish at the top's size.
- ``!map_done`` inverted in the warp row's ``access_waiting`` (mutant 22 at
  the top). A map access that waits at a line token is then served after
  the lead-in build instead of before it, which changes only whether its
  write is used by that line, and the interface leaves that case free.
- ``!rst_n || stop`` stuck at 0 in the warp row's ``node_valid`` (mutant 103
  at the partition). A build that a token stops keeps its node pipeline
  running for a few cycles, but the lead-in build that follows writes every
  node again before the first position, so no sample changes.

Two more of the warp row change no sample and are caught by the warp row
bench's ``map_latency`` run, which runs in both configurations: every token
building in the lead-in, and a map read clearing the built flag.

The specification lets ``feed_ready`` fall in any cycle and does not give the
depth of the feed stations, so a check on how many beats a stalled lane takes
would test the RTL's buffers, not the specification.

Own scripts cover what the sign-off command does not measure: a scan shift
simulation through every chain, a short four-state simulation in Icarus in
which no control output is unknown after reset, flat timing across both
levels, latency and channel alignment, idle power in both windows, SLVT
share, clock slew at every clock pin, utilization, and channel widths.

Sign-off
--------

Each level has its configuration in ``signoff/``, which includes the
specification's limits for that level. The partition is run whole first and
then the top, which reads the partition as a hardened macro with its own
Liberty, LEF and GDS.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - setup and hold, ``func`` and ``shift``, slow and fast corners
     - 0 ps slack, 30 ps setup and 8 ps hold uncertainty
     - sign-off command, both levels, and the flat timing script
   * - position-to-pin latency
     - 21 cycles
     - ``FIGURE latency_cycles`` in ``workload``
   * - channel skew
     - 0 cycles
     - ``FIGURE channel_skew_cycles`` in ``workload``
   * - throughput
     - 4,000 samples per 1,000 active cycles
     - ``FIGURE samples_per_kcycle`` in ``workload``
   * - static IR drop
     - 1.0% partition, 2.0% top
     - sign-off command at each level
   * - idle standard-cell power
     - 15% of full load in both windows
     - idle power script on the final netlist
   * - SLVT share
     - 28% of cells at each level
     - own script on the final netlist
   * - partition utilization
     - 52% at the floorplan
     - floorplan check in CI

CI runs ``signoff run --only lock,design,bench`` and the early check on each
level, and the flow up to global placement of the partition. ``make
signoff`` rebuilds both levels from a clean checkout to GDS and runs the
command and the scripts above. Until every level passes, each miss stands in
``signoff/pending`` with its figure.
