Catshark-BCC releases
=====================

Release 1.4
-----------

Release 1.4 changes the sweep generator so that y never moves back inside a
source frame (*Catshark-BCC interface*, section Sweep position generator). A
frame starts at the y of the frame end token before it, a frame end token
carries Y_START as it stands when it is sent, and y stops at 0xFFFF. The
reference model, the testbench's reference and the warp row bench follow the
rule, and two bench runs check it (``y_start_down``, ``y_saturate``), both of
which fail on release 1.3's generator (``make fault-eco-sweep-y``). The
model vectors are unchanged, since they exercise neither case. The
four-state check now reads all 31 control bits, and ``make
fault-xstate-feed-ready`` shows it failing on an unknown ``feed_ready[3]``.
Idle power is measured over the whole block, both levels' final netlists
and parasitics in one run of the workload (``make idle-power-block``).

The partition is release 1.3's: release 1.2.1's partition rebuilt with its
17 compared stage databases equal to the committed checksums (run r16) and
the BLANK ECO on it (b4, the same 41 cells). The top is a new run of the
top's flow on the patched sources and b4's views (t18). The runs are in
runs/release_1.4.rst.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - s37
     - ``signoff run signoff/bcc_channel_eco.toml --record``
     - SIGNOFF PASS, 30 passed, setup +5.986 ps at SS, hold +5.438 ps at FF
   * - s38
     - ``signoff run signoff/bcc_top_eco.toml --record``
     - SIGNOFF PASS, 29 passed, setup +29.869 ps at SS, hold +14.594 ps at FF; frozen N/A, since the top is a new run
   * - s39
     - ``signoff run signoff/bcc_channel_eco.toml --release``
     - SIGNOFF PASS, 31 passed
   * - s40
     - ``signoff run signoff/bcc_top_eco.toml --release``
     - SIGNOFF PASS, 30 passed, ``record`` 25 of 25

Release 1.4 is not signed off, because the whole block's idle power misses
its limit in the flyback:

=======  =======  ========  ==========  =============  ===============
level    full mW  blank mW  flyback mW  blank of full  flyback of full
=======  =======  ========  ==========  =============  ===============
bcc_top  3.019    1.316     3.001       43.61%         99.39%
u_ch0    11.486   1.143     1.721       9.95%          14.98%
u_ch1    12.003   1.144     1.746       9.53%          14.55%
u_ch2    11.850   1.143     1.764       9.64%          14.89%
u_ch3    12.226   1.143     1.751       9.35%          14.32%
block    50.584   5.889     9.982       11.64%         19.73%
=======  =======  ========  ==========  =============  ===============

In the flyback the feed keeps streaming, so the top's edge and spine
stations draw 1.65 mW, and the top's clock tree, which has no gate, draws
1.33 mW (build/idle_breakdown/block from ``make
idle-power-block-breakdown``). Both stations and ``bcc_top`` are locked RTL,
and the block would stay at 17.1% with no tree power at all, so the item
stays in signoff/pending.

Release 1.3
-----------

Release 1.3 adds CH_CTRL.BLANK (*Catshark-BCC interface*, section Channel
blank), which turns one laser's samples to 0 by whole lines, as an ECO on
the routed databases of release 1.2.1. It is commit d7a62e4. **Both levels are signed off**: SIGNOFF PASS
for ``bcc_channel_eco`` (s28) and ``bcc_top_eco`` (s29) in the release
run, and ``signoff run --release`` passes at both levels: at the partition
on r14's build (s32, and again in s36), at the top on r15's (s35). The
machine of r14 was shut down while the top's first ``--release`` run (s33)
ran, so d7a62e4 was built again on a new machine (run r15), where release
1.2.1's databases again equalled their checksums and the ECO printed the
same lines.

