Clean build of commit 2c08e22: runs r8, t13 and s14 to s18
===========================================================

``make -j3 signoff SIGNOFF_JOBS=4`` ran on a clean checkout of commit
2c08e22 with an empty build folder, from 18:29:33. It built the partition
(run r8) and the top on r8's views (run t13) to GDS and ran the partition's
whole sign-off with ``--record`` (run s14). s14 passed every check but
``clocks``, which failed only because the pending row of the partition's
clock slew had nothing left under it. make stopped there, when the top's
GDS was written.

The row was removed in commit fb20c3a, which changes no input of the flow.
The same checkout was moved to fb20c3a and ``make -j3 signoff
SIGNOFF_JOBS=4`` ran again on the same build folder from 20:32:01. The
stamps found every stage of both levels up to date, so nothing of the flow
ran again but the top's flat GDS, which the first make had not reached.
make ran the partition's whole sign-off (run s15), the top's (run s16) and
every own check with its bad input, and ended at 22:44. The release runs
s17 and s18 followed on the same build. This build is
therefore the clean build of 2c08e22 with sign-off at fb20c3a, and not one
uninterrupted ``make signoff`` of a single commit.

The flow differs from the clean build of 83bb016 (runs r7, t12, s13,
runs/signoff_c1.rst) in three places. In the partition's tree stage, leaf
clusters are halved until their box is within 60 um, and each tree cell is
sized up until the edge at the pins it drives is within 40 ps at SS. The
partition's post-route ECO swaps a leaf over 62 ps at SS to SLVT and
refuses a skew swap that leaves a pin over it. The top's AXI gate takes its
clock from the chain of commit 5c5a859, routed to the end here for the
first time.

Results
-------

==============================  =================================================  ==============
item                            result                                             check
==============================  =================================================  ==============
partition sign-off (s14)        28 checks pass, ``clocks`` fails only on a         SIGNOFF FAIL
                                pending row with nothing under it
partition sign-off (s15)        29 checks pass                                     SIGNOFF PASS
top sign-off (s16)              29 checks pass                                     SIGNOFF PASS
release runs (s17, s18)         30 checks pass at each level                       SIGNOFF PASS
partition setup at SS           +3.9 ps, ``rst_n`` into a ring line register       s15 ``slack``
partition hold at FF            +5.5 ps                                            s15 ``slack``
partition clock slew at TT      32.6 ps against 60 ps (s13: 73.8 ps)               s15 ``clocks``
top setup at SS                 +30.8 ps                                           s16 ``slack``
top hold at FF                  +9.3 ps                                            s16 ``slack``
top clock slew at TT            29.0 ps                                            s16 ``clocks``
partition clock tree            skew 47.9 ps, insertion 283.6 ps at SS             PASS
top clock tree                  ``clk`` insertion 663.4 ps, skew 51.6 ps;          PASS
                                ``clk_axi`` 652.5 ps, skew 26.4 ps; worst edge
                                54.3 ps, 9.4 ps at the AXI gate's clock pin
idle power                      full 11.473 mW, blank 9.9%, flyback 15.0%           PASS
                                (14.97%)
scan shift, both levels         partition 2 chains of 2,842 flops; top 10          PASS
                                chains, 24,446 flops
floorplan                       52.0% starting utilization                         PASS
SLVT share                      partition 6.7% of 52,178, top 1.8% of 10,463       PASS
bus plan                        5 buses routed, worst setup 32.5 ps, worst hold    PASS
                                9.3 ps (runs/bus_plan.rst)
flat timing, both levels        setup +24.0 ps at SS, hold +5.5 ps at FF           PASS
channel widths                  as specified                                       PASS
four-state reset simulation     no control output unknown                          PASS
warp row bench on a bad swap    fails as expected                                  PASS
==============================  =================================================  ==============

Every own check was also run on its bad input and failed there as
expected. The idle-power breakdown, the clock arrival by branch kind and
the write-path count below, ``make handoff CHANNEL_RUN=r8 TOP_RUN=t13``
(manifest at commit e3fd9a6) and ``make flat-timing-excerpts CHANNEL_RUN=r8
TOP_RUN=t13`` (runs/flat_timing.rst) ran on the same build beside make or
after it.

Partition, run r8
-----------------

Synthesis gives 44,271 cells, for a starting utilization of 52.0% in the
fixed outline. The tree stage's log:

::

    cts: 5701 clock pins, gates near the root 6, leaf gates 332, SRAM gates 17
    cts: 831 leaf buffers, 455 leaf gates or buffers, 108 gates near the root or buffers, 157 gate copies
    cts: trunk of 7 buffers, 19 tap buffers at 16 taps
    cts: scan_en reaches 6196 pins through 4 buffer levels, 443 placement buffers removed
    cts: clock pins 243.2 to 308.2 ps, mean 277.9 ps at the slow corner before the balance

