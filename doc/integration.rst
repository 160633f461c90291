Catshark-BCC integration notes
==============================

Catshark-BCC is one hard block, ``bcc_top``, of 271.566 x 468.720 um, fixed
at the RTL freeze (runs t7 and t10). It holds four copies of the hardened partition
``bcc_channel``, one per laser, around a central spine. The feed, AXI4-Lite,
mirror syncs, clock, resets and scan enter at the south edge, and the laser
driver interface leaves at the north edge to the adjacent block. The ports,
registers and their behaviour are specified in *Catshark-BCC interface*, and
these notes give what the chip around the block must provide and can expect.

Placement and pins
------------------

The block is placed R0, with its driver interface facing the neighbour on
the north edge. The bump pattern and supply pins below are given in that
orientation. Inside, the partitions stand in two columns with a spine of
40.014 um between them and channels of 8.64 um between the south and north
pairs (runs t7 and t10, the same floorplan).

.. list-table::
   :header-rows: 1

   * - instance
     - laser
     - lower left corner, um
     - orientation
   * - ``u_ch0``
     - red
     - 4.320, 17.280
     - R0
   * - ``u_ch1``
     - green
     - 155.790, 17.280
     - MY
   * - ``u_ch2``
     - blue
     - 4.320, 241.920
     - R0
   * - ``u_ch3``
     - near-infrared
     - 155.790, 241.920
     - MY

Each partition is 111.456 x 216.000 um, and its pins face the spine. Signal
pins of the block are on the south and north edges only, on M5 and M7 in
turn, 0.5 um deep at a 0.384 um pitch with 2 um between groups (runs t7 and
t10).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span, um from the west edge
     - order from west to east
   * - south
     - 414
     - 48.208 to 222.992
     - feed lanes 0 and 2, scan chains 0, 1, 4 and 5, AXI write channel,
       ``axi_aresetn``, ``axi_clken``, ``rst_n``, ``clk`` (at 135.804),
       ``mirror_hsync``, ``mirror_vsync``, ``scan_en``, ``test_mode``, scan
       chains 8 and 9, AXI read channel, scan chains 6, 7, 2 and 3, feed
       lanes 3 and 1
   * - north
     - 76
     - 113.964 to 157.584
     - driver lanes 0, 2, 3 and 1, with 6 um clear on each side of the
       middle

The block routes signals on M1 to M7 and carries its power grid on M8 and
M9 over the whole die, so the chip should route no signal across it.

Clocks
------

``clk`` is the 1.0 GHz core clock and enters at the middle of the south
edge. The block builds its own tree from a BUFx16f at the pin, and its
registers see ``clk`` late by the tree's insertion delay.

.. list-table::
   :header-rows: 1

   * - mean clock arrival at the registers, ps after the ``clk`` pin
     - SS 0.63 V 100 C
     - TT 0.70 V 25 C
     - FF 0.77 V 0 C
     - run
   * - ``clk``, registers of the top
     - 599
     - 441
     - 348
     - s16
   * - ``clk_axi``, registers of the AXI block
     - 592
     - 430
     - 335
     - s16
   * - ``clk`` inside a partition, after its own ``clk`` pin
     - 241
     - 179
     - 145
     - s15

The port budgets below count from this mean arrival. At chip level the
neighbours' registers must therefore see ``clk`` about as late as the
block's own, or the block's ``clk`` pin must be fed that much earlier. The
latest register of the block, counting those inside the partitions through
their timing views, sees ``clk`` 663.4 ps after the pin at SS. It is the
top's own ``u_cfg_bridge.cfg_req[1]`` (run t13, own clock tree check). The
partitions' ``clk`` pins see the edge 342 to 395 ps after the block's pin at
SS, early and late. The plan gave them 360 ps, but the partitions are padded
to meet the top's own latest register, so a shorter path to the pins would
only add pads.