One uninterrupted ``make -j4 signoff`` from a clean clone of d7a62e4 at
/work/bcc-release-13, with its build folder a link to an empty folder under
/var/cache, ran from 15:57 to 20:24, 4 h 26 min (run r14). It rebuilt release 1.2.1's
partition (r14) and top (t16), checked them against release 1.2.1's
committed checksums, made the ECO at both levels (b2), signed off both ECO
configurations with ``--record`` and release 1.2.1's configurations on the
rebuilt databases without it, and ran every own check on the ECO's
databases with each check's bad input. The clone's path has the length of
release 1.2.1's build B and make ran with the shell's environment and no
variable on its command line, the conditions under which release 1.2.1
repeats (*Catshark-BCC design plan*, section Repeatable builds).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - r14, t16
     - release 1.2.1 rebuilt, partition and top
     - start checks pass: 17 stage files of the partition and 16 of the top
       equal runs/stage_checksums_1.2.1.txt (the top's global-route file is
       not compared, as it is not in the record)
   * - b2
     - the ECO: partition stage, and the top's copy on the ECO's partition
     - 41 cells added, 0 resized, 94 nets with new wires, 0 router
       violations; netlist, DEF and database equal to run b1's
   * - s28
     - ``signoff run signoff/bcc_channel_eco.toml --record``
     - SIGNOFF PASS, 30 passed
   * - s29
     - ``signoff run signoff/bcc_top_eco.toml --record``
     - SIGNOFF PASS, 30 passed
   * - s30
     - release 1.2.1's partition configuration on r14, not recorded
     - SIGNOFF PASS, 30 passed, ``record`` 24 of 24 against release 1.2.1
   * - s31
     - release 1.2.1's top configuration on t16, not recorded
     - SIGNOFF PASS, 30 passed, ``record`` 25 of 25 against release 1.2.1
   * - s32, s33
     - ``signoff run --release`` of both ECO configurations on r14's build
     - s32 SIGNOFF PASS, 31 passed, ``record`` and ``lock`` compared; s33
       stopped with 19 checks passed when the machine was shut down
   * - r15, s34
     - d7a62e4 built again on a new machine to the ECO's top
       (runs/eco_signoff_1.3.rst), and bcc_channel_eco signed off there with
       ``--record`` by make
     - start checks pass (17 and 16 stage files); s34 SIGNOFF PASS, 30
       passed, the 22 figures of s28
   * - s35, s36
     - ``signoff run --release`` of bcc_top_eco and bcc_channel_eco on r15's build
     - s35 SIGNOFF PASS, 31 passed, ``lock`` 3 of 3, ``record`` 25 of 25;
       s36 SIGNOFF PASS, 31 passed, ``record`` 24 of 24

The ECO against its goals, as ``goals`` and ``frozen`` measured them:

.. list-table::
   :header-rows: 1

   * - figure
     - partition, goal
     - partition
     - top, goal
     - top
   * - cells added
     - at most 64
     - 41
     - 0
     - 0
   * - cells moved or removed (filler aside)
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     - only where timing asks
     - 0
     -
     - 0
   * - nets rerouted
     - at most 200
     - 94 (41 new, 49 touched, 4 others)
     - 0
     - 0

Before and after, release 1.2.1 as rebuilt in r14 and t16 against the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
     - run
   * - partition setup at SS
     - +6.022 ps
     - +5.986 ps
     - s30, s28
   * - partition hold at FF
     - +5.438 ps
     - +5.438 ps
     - s30, s28
   * - top setup at SS
     - +29.084 ps
     - +29.084 ps
     - s31, s29
   * - top hold at FF
     - +24.332 ps
     - +24.332 ps
     - s31, s29
   * - flat timing, setup at SS and hold at FF
     - +20.2 ps and +5.4 ps
     - +9.0 ps and +5.4 ps
     - t14 with r9, t16 with b2
   * - idle power, full load at TT
     - 11.474 mW
     - 11.486 mW
     - r14, b2
   * - idle power, blanked frame
     - 1.140 mW, 9.94%
     - 1.143 mW, 9.95%
     - r14, b2
   * - idle power, flyback
     - 1.717 mW, 14.96%
     - 1.721 mW, 14.98%, met
     - r14, b2
   * - partition cells and area
     - 52,178 cells, 6,798.5 um2
     - 52,219 cells, 6,803.5 um2
     - s30, s28
   * - partition SLVT share
     - 6.7%
     - 6.7% (no new SLVT cell)
     - r14, b2
   * - partition power at TT (sign-off)
     - 56.325 mW
     - 56.337 mW
     - s30, s28

runs/idle_power_1.3.rst has the idle power by unit and class in each window
beside release 1.2.1's. The flyback rose by 0.004 mW, 0.003 mW of it in the
clock pins of the four new registers, and still meets 15% of full load. No
Vt or size swap was needed to stay inside it. Flat timing's worst setup is now
the read-back of BLANK in each copy's configuration unit
(``u_config.address_q[3]`` to ``u_config.cfg_rdata[4]``, +9.0 ps at SS),
a path that the ECO added (bit 4 read 0 before). The top is timed the same to
the picosecond, since its own paths end at the partitions' port registers,
which the ECO left as they were.

