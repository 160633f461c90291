Partition run r6: row built ahead, gates near the root and a tree of fixed depth
===============================================================================

Run r6 is the first partition built from the RTL that moves the warp row's
build out of the line flyback. Three RTL changes went in together, each named
by its commit and justified by the idle-power breakdown of run r3
(runs/idle_power_r3.rst):

* the warp row is built during the line before, into a second bank, from the
  hint that each line token now carries on ``pos_x`` (doc/plan.rst, Warp row),
* the ring's write data reach only the line register being written,
* four gates near the root stop the warp, the ring's read side, the sample
  path and the pipeline's control between lines (doc/plan.rst, Gates near
  the root).

The flow changed in three places. The floorplan keeps the outline fixed at
RTL freeze (111.456 x 216.000 um) instead of sizing it from the cell area,
which had grown the die to 112.752 x 220.320 um on the first try. The tree
stage builds the tree of fixed depth of ``flow/backend/clock_tree.tcl``
(version f0 of runs/channel_tree.rst). The post-route ECO first swaps clock
cells one flavour faster or slower toward the registers' mean arrival
(``flow/backend/clock_skew.tcl``). Everything ran at the flow's pinned
threads (4 up to placement, 8 from the tree on).

Flow
----

Synthesis gives 44,275 cells and 6,076.7 um2 of cells with scan flops
counted at their scan size, for a starting utilization of 52.0% in the fixed
outline (release 1.1: 51.8%). The tree stage's log:

::

    cts: 5701 clock pins, gates near the root 6, leaf gates 332, SRAM gates 17
    cts: 819 leaf buffers, 446 leaf gates or buffers, 106 gates near the root or buffers, 153 gate copies
    cts: trunk of 7 buffers, 20 tap buffers at 16 taps
    cts: scan_en reaches 6192 pins through 4 buffer levels, 441 placement buffers removed
    cts: clock pins 239.1 to 304.3 ps, mean 277.6 ps at the slow corner before the balance
    [INFO RSZ-0032] Inserted 2192 hold buffers.
    4_1_cts slow setup_worst_ps -0.3 setup_tns_ps -0.6 hold_worst_ps 36.7 hold_tns_ps 0.0
    4_1_cts fast setup_worst_ps 123.7 setup_tns_ps 0.0 hold_worst_ps 10.0 hold_tns_ps 0.0

======================================  ============  ===========
stage                                   setup at SS   hold at FF
======================================  ============  ===========
placement (ideal clocks)                -61.3 ps      not timed
tree stage, before repair               -117.4 ps     -33.5 ps
tree stage, after repair                -0.3 ps       +10.0 ps
global route, after repair              +0.2 ps       +15.0 ps
detailed route (0 violations)           +6.3 ps       +3.0 ps
after the ECO and the hold stage        +13.7 ps      +6.2 ps
======================================  ============  ===========

Global routing had no overflow, and detailed routing took 30 minutes to
0 violations (r5: 81 minutes). The final netlist has 52,177 cells, 6.4% of
them SLVT. The placement's -61.3 ps lies in the warp row's multiply-add and
in the filter, which the tree stage's repair closes. The warp's first stage,
where the slope is now formed after the row pick, has +24.7 ps at placement.

The ECO's timing summary inside its own session reads about -1,100 ps at
every corner after its swaps, where the next stage's fresh session reads
+13.7 ps on the same database, and sign-off agrees with the fresh session.
The cause was not found. The ECO's hold swaps ran on that session's timing.

Clock tree
----------

Routing moved the registers' arrivals apart from the tree stage's balance:
216.6 to 290.4 ps at SS, a skew of 73.8 ps against the 60 ps limit. The
early tail is a branch of the sample path's gate with a single small leaf
(``u_sample_gate.u_icg_copy18``), and the late tail the ring's row
registers behind ``u_read_gate.u_icg_copy4``. The ECO's clock swaps moved
110 cells in four rounds and every footprint and wire stayed:

::

    eco: clock round 0: registers 216.6 to 290.4 ps, mean 261.1 ps, 84 clock cells swapped
    eco: clock round 1: registers 224.4 to 283.0 ps, mean 261.4 ps, 22 clock cells swapped
    eco: clock round 2: registers 236.5 to 283.0 ps, mean 261.6 ps, 3 clock cells swapped
    eco: clock round 3: registers 236.5 to 283.0 ps, mean 261.7 ps, 1 clock cells swapped