``axi_clken`` comes from a flop of the system clock controller on ``clk``.
It must be high in every second ``clk`` cycle, in the cycle before each
rising edge of the AXI master's clock, and must run from before either
reset is released. The block gates ``clk`` with it at the root of its tree
to make ``clk_axi`` at 500 MHz, which is high in the first half of every
second ``clk`` cycle. No reset of the block moves that phase, so the AXI
master's clock must be ``clk`` divided by two in the same phase. In shift
mode ``test_mode`` opens the gate, and ``clk_axi`` follows ``clk``.

``mirror_hsync`` and ``mirror_vsync`` are asynchronous and each passes a
two-flop synchroniser on ``clk``.

Resets
------

``rst_n`` and ``axi_aresetn`` are active low. They may be asserted at any
time and in any order, and each must stay low for at least 16 ``clk``
cycles with ``axi_clken`` running. Release them after ``clk`` and
``axi_clken`` are stable. Both are synchronised inside the block, and every
register acts on them synchronously, so the internal core reset starts
2 cycles after ``rst_n`` is first sampled low and ends 2 cycles after it is
first sampled high.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - keeps
     - while asserted
   * - ``rst_n``
     - the position generator, the feed distributor, the output registers
       and every partition, with CH_CTRL and CH_SRC_LINES
     - the global registers, the map and the coefficients
     - ``feed_ready`` and ``drv_valid`` are low, and a partition access
       that reaches the partition bridge then ends with SLVERR
   * - ``axi_aresetn``
     - the AXI4-Lite slave, the bridge to the partitions and the global
       registers, so CTRL.ENABLE falls
     - the core domain, which finishes the line in progress and then stops
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low

What happens to an access in flight when either reset starts is given in
*Catshark-BCC interface*, section Clocks and resets. The map and the
coefficients are never reset, so firmware loads them once after power-up.

Mirror syncs
------------

The generator acts on the rising edge of the synchronised ``mirror_hsync``
and latches the rising edge of the synchronised ``mirror_vsync`` until the
next ``mirror_hsync`` edge takes it. The driver of both pins must keep to
these rules:

- A pulse is seen when it is high at one or more rising edges of ``clk``.
  Pulses of 4 cycles or more are always seen.
- The ``mirror_hsync`` period must be at least 68 + ACTIVE cycles (1,092
  cycles at 1,024 positions). An edge that comes sooner is ignored and sets
  STATUS.SYNC_ERROR.
- A ``mirror_vsync`` edge may come in the same cycle as the ``mirror_hsync``
  edge that starts the frame, or any time after the previous line's edge. A
  ``mirror_vsync`` pulse that stays high across several ``mirror_hsync``
  edges starts one frame only.

The samples of position i of a line leave on ``drv_*`` of all four lanes in
the cycle that starts at edge E0 + 85 + i, where E0 is the first ``clk``
edge that samples ``mirror_hsync`` high. The position-to-pin latency is 18
cycles on every lane, with 0 cycles between the lanes (runs s11 and s12,
testbench).

Bring-up
--------

1. Release ``axi_aresetn`` and ``rst_n``.
2. Program the global registers (X_START, X_STEP, ACTIVE, Y_START, Y_STEP,
   LINES) and each partition's CH_CTRL and CH_SRC_LINES.
3. Load each partition's map and coefficients.
4. Set CTRL.ENABLE. The generator sends a frame end token, which lets every
   lane accept its first source frame up to line floor(Y_START) + 4.
5. Start the feed on all four lanes, then the mirror syncs. Give the feed
   time to deliver those lines (about 256 cycles a line) before the first
   ``mirror_hsync`` of the first frame.

Feed and sweep frame lock
-------------------------