Own checks on the ECO's databases in r14, each also run on its bad input,
where it failed as expected:

.. list-table::
   :header-rows: 1

   * - check
     - measured
     - run
   * - clock tree of the partition, skew 60 ps and insertion 330 ps at SS
     - skew 46.9 ps, insertion 283.1 ps, met
     - b2
   * - clock tree of the top on the ECO's views
     - insertion 677.7 ps and 667.1 ps, skew 57.1 ps and 24.2 ps, met
     - t16
   * - scan shift, final netlists
     - 2 chains of 2,842 and 2,846 flops in the partition, 10 chains of
       24,462 flops at the top, every chain flushes
     - b2, t16
   * - flat timing, both levels
     - pass, setup +9.0 ps at SS, hold +5.4 ps at FF
     - t16 with b2
   * - bus plan
     - 5 buses routed, worst setup 40.1 ps, worst hold 24.3 ps
       (runs/bus_plan_1.3.rst)
     - t16 with b2
   * - idle power
     - flyback 14.98%, blanked frame 9.95%, met
     - b2
   * - SLVT share
     - 6.7% of 52,219 cells
     - b2
   * - four-state simulation of the patched RTL
     - pass
     - patched RTL of d7a62e4
   * - floorplan, channel widths
     - pass
     - r14, t16
   * - LEF of the ECO's partition against release 1.2.1's
     - outline 111.456 x 216 um and 212 pins as released
     - b2

Hand-off and records of release 1.3, all from the build of run r14:

- ``make handoff HANDOFF_CHANNEL_DIR=build/bcc_channel_eco
  HANDOFF_TOP_DIR=build/bcc_top_eco CHANNEL_RUN=b2 TOP_RUN=b2`` wrote the
  ECO's hand-off views with their manifest (not committed). Its manifest names runs b2 and b2 at commit 0e2cb5c,
  which adds to d7a62e4 only records, documents, the idle-power comparison
  and the hand-off script's rule for the ECO top, whose netlist, SPEF and
  SDC are copies older than its database and must equal what its stamp
  recorded (``make fault-handoff-eco-copy`` shows that rule failing).
- ``make flat-timing-excerpts`` with the same folders and runs wrote
  runs/flat_timing.rst from r14's build. Setup is met with +8.97 ps at SS
  (the read-back of BLANK in ``u_ch3``) and hold with +5.44 ps at FF, in
  both modes.
- The bus plan on the ECO partition's views is runs/bus_plan_1.3.rst,
  written by ``make eco-check-bus-plan`` in r14. It equals release 1.2.1's,
  since the top and the partition's port registers are unchanged.
- runs/idle_power_1.3.rst, written by ``make eco-idle-power-compare``'s
  commands on r14's build, has the idle power by unit and class.
- runs/bcc_channel_eco.png shows the partition with the ECO's cells marked
  (``make eco-channel-picture``).
- doc/integration.rst, section Channel blank (added in release 1.3), gives
  what firmware, the driver interface and the layout see of BLANK.
- doc/design_review.rst rows E1 to E4 name the run or test that covers each.

Release 1.2.1 stays buildable and runnable as it was: its RTL, testbench,
constraints and flow are unchanged, ``make signoff-1.2.1`` is its own
sign-off, and runs s30 and s31 signed its configurations off again on the
databases that r14 rebuilt, with their ``record`` checks holding every main
figure within 2% of release 1.2.1's.

Runs before the release run, on build B of release 1.2.1 (runs/eco_signoff_1.3.rst):
r13, the first clean ``make signoff``, stopped at its own start check because
it ran from another path under ``env -i``; probes d1 to d4 showed that the
tree stage's database follows the checkout path's length and the
environment's size; s25 to s27 brought up the two ECO configurations.

Open in release 1.3:

- Release 1.2.1 rebuilds exactly only from a checkout path of 20
  characters with the shell's environment and no make variable on the
  command line (*Catshark-BCC design plan*, section Repeatable builds). A
  build elsewhere gives another routing of the same netlist, which the
  start check refuses. A flow that fixes the stages' environment and
  working folder would lift this, but changes release 1.2.1's stages.
- The flyback meets 15% of full load by 0.002 mW (1.721 of 11.486 mW,
  14.98%). Any later change of the partition must measure it again.