The own clock-tree check on the final database, every corner and mode:

==========  ===================  ===================  ===================
corner      insertion, before    insertion, after     skew, after the ECO
            the ECO (skew)       the ECO
==========  ===================  ===================  ===================
SS          290.4 ps (73.8 ps)   283.0 ps             46.5 ps
TT          215.7 ps (54.2 ps)   212.6 ps             38.1 ps
FF          175.9 ps (45.7 ps)   175.9 ps             36.4 ps
==========  ===================  ===================  ===================

``PASS clock_tree bcc_channel``, with the worst clock slew 65.8 ps at SS
against the SDC's 100 ps. The check now holds the partition to 330 ps of
insertion, the share that the top's 700 ps leave it, so 47 ps remain. r5
had 569.7 ps and 137.4 ps. The view for the top puts the registers 194.0 to
253.6 ps behind the clock pin at SS (r5: 349 to 494 ps).

runs/bcc_channel_clock_tree.png shows the tree from r6's tree stage: the
trunk from the pin in the middle of the east edge, the 16 taps, the gates
near the root (or buffers in their place), the leaf gates and the leaf
buffers.

Idle power
----------

The idle-power check on the routed partition, in the sustained workload:

::

    PASS idle_power bcc_channel: full 11.457 mW, blank 9.9%, flyback 14.9% (limit 15%)

Before the ECO's clock swaps the same check read full 11.461 mW, blank 9.9%
and flyback 14.9%. The flyback draws 1.710 mW of 11.457 mW (14.93%), so it
passes by 0.008 mW. The check's own note holds that a zero-delay run errs
high on the idle shares.

By class, in mW at the typical corner (r3 from runs/idle_power_r3.rst, r6
from ``make idle-power-breakdown`` on r6's final database):

=======  ==============  =============  ==============  =============  ==============
window   tree r3 / r6    gates r3 / r6  pins r3 / r6    data r3 / r6   total r3 / r6
=======  ==============  =============  ==============  =============  ==============
full     2.923 / 1.403   0.111 / 0.570  2.749 / 2.796   6.723 / 6.688  12.505 / 11.457
blank    0.978 / 0.790   0.043 / 0.068  0.253 / 0.201   0.082 / 0.074  1.356 / 1.133
flyback  1.280 / 0.813   0.067 / 0.089  0.526 / 0.319   1.075 / 0.489  2.948 / 1.710
=======  ==============  =============  ==============  =============  ==============

The flyback by unit:

===========  =========  =========
unit         r3, mW     r6, mW
===========  =========  =========
u_warp_row   0.991      0.108
u_ring       0.689      0.537
trunk        0.675      0.599
u_writer     0.265      0.215
bcc_channel  0.178      0.075
u_filter     0.055      0.048
u_config     0.053      0.042
u_warp       0.030      0.034
u_align      0.009      0.004
u_coef       0.003      0.049
all          2.948      1.710
===========  =========  =========

The warp row's build left the flyback (0.88 mW), the pipeline's control
stops with its gate, and the tree lost its delay buffers. What remains is
the trunk and taps (0.58 mW of tree buffers, in every window), the ring's
refill and the writer, which the feed drives in the flyback. The gate copies
of the fixed-depth tree put 0.46 mW more into the gates at full load.

Write data
----------

``make write-path-buffers`` counts the cells between the writer's data
register and the line registers, and between the line registers and the
macros' data pins.

======================================  ===========================  ===========================
leg                                     r5                           r6
======================================  ===========================  ===========================
writer to line registers' data pins     211 cells (145 placement     none, each line register
                                        buffers, 64 inverters)       behind its own mask gate
writer to the 512 mask gates            not present                  227 cells (153 placement
                                                                     buffers, 72 inverters)
line registers to macro data pins       1,865 cells, 841 of them     1,963 cells, 939 of them
                                        hold buffers                 hold buffers
======================================  ===========================  ===========================

No feed beat now changes the data pins of a line register that is not being
written. The hold buffers sit behind the line registers, where only the
written line moves, so r5 had none on the feed's path (the plan's "about
2,700 hold buffers" was not what r5's database holds). The 227 cells ahead
of the masks still switch on every beat.

Not run
-------

* The flyback's margin to the limit is 0.07 points, so any later change
  to the partition must measure idle power again.
* The ECO session's own timing summary after its swaps (see Flow).
* Tree version f1 of runs/channel_tree.rst was not routed.