The sweep leads and the feed follows. Each lane accepts source line n only
when n is at most floor(y) + 4 for the latest line whose token has been
released, so the fabric can run ahead by about four lines and then sees
``feed_ready`` low. After the last sweep line of a frame (LINES), the frame
end drops what is left of the source frame up to the next ``feed_sof``. The
writer then writes lines 0 to floor(Y_START) + 4 of the new source frame at
one beat a cycle, and only the lines around Y_START stay in the ring. A source
frame that starts early waits for the frame end. The fabric must therefore
deliver 256 beats a lane within P + 56 cycles of each ``mirror_hsync`` edge (P
is the line period), and the vertical blank must cover the dropped beats plus
(floor(Y_START) + 5) x 256 cycles, for example 1,792 cycles at a Y_START of 2
lines and 8,448 cycles at 28 lines.

Port budgets
------------

Each budget is the time the outside of the block takes, counted from the
mean clock arrival at the block's registers. For an input it is the latest
arrival at the pin after that clock edge, and for an output the time that
the receiver needs before the next edge. Every minimum is 0 ps, so the
outside must hold an input until the block's registers have seen the edge,
and an output may change right after it. The budgets assume that each input
is driven like a BUFx2_ASAP7_75t_R and each output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - budget outside
     - set by
   * - ``feed_valid``, ``feed_data``, ``feed_sof``, ``feed_eol``
     - in
     - ``clk``
     - 450 ps
     - specification
   * - ``feed_ready``
     - out
     - ``clk``
     - 450 ps
     - specification
   * - ``drv_valid``, ``drv_sol``, ``drv_sof``, ``drv_sample``
     - out
     - ``clk``
     - 400 ps
     - specification
   * - ``s_axi_*``
     - in, out
     - ``clk_axi``
     - 900 ps
     - specification
   * - ``axi_clken``
     - in
     - ``clk``
     - 400 ps
     - team, since the gate sits at the root of the tree, ahead of the
       registers' mean arrival
   * - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 10% of the period (100 ps, 1,000 ps in shift)
     - team
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``clk``
     - 25% of the period (250 ps, 2,500 ps in shift)
     - team
   * - ``mirror_hsync``, ``mirror_vsync``, ``rst_n``, ``axi_aresetn``
     - in
     - none
     - at most 1,000 ps from the pin to the first synchroniser stage, with
       no hold check
     - team

Inside the block, the partition's bus ports are budgeted the same way. The
top's side of each boundary takes 65% of the cycle (650 ps), the partition
keeps 35%, and ``scan_en`` gets 10%. The partitions' registers sit 196.7
to 253.9 ps behind the partition's ``clk`` pin in its slow timing view,
earliest to latest (run r8). The top's tree shifts the partitions' ``clk``
pins against its own registers until the skew between the two, early
against early and late against late, is smallest. That skew is 51.6 ps at
SS (run t13, own clock tree check).

Driver interface at the north edge
----------------------------------

Every ``drv_*`` pin is driven from a register in the north strip, and the
neighbour sees the pins change in the window below, taken from the ``make
handoff`` report of run t13. Times are in ps after the ``clk`` edge at the
block's ``clk`` pin and include the 5% derates. The slacks also include the
30 ps and 8 ps uncertainties.

.. list-table::
   :header-rows: 1

   * - corner
     - latest change
     - earliest change
     - slack against the 400 ps budget
     - slack against the 0 ps minimum
   * - SS
     - 861.7 (``drv_sample[31]``)
     - 661.2 (``drv_sol[1]``)
     - +347.4
     - +94.2
   * - TT
     - 614.7
     - 481.6
     - +425.6
     - +61.4
   * - FF
     - 471.6
     - 375.6 (``drv_sol[3]``)
     - +469.2
     - +42.5

At SS the outputs settle 862 ps after the ``clk`` edge at the pin, close to
the next edge, because the output registers see ``clk`` about 620 ps late.
The neighbour's capture registers must therefore see the edge about as
late. Measured from
the clock at the register that the hand-off SDC takes as its reference, the
outputs settle 222.6 ps after the edge at SS and change no earlier than
50.5 ps after it at FF (run t13).

Channel blank (added in release 1.3)
------------------------------------