- Mutants pass with release 1.2's survivors and none in the ECO's logic
  (s28: 30 of 30 and 18 of 20 at the partition, the survivors at
  bcc_config.sv line 158 and bcc_warp_row.sv line 504).
- Sign-off's drc ran on the windows that it drew, 53 of the partition's
  264 (s28, s34) and 264 of the top's 1,316 (s29, s35), and s34's windows
  held 4 of the ECO's 41 cells. ``make eco-check-drc-area`` on r15's build
  ran the platform's deck over all of the area that the ECO changed (1,952
  um2 in 488 tiles) against release 1.2.1's same tiles. It found 18 new
  markers, all of rules that sign-off's drc of the same GDS lists without
  judging (M1.S.2 and LIG.S.4-5 inside the four new scan flops' cell
  layouts, M4.S.4, M4.S.5, V1.S.4 and V5.M6.AUX.2 on rerouted wires), and
  none of a judged rule. The flat GDS had no DRC or LVS run of its own.
- The flow's hand-off SDC read back against sign-off, as in release
  1.2.1, differs only in port paths by the reference pin of the port
  budgets (doc/integration.rst, Hand-off constraints read back). ``make
  eco-handoff-readback`` gave at most 3.6 ps of difference, at the top's
  hold at SS, as in release 1.2.1 (runs/handoff_readback_1.3.rst).

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 built by a flow that repeats: the same RTL,
testbench, constraints and floorplan, with every OpenROAD stage run without
address-space randomization, the post-route hold stage's routing in fresh
sessions, and wider hold margins at the top. It is commit 96ee9a1. **Both
levels are signed off**, and it replaces release 1.2.

Two uninterrupted ``make -j3 signoff SIGNOFF_JOBS=4`` runs from clean
clones of commit 96ee9a1, each with an empty build folder and an empty
HOME, ran side by side from 02:32 (runs/signoff_c3.rst):

.. list-table::
   :header-rows: 1

   * - build
     - partition
     - top
     - sign-off
     - own checks
   * - B
     - r9
     - t14
     - s19 and s20, SIGNOFF PASS
     - all pass, each bad input fails
   * - C
     - r10
     - t15
     - s21 and s22, SIGNOFF PASS
     - all pass, each bad input fails

Every stage database of both levels has equal checksums in the two builds,
from synthesis through detailed routing to the final database and GDS, but
for the top's global-route database (5_1_global.odb), whose DEF, route
guides and figures are equal while its file differs in length by 32 bytes.
The routed databases after it are equal again. The spread between the two
builds is therefore zero in every figure that sign-off and the own checks
report, run times aside.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - run
   * - setup at SS
     - +6.0 ps
     - +29.1 ps
     - s19, s20 (s21, s22 equal)
   * - hold at FF
     - +5.4 ps
     - +24.3 ps
     - s19, s20 (s21, s22 equal)
   * - flat timing, both levels
     - setup +20.2 ps at SS, hold +5.4 ps at FF
     -
     - t14 with r9 in every copy
   * - idle power, blanked frame and flyback
     - 9.9% and 14.96% (1.717 of 11.474 mW), met
     -
     - r9
   * - clock tree, skew and insertion at SS
     - 48.2 ps and 283.1 ps, met
     - 57.1 ps and 677.7 ps (``clk``), 24.2 ps and 667.1 ps (``clk_axi``),
       met
     - r9, t14
   * - bus plan
     -
     - 5 buses routed, worst setup 40.1 ps, worst hold 24.3 ps
     - t14
   * - SLVT share
     - 6.7% of 52,178 cells
     - 1.6% of 12,673 cells
     - r9, t14

The release runs ``signoff run --release`` of both levels ran on build B,
each with its own ``--out``, from a checkout beside the locked files, so
that ``lock`` is compared. s23 started on a checkout of commit 96ee9a1,
which was moved to commit a625e05 while it ran (a625e05 adds only the
records of s19 and s20, so every file that it read is the same or a record);
s24 ran on a625e05 from its start::

    signoff run signoff/bcc_channel.toml --release -j 3 --out build/release_s23/bcc_channel
    SIGNOFF PASS bcc_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views --release -j 10 --out build/release_s24/bcc_top
    SIGNOFF PASS bcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff CHANNEL_RUN=r9 TOP_RUN=t14`` wrote the hand-off views of