The span limit split 12 more leaves than r6's 819. At the tree stage no
leaf spans more than 59.7 um (half perimeter with its driver), and no
register sits more than 44.8 um from its leaf buffer, where s13's
``clock_leaf_325`` drove seven registers over 149 um, 89.7 um from the
farthest (``DB=<r8's build>/4_cts.odb openroad -exit -no_init
scripts/flow/leaf_spans.tcl``; s13's figures come from the same reading of
r7's database, which was not kept).

======================================  ============  ===========
stage                                   setup at SS   hold at FF
======================================  ============  ===========
placement (ideal clocks)                -80.4 ps      not timed
tree stage, before repair               -141.1 ps     -25.9 ps
tree stage, after repair                -18.2 ps      +9.8 ps
global route, after repair              +0.1 ps       +15.0 ps
detailed route (0 violations)           -8.9 ps       +4.9 ps
after the ECO                           +3.2 ps       +5.5 ps
final, flow's own timing                +10.4 ps      +5.5 ps
sign-off (s15)                          +3.9 ps       +5.5 ps
======================================  ============  ===========

The post-route ECO's clock swaps:

::

    eco: clock round 0: registers 225.4 to 294.5 ps, mean 262.1 ps, 101 clock cells swapped
    eco: clock round 1: registers 233.8 to 288.1 ps, mean 262.3 ps, 19 clock cells swapped
    eco: clock round 2: registers 235.7 to 283.6 ps, mean 262.4 ps, 0 clock cells swapped
    eco: 0 drivers swapped to SLVT for slew
    eco: 74 cells swapped faster for setup, 0 taken back for hold
    eco: 26 data cells swapped slower for hold

No leaf needed the SLVT swap for its edge, which in r7 could not mend
``clock_leaf_325``. The own clock-tree check on the final database:

==========  ===========  ==========  =========  ===================
corner      insertion    skew        worst      worst clock slew pin
                                     clock
                                     slew
==========  ===========  ==========  =========  ===================
SS          283.6 ps     47.9 ps     65.9 ps    ``_40611_/CLK``
TT          213.6 ps     39.8 ps     59.0 ps    ``clock_trunk_1396/A``
FF          175.7 ps     36.9 ps     57.7 ps    ``clock_trunk_1396/A``
==========  ===========  ==========  =========  ===================

Both modes give the same figures. Sign-off's clock slew at TT, whose limit
of 60 ps s13 missed with 73.8 ps, is 32.6 ps at ``u_align.taps_b_s10[51]`` in s15.

Clock arrival by branch kind on the final database (``make clock-breakdown
BREAKDOWN_FROM=<r8's build> BREAKDOWN_RUN=r8``):

==========================  =====  ======  ======================  =======  =======  ========
branch kind                 pins   stages  SS mean (min to max)    SS cell  SS wire  FF mean
==========================  =====  ======  ======================  =======  =======  ========
behind one clock gate       1,702  7       262.5 (240.1 to 281.1)  218.1    44.4     156.8
behind two clock gates      3,520  7       262.7 (240.4 to 283.6)  218.4    44.3     157.0
port registers, no gate     137    7       261.2 (235.7 to 277.8)  218.3    42.8     155.4
port registers, one gate    303    7       258.4 (242.0 to 275.6)  215.3    43.1     153.8
SRAM clock pins             17     7       262.2 (241.0 to 280.0)  210.8    51.4     159.4
all registers               5,684          262.4 (235.7 to 283.6)                    156.7
==========================  =====  ======  ======================  =======  =======  ========

Figures in ps. The means of the kinds lie within 4.3 ps of each other.

runs/bcc_channel_clock_tree.png is redrawn from r8's tree stage.

Idle power of r8
----------------

The idle-power check in s15's make run, on the routed partition:

::

    PASS idle_power bcc_channel: full 11.473 mW, blank 9.9%, flyback 15.0% (limit 15%)

The flyback draws 1.717 mW of 11.473 mW, 14.97%, so it passes by 0.003
mW, less than r6's 0.008 mW. The check's own note holds that a zero-delay
run errs high on the idle shares.

By class, in mW at the typical corner (r3 from runs/idle_power_r3.rst,
before the change; r8 from ``make idle-power-breakdown
CHANNEL_FINAL_DIR=<r8's build>``):

=======  ==============  =============  ==============  =============  ===============
window   tree r3 / r8    gates r3 / r8  pins r3 / r8    data r3 / r8   total r3 / r8
=======  ==============  =============  ==============  =============  ===============
full     2.923 / 1.388   0.111 / 0.576  2.749 / 2.796   6.723 / 6.712  12.505 / 11.473
blank    0.978 / 0.789   0.043 / 0.071  0.253 / 0.201   0.082 / 0.079  1.356 / 1.139
flyback  1.280 / 0.812   0.067 / 0.091  0.526 / 0.319   1.075 / 0.494  2.948 / 1.716
=======  ==============  =============  ==============  =============  ===============

The flyback by unit:

===========  =========  =========  =========
unit         r3, mW     r6, mW     r8, mW
===========  =========  =========  =========
trunk        0.675      0.599      0.586
u_ring       0.689      0.537      0.536
u_writer     0.265      0.215      0.223
u_warp_row   0.991      0.108      0.112
bcc_channel  0.178      0.075      0.075
u_filter     0.055      0.048      0.052
u_coef       0.003      0.049      0.051
u_config     0.053      0.042      0.042
u_warp       0.030      0.034      0.034
u_align      0.009      0.004      0.005
all          2.948      1.710      1.716
===========  =========  =========  =========

The trunk and taps (0.569 mW of tree buffers) draw the same in every
window and are a third of the flyback. The breakdown's total of 1.716 mW
and the check's 1.717 mW differ in rounding only.

``make write-path-buffers WRITE_PATH_ODB=<r8's build>/final.odb`` counts 234
cells between the writer's registers and the 512 mask gates (162 placement
buffers, 72 inverters), none between the mask gates and the line
registers, and 1,892 between the line registers and the macros' data pins,
868 of them hold buffers (r6: 227, none and 1,963 with 939).

Top, run t13
------------

The top's RTL is that of t12. Its flow differs in the tree stage's AXI
chain (commit 5c5a859), and it is built on r8's views. The tree stage's
log:

::

    cts: round 2: clk 1519 registers 618.9 to 663.8 ps (target 638.9 ps), axi 191 registers 559.4 to 588.2 ps (target 576.3 ps), 0 pads
    cts: final: top registers 533.1 to 661.8 ps, partition registers 531.2 to 642.2 ps, skew 44.9 ps (44.9 ps with the partitions +0 ps)
    cts: AXI round 2, clk registers to 661.8 ps, AXI registers to 653.7 ps, 0 pads

======================================  ============  ===========
stage                                   setup at SS   hold at FF
======================================  ============  ===========
tree stage, before repair               -65.6 ps      -52.2 ps
tree stage, after repair                +3.2 ps       +10.1 ps
global route, after repair              +0.6 ps       +25.0 ps
detailed route (0 violations)           +21.5 ps      +9.3 ps
after the ECO, final                    +27.3 ps      +9.3 ps
sign-off (s16)                          +30.8 ps      +9.3 ps
======================================  ============  ===========

The ECO swapped one cell for setup and needed no hold buffer, so the hold
stage's reroute, which stopped on DRT-1231 in trial t11g, had nothing to
do. The own clock-tree check at each corner, both modes alike:

==========  ======================  ======================  ==========  ============
corner      ``clk`` insertion       ``clk_axi`` insertion   worst edge  AXI gate's
            (skew)                  (skew)                              clock pin
==========  ======================  ======================  ==========  ============
SS          663.4 ps (51.6 ps)      652.5 ps (26.4 ps)      54.3 ps     9.4 ps
TT          489.4 ps (37.2 ps)      471.6 ps (17.1 ps)      47.6 ps     6.4 ps
FF          398.3 ps (40.3 ps)      366.2 ps (12.2 ps)      45.4 ps     5.0 ps
==========  ======================  ======================  ==========  ============

The AXI gate's clock pin saw 118.7 ps in t12 and 154.2 ps in t11f, where
one buffer beside the spine's middle drove the whole way down to it. The
latest register of the block is the top's own
``u_cfg_bridge.cfg_req[1]`` at 663.4 ps. The partitions' clock pins see the
edge 342.3 to 394.9 ps after the port at SS, early and late, and their
registers 539 to 648 ps through the slow view (196.7 to 253.9 ps behind
the pin), against the plan's 360 ps to the pins: the partitions are padded
to meet the top's latest register, as in t11d.

Sign-off s16 at SS: port skew 25.8 ps (``clk``) and 17.1 ps
(``clk_axi``), static drop VDD 0.94% and VSS 1.75% at ``u_ch3``, power
228.2 mW at TT (est.) of which 2.9 mW are the top's own cells. Mutants pass
with five survivors, the same five as in the working runs before.

runs/bcc_top_layout.png is redrawn from t13's GDS, and
runs/bcc_channel_layout.png from r8's.

Not run
-------

* The flyback's margin is 0.003 mW, so any later change of the partition
  must measure idle power again.
* The partition's setup margin at sign-off is 3.9 ps, on a reset input
  path.
* DRC ran on the windows that sign-off drew (53 of 264 and 264 of 1,316),
  and the flat GDS had no DRC or LVS run of its own.
* The hand-off SDC files were not read back in OpenSTA against sign-off.