Release 1.3 adds CH_CTRL.BLANK, bit 4 of the CH_CTRL register of each
partition (at 0x4000 + 0x1000 * c), so that firmware can take the photodiode
grid scans of one laser at a time while the sweep and the other lasers run.
The interface gives the behaviour in its sections Channel blank, Registers
and Access rules. What the chip around the block sees of it:

.. list-table::
   :header-rows: 1

   * - seen by
     - what changes
     - what stays
   * - firmware
     - CH_CTRL bit 4, RW, reads back as written, 0 after ``rst_n``
       (``axi_aresetn`` alone keeps it). Set, the lines whose token finds
       it set give 0 on every sample of that lane
     - Y_SHIFT in bits 2..0, CH_STATUS (an underrun in a blanked line still
       sets UNDERRUN), the other partitions, the global registers, map and
       coefficients
   * - firmware, timing of a write
     - a write acknowledged before a line token enters the partition is
       used by that line, a later one from the next line on. No line is
       partly blanked, at any ACTIVE and line period
     - the write takes about 10 ``clk`` cycles, as any partition access
   * - firmware, cost
     - a BLANK write, like a Y_SHIFT write, clears the built flag of the
       warp row, so the next line may build its row again in its lead-in
       (about 0.2 mW in that flyback, est.)
     - the samples of every lit line
   * - driver interface
     - ``drv_sample`` bits 16L+15..16L are 0 in every cycle of a blanked
       line of lane L with ``drv_valid``
     - ``drv_valid``, ``drv_sol``, ``drv_sof`` and their timing on every
       lane, the other lanes' samples, the 18-cycle latency, every pin and
       its window
   * - layout and hand-off
     - 41 cells in each partition copy, added on the routed partition of
       release 1.2.1 (see the design plan, section Release 1.3: channel
       blank by ECO)
     - the partition's outline, pins and pin order, the top's netlist,
       placement and every layer; the top is release 1.2.1's layout with the
       ECO partition in its four places

For a scan of laser L, firmware sets BLANK in the three other partitions in
the flyback, waits for the next frame, takes the scan and clears BLANK again.
A write acknowledged in the vertical flyback, before the next frame's first
line token, holds for that whole frame. The driver needs
nothing new: a blanked lane is a lane whose samples are 0, so a driver that
keys the laser off at sample 0 turns it off for those lines, and one that
maps 0 to a bias level keeps that bias.

Power
-----

The block has one supply domain, VDD at 0.7 V nominal and VSS. Both pins are
on M9, seven straps of 1.6 um each running the full height of the die
(1.071 to 467.649 um), placed under the bump columns (runs t7 and t10). Below them,
M8 carries straps of 2.0 um every 10 um for each rail, which take each
partition's current sideways to the M9 columns.

.. list-table::
   :header-rows: 1

   * - rail
     - strap and bump columns, x in um
     - bump rows, y in um
     - bumps
   * - VDD
     - 12.283 + 38k, k = 0 to 6 (up to 240.283)
     - 15.860 + 38k, k = 0 to 11 (up to 433.860)
     - 84
   * - VSS
     - 31.283 + 38k, k = 0 to 6 (up to 259.283)
     - 34.860 + 38k, k = 0 to 11 (up to 452.860)
     - 84

Each rail's bumps lie on a 38 um square pattern, seven columns by twelve
rows, and the VSS pattern is the VDD pattern moved half a pitch east and
north. The pattern is centred on the die, and each bump is a 16 um pad on
M9. The chip's bump map must put a bump of the right rail over each
position, because the static drop below was computed from these positions.

The specification's 3% of static drop per rail is shared out as 1.0% in the
partition and 2.0% at the top, since the two drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``bcc_channel``, fed at the top's M7 crossings
     - 1.0%
     - VDD 0.54% (3.8 mV) (est.), VSS 0.54% (3.7 mV) (est.)
     - s15
   * - ``bcc_top``, fed from the bumps, with each partition's current
     - 2.0%
     - VDD 0.94% (6.6 mV) (est.), VSS 1.75% (12.2 mV) (est.)
     - s16