build B under build/handoff with their manifest (not committed), which marks
the checkout as having local changes: the records under runs/ that the build
itself rewrites. ``make flat-timing-excerpts CHANNEL_RUN=r9 TOP_RUN=t14``
wrote runs/flat_timing.rst from the same build, and the build wrote
runs/bus_plan.rst. ``make handoff-readback`` read the hand-off SDC back
against s19 and s20 (doc/integration.rst).

The top's 40 ps hold margin at global route added hold buffers there: the
top has 12,673 cells against release 1.2's 10,463. The partition's flow
added no cell, and its idle power is release 1.2's within 0.001 mW.

Open items of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The flyback meets its limit by 0.004 mW (1.717 of 11.474 mW, 14.96%), and
  the check's note holds that a zero-delay run errs high.
* The top's global-route database differed in length between the two
  builds with equal DEF, guides and figures. Where in the file it differs
  was not traced. Whether detailed routing itself, given equal inputs,
  would differ with address randomization on was not tried.
* The mutant survivors are release 1.2's, listed below, and the other open
  items of release 1.2 on DRC windows, LVS and typical-only SRAM views
  stand as they are.
* The hand-off SDC reads the top's hold at SS 3.6 ps lower than sign-off,
  since it counts port budgets from one reference register for every corner
  (doc/integration.rst).

Release 1.2
-----------

Release 1.2 is the four-channel beam-convergence and keystone corrector
``bcc_top`` with its hardened partition ``bcc_channel``, as built by
partition run r8 and top run t13 from commit 2c08e22 and signed off at
commit fb20c3a. **Both levels are signed off**: the partition's whole
recorded run (s15) and the top's (s16) give SIGNOFF PASS, and ``signoff
run --release`` passes at both levels (s17 and s18). Release 1.2 meets the
specification's idle power in the line flyback, which release 1.1 missed,
and replaces it.

The build is the clean build of commit 2c08e22 (``make -j3 signoff
SIGNOFF_JOBS=4`` from a clean checkout with an empty build folder). That
run stopped at the partition's first sign-off (s14), whose only failure was
a pending row with nothing left under it. The row was removed in commit
fb20c3a, which changes no input of the flow, and ``make signoff`` ran again
on the same build folder, where the stamps found every stage up to date
(runs/signoff_c2.rst).

.. list-table::
   :header-rows: 1

   * - item
     - source
   * - RTL and testbench
     - RTL of commit 2c08e22, changed after the freeze at commit 4356c02
       for the flyback power; the testbench is release 1.1's, unchanged
       (sign-off's ``lock`` check), with the warp row bench beside it
   * - constraints by mode
     - constraints/ (``func`` and ``shift`` for sign-off, ``layout`` modes for
       the flow)
   * - flow
     - flow/ and scripts/flow at commit 2c08e22, under make
   * - partition layout
     - run r8: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
       at each corner, SDC for both modes
   * - top layout
     - run t13: GDS, flat GDS with the four partitions, netlist, SPEF at
       each corner, SDC for both modes
   * - hand-off views
     - ``make handoff CHANNEL_RUN=r8 TOP_RUN=t13`` writes them under
       build/handoff with a manifest of checksums (not committed)

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - run
   * - setup at SS
     - +3.9 ps
     - +30.8 ps
     - s15, s16
   * - hold at FF
     - +5.5 ps
     - +9.3 ps
     - s15, s16
   * - flat timing, both levels
     - setup +24.0 ps at SS, hold +5.5 ps at FF
     -
     - t13 with r8 in every copy
   * - port skew at SS
     - 22.7 ps
     - 25.8 ps (``clk``), 17.1 ps (``clk_axi``)
     - s15, s16
   * - clock slew at TT
     - 32.6 ps
     - 29.0 ps
     - s15, s16
   * - static IR drop
     - VDD 0.54%, VSS 0.54% (share 1.0%)
     - VDD 0.94%, VSS 1.75% (share 2.0%)
     - s15, s16
   * - DRC, LVS, routing, grid
     - pass (DRC on 53 of 264 windows)
     - pass (DRC on 264 of 1,316 windows)
     - s15, s16
   * - bench, gatesim, coverage, mutants
     - pass (two mutants survive)
     - pass (five survive in its draw)
     - s15, s16
   * - power at the workload, TT (est.)
     - 56.3 mW a partition
     - 228.2 mW for the block, 2.9 mW of it the top's cells
     - s15, s16
   * - idle power, blanked frame and flyback
     - 9.9% and 15.0% (14.97%) of 11.473 mW, met
     -
     - r8
   * - clock tree, skew and insertion at SS
     - 47.9 ps and 283.6 ps, met
     - 51.6 ps and 663.4 ps (``clk``), 26.4 ps and 652.5 ps (``clk_axi``),
       met; AXI gate's clock pin 9.4 ps
     - r8, t13
   * - bus plan
     -
     - 5 buses routed, worst setup 32.5 ps, worst hold 9.3 ps
     - t13

The release runs, each with its own ``--out``, on the same build after the
recorded runs had written runs/signoff.csv, s17 on a checkout of commit
e3fd9a6 and s18 on f61d00e, which add only the records of s15 and s16::

    signoff run signoff/bcc_channel.toml --release -j 8 --out build/release_s17/bcc_channel
    SIGNOFF PASS bcc_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views --release -j 14 --out build/release_s18/bcc_top
    SIGNOFF PASS bcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Known limitations and open items of release 1.2
-----------------------------------------------

* The flyback meets its limit by 0.003 mW (1.717 mW of 11.473 mW, 14.97%).
  The check's note holds that a zero-delay run errs high. The trunk and taps
  draw a third of it in every window.
* The partitions' clock pins see the edge 342 to 395 ps after the top's
  ``clk`` pin at SS (early and late), against the plan's 360 ps. The
  partitions are padded to meet the top's own latest register at 663 ps,
  so a shorter path to the pins would only add pads. Insertion stays under
  700 ps for both clocks.
* Setup at the partition is met by 3.9 ps at SS, on ``rst_n`` into a line
  register of the ring.
* Two mutants survive at the partition: ``map_done`` stuck at 1 in the load
  of ``cfg_rdata`` (as in release 1.1) and a stopped warp row build's node
  pipeline running on (``!rst_n || stop`` stuck at 0), which no port shows,
  since the lead-in build writes every node again. The top's draw keeps
  the three survivors of release 1.1 (a constant bit in the tap
  alignment's window select, ``head_load_tail`` stuck at 0 in the line
  writer, and ``~main_valid`` stuck at 0 in a feed station's free flag) and
  two of the new RTL: ``!map_done`` inverted in the warp row's
  ``access_waiting``, which changes only whether a map write still waiting
  at a line token is used by that line, which the interface leaves free, and
  the lead count's guard stuck at 1, which opens the gates near the root
  once every 64 cycles with no line and changes power only. None changes a
  behaviour that the specification states.
* Figures that rest on the SRAMs' typical-only Liberty views and assumed
  macro power are estimates: SRAM path timing at SS and FF, macro power and
  the IR drop that follows from it.
* DRC ran on sampled windows at the top (264 of 1,316) and the partition
  (53 of 264), and the flat GDS had no DRC or LVS run of its own. The kit
  has no LVS deck, so LVS traced metal and vias to the cells' pins and
  extracted no device.
* The sign-off build was not one uninterrupted ``make signoff`` of a single
  commit, as stated above.

Release 1.1
-----------

Its figures and limitations are kept here as they were stated.

Release 1.1 is the four-channel beam-convergence and keystone corrector
``bcc_top`` with its hardened partition ``bcc_channel``, as built by
partition run r5 and top run t10 from commit 82be2b8. **Both levels are
signed off**: one ``make signoff`` from a clean checkout of that commit gave
SIGNOFF PASS at both levels (runs s11 and s12), and ``signoff run
--release`` on the same build passes at both levels. Three of the project's
own checks stay open and are listed below. Release 1.1 replaces release
1.0, which was not signed off.

.. list-table::
   :header-rows: 1

   * - item
     - source
   * - RTL and testbench
     - frozen at commit 4356c02; the bench gained the blanked-frame SRAM
       clock check since
   * - constraints by mode
     - constraints/ (``func`` and ``shift`` for sign-off, ``layout`` modes for
       the flow)
   * - flow
     - flow/ and scripts/flow at commit 82be2b8, under make
   * - partition layout
     - run r5: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
       at each corner, SDC for both modes
   * - top layout
     - run t10: GDS, flat GDS with the four partitions, netlist, SPEF at
       each corner, SDC for both modes
   * - hand-off views
     - ``make handoff CHANNEL_RUN=r5 TOP_RUN=t10`` writes them under
       build/handoff with a manifest of checksums (not committed)

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - run
   * - setup at SS
     - +15.3 ps
     - +27.9 ps
     - s11, s12
   * - hold at FF
     - +1.6 ps
     - +18.4 ps
     - s11, s12
   * - flat timing, both levels
     - setup +18.9 ps at SS, hold +6.6 ps at FF
     -
     - t10 with r5 in every copy
   * - port skew at SS
     - 30.7 ps
     - 25.3 ps (``clk``), 15.6 ps (``clk_axi``)
     - s11, s12
   * - clock slew at TT
     - 58.1 ps
     - 38.2 ps
     - s11, s12
   * - static IR drop
     - VDD 0.59%, VSS 0.54% (share 1.0%)
     - VDD 0.96%, VSS 1.78% (share 2.0%)
     - s11, s12
   * - DRC, LVS, routing, grid
     - pass (DRC on 53 of 264 windows)
     - pass (DRC on 264 of 1,316 windows)
     - s11, s12
   * - bench, gatesim, coverage, mutants
     - pass (one mutant survives)
     - pass (three survive in its draw)
     - s11, s12
   * - power at the workload, TT (est.)
     - 57.2 mW a partition, 44.8 mW of it the SRAMs
     - 231.5 mW for the block, 2.8 mW of it the top's cells
     - s11, s12
   * - idle power, blanked frame and flyback
     - 10.4% and 22.7% of full load
     -
     - r5
   * - clock tree, skew and insertion at SS
     - 137.4 ps and 569.7 ps
     - 86.0 ps and 841.6 ps (``clk``), 937.0 ps (``clk_axi``)
     - r5, t10

The release runs, each with its own ``--out``, on the same build after the
recorded runs had written runs/signoff.csv (committed as commit 1b3eaf6)::

    signoff run signoff/bcc_channel.toml --release -j 6
    SIGNOFF PASS bcc_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views --release -j 12
    SIGNOFF PASS bcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Known limitations and open items of release 1.1
-----------------------------------------------

* The partition's clock tree is 11 to 13 stages deep: skew 137.4 ps and
  insertion 569.7 ps at SS against the own limits of 60 and 450 ps, after
  three attempts. The top's insertion (841.6 ps ``clk``, 937.0 ps
  ``clk_axi`` against 700 ps) follows from it. Sign-off's own clock limits
  (port skew, clock slew) are met at both levels.
* Idle power in the line flyback is 22.7% of full load against 15%. The
  warp row's build, the ring's refill and the tree builder's delay buffers
  draw it (runs/idle_power_r3.rst). An RTL trial that gated whole units near
  the clock root reached 19.8% at the tree stage and was not adopted
  (runs/idle_power_gates.rst). The blanked frame meets its limit at 10.4%.
* One mutant survives at the partition (``map_done`` stuck at 1 in the load
  of ``cfg_rdata``) and three in the top's draw (a constant bit in the tap
  alignment's window select, ``head_load_tail`` stuck at 0 in the line
  writer, and ``~main_valid`` stuck at 0 in a feed station's free flag).
  None changes a behaviour that the specification states.
* Figures that rest on the SRAMs' typical-only Liberty views and assumed
  macro power are estimates: SRAM path timing at SS and FF, macro power and
  the IR drop that follows from it.
* DRC ran on sampled windows at the top (264 of 1,316) and the partition
  (53 of 264), and the flat GDS had no DRC or LVS run of its own. The kit
  has no LVS deck, so LVS traced metal and vias to the cells' pins and
  extracted no device.

Release 1.0
-----------

Its figures and limitations are kept here as they were stated.

Release 1.0 is the four-channel beam-convergence and keystone corrector
``bcc_top`` with its hardened partition ``bcc_channel``, as built by partition
run r4 and top run t7 from commit f9e8039. **It is not signed off.** The
sign-off command's release runs (``--release``) at both levels give the
verdicts below, and the open items are listed with their causes. The release
goes out from this build because the remaining misses have each had the
attempts recorded in runs/.

What release 1.0 held
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - source
   * - RTL and testbench
     - frozen at commit 4356c02; the bench gained the blanked-frame SRAM
       clock check since
   * - constraints by mode
     - constraints/ (``func`` and ``shift`` for sign-off, ``layout`` modes for
       the flow)
   * - flow
     - flow/ and scripts/flow at commit f9e8039, under make
   * - partition layout
     - run r4: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
       at each corner, SDC for both modes
   * - top layout
     - run t7: GDS, flat GDS with the four partitions, netlist, SPEF at each
       corner, SDC for both modes
   * - hand-off views
     - ``make handoff CHANNEL_RUN=r4 TOP_RUN=t7`` writes them under
       build/handoff with a manifest of checksums (not committed)

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - run
   * - setup at SS
     - +10.5 ps
     - +25.2 ps
     - s6b, s7b
   * - hold at FF
     - -2.5 ps, one scan input
     - +8.8 ps
     - s6b, s7b
   * - port skew
     - 30.4 ps
     - 38.9 ps
     - s6b, s7b
   * - static IR drop
     - VDD 0.61%, VSS 0.54%
     - VDD 0.96%, VSS 1.77% (share 2.0%)
     - s6b, s7b
   * - DRC, LVS, routing, grid
     - pass
     - pass (DRC on 264 of 1,316 windows)
     - s6b, s7b
   * - bench, gatesim, coverage, mutants
     - pass (one mutant survives)
     - pass
     - s6b, s7b
   * - power at the workload, TT
     - 57.2 mW a partition (44.8 mW of it the SRAMs' own estimate)
     - 231.5 mW for the block, 2.7 mW of it the top's own cells
     - s6b, s7b
   * - idle power, blanked frame and flyback
     - 10.4% and 22.6% of full load
     -
     - r4
   * - clock tree, skew and insertion at SS
     - 139.4 ps and 572.1 ps
     - 93.7 ps and 859.1 ps
     - r4, t7
   * - flat timing, both levels
     - setup +10.7 ps, hold -2.5 ps at FF
     -
     - t7 with r4

Verdicts of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bcc_channel.toml --release`` and
``signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views --release``
on the final build of commit f9e8039 (with the records of commit 8a902d0)::

    SIGNOFF FAIL bcc_channel (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL bcc_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails. The partition fails on its one
hold miss, and the top only on its level check, which needs a passing run
of the partition on the same GDS. The recorded whole runs of the same build
say OPEN for the same reasons (s6b and s7b).

Limitations of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition misses hold by 2.5 ps at FF on one scan input
  (``u_filter.high_a_s11[56]`` to ``u_coef.vertical_coef[86]/SI``), in both
  modes. The two flops are chain neighbours on clock branches 49 ps apart.
  The post-route hold-buffer stage did not converge in the partition's
  reroute, so the partition keeps its routes. The miss is in shift and
  capture paths only at the fast corner, and the top's ``levels`` check
  stays open because of it.
* The partition's clock tree is 11 to 13 stages deep: skew 139.4 ps and
  insertion 572.1 ps against the own limits of 60 and 450 ps. The top's
  insertion (859.1 ps clk, 935.5 ps clk_axi against 700 ps) follows from it.
* Idle power in the line flyback is 22.6% of full load against 15%. The
  warp row's build, the ring's refill and the tree builder's delay buffers
  draw it (runs/idle_power_r3.rst). An RTL trial that gated whole units near
  the clock root reached 19.8% at the tree stage and was not adopted
  (runs/idle_power_gates.rst).
* One mutant survives at the partition (``map_done`` stuck at 1 in the load
  of ``cfg_rdata``), which no port-level test can see. The top's mutant
  check passes with three survivors in its draw (a constant bit in the tap
  alignment's window select, ``head_load_tail`` stuck at 0 in the line
  writer, and ``~main_valid`` stuck at 0 in a feed station's free flag),
  which were not examined for better tests in this release.
* Figures that rest on the SRAMs' typical-only Liberty views and assumed
  macro power are estimates: SRAM path timing at SS and FF, macro power and
  the IR drop that follows from it.
* DRC ran on sampled windows at the top (264 of 1,316) and the partition
  (53 of 264). The kit has no LVS deck, so LVS traced metal and vias to the
  cells' pins and extracted no device.

After release 1.0
~~~~~~~~~~~~~~~~~

The partition's one hold miss was mended at its cause after the release:
routing had moved the worst scan input by 10.7 ps, so the partition's
global-route repair now keeps 15 ps (runs/channel_r5.rst). Partition run r5,
built by ``make signoff`` from a clean checkout of commit 6b2c1d0, passes its
whole recorded run (s8) and ``signoff run --release`` on the same layout:

::

    SIGNOFF PASS bcc_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top was then rebuilt on r5's views (runs t9 and t10,
runs/top_t9.rst), and both levels were signed off as release 1.1 above.