Sign-off enters each partition's current, 56.3 mW at TT from the partition's
own run, at one node tied to the middle of the partition's M6 supply pins.
The top's run therefore follows the partition's run of the same build, as
``make signoff`` orders them. The worst VSS node lies at ``u_ch3``'s supply
terminal in run s16. On the former M8 grid (1.6 um every 20 um) VSS
dropped 2.62% in run s5.

At full load at TT each partition draws 56.3 mW (est., run s15), 44.8 mW of
it in its macros, and the top's own cells 2.9 mW (est., run s16). The block
therefore draws 228.2 mW, 179 mW of it in the macros.

Scan
----

Scan shift runs with ``test_mode`` and ``scan_en`` at 1, every scan flop on
``clk`` at up to 100 MHz. ``scan_en`` also holds every clock gate open, and
``test_mode`` only bypasses the ``clk_axi`` divider. In functional mode both
must be tied to 0. There are ten chains, and each inverts between its flops
because the scan flops have only an inverted output, so the pattern leaves
``scan_out`` inverted on a chain with an odd number of flops.

.. list-table::
   :header-rows: 1

   * - chain
     - through
     - flops
     - ``scan_out`` inverted
     - run
   * - 0, 2, 4, 6
     - chain 0 of ``u_ch0``, ``u_ch1``, ``u_ch2`` and ``u_ch3`` in turn
     - 2,842
     - no
     - r8
   * - 1, 3, 5, 7
     - chain 1 of ``u_ch0``, ``u_ch1``, ``u_ch2`` and ``u_ch3`` in turn
     - 2,842
     - no
     - r8
   * - 8
     - the top's own flops
     - 854
     - no
     - t13
   * - 9
     - the top's own flops
     - 856
     - no
     - t13

Chains 0 to 7 cross the top unregistered. The longest chain takes 28.4 us to
load at 100 MHz. The scan shift simulation passes on the final netlists of
both levels, with 24,446 flops in all (run t13 with r8, in the clean
checkout's ``make signoff``).

Hand-off views
--------------

``make handoff CHANNEL_RUN=r8 TOP_RUN=t13`` writes the views under
``build/handoff/`` from the finished builds in ``build/bcc_channel`` and
``build/bcc_top``. ``HANDOFF_CHANNEL_DIR`` and ``HANDOFF_TOP_DIR`` point it
at other builds, and the run names must name the builds given. The target
builds nothing. It stops without a manifest when a file is missing, when the
partition's views were not written from its GDS, when the top was finished
on another partition GDS or Liberty than the one handed off (both read from
the stages' stamps), or when a file is older than its level's database.
For runs r8 and t13 it took about twelve minutes on two threads, beside
other runs.

.. list-table::
   :header-rows: 1

   * - file under ``build/handoff/``
     - content
   * - ``bcc_channel/bcc_channel.gds``
     - partition layout
   * - ``bcc_channel/bcc_channel.lef``
     - partition abstract
   * - ``bcc_channel/bcc_channel_{slow,typical,fast}.lib``
     - partition timing views, one corner each
   * - ``bcc_channel/bcc_channel.v``
     - partition netlist
   * - ``bcc_channel/bcc_channel_{slow,typical,fast}.spef``
     - partition parasitics
   * - ``bcc_channel/bcc_channel.{func,shift}.sdc``
     - partition constraints, one mode each
   * - ``bcc_top/bcc_top.gds``
     - top layout with the four partitions as cells
   * - ``bcc_top/bcc_top_flat.gds``
     - top layout with the partitions merged into the top cell
   * - ``bcc_top/bcc_top.v``
     - top netlist, ``bcc_channel`` as four instances of a macro
   * - ``bcc_top/bcc_top_{slow,typical,fast}.spef``
     - top parasitics
   * - ``bcc_top/bcc_top.{func,shift}.sdc``
     - top constraints, one mode each
   * - ``bcc_top/bcc_top.func.north_ports.rpt``
     - worst ``drv_*`` setup and hold paths at each corner
   * - ``MANIFEST.json``
     - each file with its level, kind, corner or mode, sha256, size, source
       file, run, and the commit of the checkout with a flag for local
       changes

The GDS, LEF, Liberty, netlists and SPEF are the flow's final files as they
stand. The netlists leave out taps, fillers and decaps. The SRAM macros
have no layout in the kit, so they stay empty cells in every GDS. The kit
has one set of extraction rules, so the three SPEF files of a level carry
the same RC.

The SDC files are written from each level's final database with OpenSTA's
``write_sdc``, in one OpenROAD session per level and mode that reads the
three corners' parasitics and then the mode constraints that sign-off reads.
Those constraints count every port budget from the clock pin of one
register, picked nearest the mean arrival at all three corners, so each SDC
names that pin with ``-reference_pin`` and must be read with the hand-off
netlist of its level. The top's SDC also needs the partition's Liberty
views, since the top netlist holds the partitions as macros. The flow's own
``final.sdc`` of the top is not handed off, because it times the AXI
registers on ``clk`` for the back-end stages.

The shift SDC files differ from their source in one point. OpenSTA passes no
rising edge through a clock gate whose test enable is held at 1, so in shift
it would leave the registers behind every gate unclocked and ``clk_axi``
without its source latency. The session therefore holds those enables at 0
(512 gates in the partition and 38 in the top for runs r8 and t13), as the
flat timing check does, and each gate then follows its functional enable,
which the timer treats as open. The constraints are read again after that,
so that the budgets count from the mean over every register.

Flat timing across both levels is run by ``make flat-timing-excerpts
TOP_RUN=t13 CHANNEL_RUN=r8``, which reads the top's netlist with the
partition's netlist and parasitics in each of the four instances. It writes
the worst setup and hold path of each corner and mode to
``runs/flat_timing.rst``, with the commands that made them. For run t13 with
r8 in every copy, setup is met at every corner with +24.0 ps at SS and hold
with +5.5 ps at FF, in both modes (``make check-flat-timing`` in the clean
checkout's ``make signoff``). The bus plan with its routed slack is in
``runs/bus_plan.rst`` (``make check-bus-plan``). On run t13 every bus meets
timing, with 32.5 ps of setup and 9.3 ps of hold at the worst.

Hand-off constraints read back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` times each level from its hand-off files alone, as
chip integration would. It starts one OpenSTA session for each level, mode
and corner, which reads the kit's Liberty of that corner where it lies under
``$FLOW_HOME/platforms/asap7``, the SRAM views, the level's netlist, its SPEF
of that corner and its SDC of that mode. The top is read with its own SPEF
only, and the partitions are cells of their Liberty view. The worst setup
and hold slack of each session are set against the sign-off run of the same
GDS, and the unconstrained endpoints that ``check_setup`` lists are counted.
``HANDOFF_DIR`` and ``HANDOFF_SIGNOFF_DIR`` point the target at other
builds. It fails when a session cannot run, when an SDC line gives an error
or names an object that the netlist lacks, when a file differs from the
manifest, when a sign-off report was made on another GDS, or when a figure
is missing on either side. ``make fault-handoff-readback`` shows it failing
on a top SDC that ends inside a command and on one that names a port the
netlist lacks. The slack itself is reported and never judged.

For partition run r9 and top run t14, read against their sign-off runs s19
and s20 in the clean build of commit 96ee9a1, the twelve sessions took 3 minutes with
two threads each, two at a time. Slack is in ps, and each difference is the
hand-off figure minus the sign-off figure.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, hand-off
     - setup, sign-off
     - difference
     - hold, hand-off
     - hold, sign-off
     - difference
   * - ``bcc_channel``
     - func
     - SS
     - 5.657
     - 6.022
     - -0.365
     - 32.724
     - 32.990
     - -0.266
   * - ``bcc_channel``
     - shift
     - SS
     - 3155.657
     - 3156.021
     - -0.364
     - 32.724
     - 32.990
     - -0.266
   * - ``bcc_channel``
     - func
     - TT
     - 69.015
     - 69.127
     - -0.112
     - 21.651
     - 21.651
     - 0.000
   * - ``bcc_channel``
     - shift
     - TT
     - 3219.015
     - 3219.127
     - -0.112
     - 21.651
     - 21.651
     - 0.000
   * - ``bcc_channel``
     - func
     - FF
     - 98.064
     - 98.278
     - -0.214
     - 5.438
     - 5.438
     - 0.000
   * - ``bcc_channel``
     - shift
     - FF
     - 3248.064
     - 3248.278
     - -0.214
     - 5.438
     - 5.438
     - 0.000
   * - ``bcc_top``
     - func
     - SS
     - 29.084
     - 29.084
     - 0.000
     - 60.699
     - 64.314
     - -3.615
   * - ``bcc_top``
     - shift
     - SS
     - 940.616
     - 940.616
     - 0.000
     - 60.699
     - 64.314
     - -3.615
   * - ``bcc_top``
     - func
     - TT
     - 166.449
     - 167.008
     - -0.559
     - 42.517
     - 42.517
     - 0.000
   * - ``bcc_top``
     - shift
     - TT
     - 960.273
     - 960.273
     - 0.000
     - 42.517
     - 42.517
     - 0.000
   * - ``bcc_top``
     - func
     - FF
     - 237.164
     - 237.348
     - -0.184
     - 24.332
     - 24.332
     - 0.000
   * - ``bcc_top``
     - shift
     - FF
     - 969.405
     - 969.405
     - 0.000
     - 24.332
     - 24.332
     - 0.000

Every difference comes from the reference pin of the port budgets. The
hand-off SDC names, for each clock, the register nearest the mean arrival
over all three corners, while sign-off takes at each corner the register
nearest that corner's own mean. Only paths that start or end at a port move,
each by the difference in clock arrival between the two registers at that
corner. The one over 1 ps is the top's hold at SS, on the path from
``feed_valid[2]`` into ``g_feed_edge[2].u_station.ready_q``. There the
hand-off's pin for ``clk`` (``g_feed_spine[2].u_station.skid_beat[2]``) sees
the early edge at 561.8 ps, and sign-off's pin at SS
(``u_clock_control.u_core_reset_sync.stage1``) at 565.4 ps, so the input's
data is taken to arrive 3.6 ps earlier. A second set of sessions changed
only that, with sign-off's own pin of each corner and mode put into the
hand-off SDC (``--signoff-reference-pins`` of
``scripts/flow/handoff_readback.py``). All twelve figures then equal
sign-off's to 0.001 ps. The hand-off of r8 and t13, read against sign-off
runs s15 and s16, behaved the same way, with differences of up to 2.8 ps
(setup at the top at TT), all gone with sign-off's pins.

The hand-off of release 1.3 (ECO run b2 of the release build r14, read
against its sign-off runs s28 and s29 with ``make eco-handoff-readback``)
behaves the same way: the top's figures are release 1.2.1's, its hold at
SS again 3.6 ps lower than sign-off's, and the partition differs by at most
0.6 ps, on its paths from ``rst_n`` (runs/handoff_readback_1.3.rst).

Nothing else that the hand-off changes shows in the worst slack. The SDC
carries the derates, port loads and driving cell as the mode constraints set
them, and the SPEF files equal the parasitics that sign-off extracts afresh,
line for line. The clock gate test enables held at 0 in shift, one corner
per session, and the partition's Liberty view in place of its netlist at the
top (as sign-off also times the top) leave every figure as sign-off has it.

Integration should take the following from this:

- Read each SDC only with the netlist of its own level, since its reference
  pins are leaf pins of that netlist.
- At any one corner the port paths of the hand-off SDC can differ from the
  block's sign-off by the spread between its reference register and the one
  nearest that corner's mean, up to 3.6 ps for r9 and t14.
  Register-to-register paths are the same on both sides.
- ``check_setup`` lists four unconstrained endpoints at the top in every
  session. They are the first stages of the synchronisers behind ``rst_n``,
  ``axi_aresetn``, ``mirror_hsync`` and ``mirror_vsync``, which have no input
  delay and are bounded by ``set_max_delay`` alone (see Port budgets). With an
  input delay of 0 ps on ``clk`` added to those four ports the count falls to
  0. The partition has none.
- In shift OpenSTA warns once for each held test enable, that the 1
  propagated from ``scan_en`` differs from the 0 set on the pin (warning
  1521, 512 in the partition and 38 at the top). These are expected. Any
  warning on an SDC line itself means that the files do not belong together.
- The top's figures time the partitions by their Liberty views, so the
  partitions' own paths are in the partition's rows, and paths across the
  boundary show only in flat timing. For t14 with r9 in every copy, the flat
  timing check of the same build met setup with +20.2 ps at SS and hold with
  +5.4 ps at FF.
- ``report_parasitic_annotation`` lists 150 drivers at the top and 2 in the
  partition without parasitics. None of them has a load (the clock tree's
  dummy loads and the unread AXI address bits).

Estimates
---------

The SRAM macros (``fakeram7_128x64`` and ``fakeram7_256x32``) come with a
typical Liberty view only, which every corner uses with its cell delays
derated by 10% both ways. Every figure here that rests on those views is an
estimate and marked (est.): the power, and the static drop, which adds
2 mW to each line macro and 1 mW to the map macro on top of their Liberty
power. The partition's Liberty views carry only arcs from and to its port
registers, since every bus port is registered next to its pin, so no arc
of the views passes through a macro. Setup and hold inside the partition
on paths that start or end at a macro are timed on the typical view with
the derate at every corner, and are estimates to the same degree.

Open at hand-off
----------------

Release 1.4 passes ``signoff`` at both levels (partition s37 on b4, top s38
on t18, SIGNOFF PASS) but is not signed off, because the whole block's idle
power misses its limit (below). The top's own paths meet setup with
+29.9 ps and hold with +14.6 ps, and every slew limit, in both modes, and
flat timing across both levels meets setup with +9.0 ps and hold with
+5.4 ps. The own limits stand as follows:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - clock tree of the partition, own limits
     - skew 46.9 ps and insertion 283.1 ps at SS against 60 ps and 330 ps
     - b4
   * - clock tree of the top, own limits
     - insertion 684.7 ps for ``clk`` and 699.5 ps for ``clk_axi`` at SS
       against 700 ps; skew 79.4 ps and 32.2 ps against 100 ps
     - t18
   * - standard-cell power of one partition in the flyback
     - 14.98% of full load against 15%
     - b4
   * - standard-cell power of the whole block in the flyback
     - 19.73% of full load (9.982 of 50.584 mW) against 15%, not met
     - t18 with b4

In the flyback the top's own cells draw 3.001 mW, 99% of their full-load
power, because the feed streams through the edge and spine stations as at
full load and the top's clock tree has no gate.
The partitions' ``clk`` pins see the edge later than the plan's 360 ps (see
Clocks), which the port budgets and the driver window already count.

Not checked
-----------

- The capture cycles of a scan test (``test_mode`` at 1, ``scan_en`` at 0)
  are timed by neither mode.
- DRC ran on the windows that sign-off drew, 264 of the top's 1,316 (run
  s38) and 53 of the partition's 264 (run s37). The flat GDS was not run
  through DRC or LVS on its own.
- No Liberty or abstract of ``bcc_top`` itself is written. The chip times
  the block from its netlist, SPEF and SDC.
- The budgets assume a BUFx2 driver and a 5 fF load at every port, and the
  neighbours' real drivers and loads were not timed.
- Sign-off reads the mode constraints, not the hand-off SDC files, which
  are only read back against it (see Hand-off constraints read back). The
  read-back compares the worst setup and hold of each session, not every
  path.
