Top run t8 on the partition's r5 views (stopped)
================================================

Run t8 rebuilds the top on the views of partition run r5, as the top's
``levels`` check needs a top on the GDS of a passing partition run. The
partition's LEF is the same as r4's, but its Liberty changed, so the top was
placed again from its scan insertion on. t8 was made twice with the same
result, once in the working build and once in the clean checkout's
``make signoff`` (runs/channel_r5.rst), and stopped both times in the
global-route stage.

What was seen
-------------

The tree stage gave figures close to t7's (top registers 688.6 to 824.2 ps
against t7's 682.7 to 823.1, 64.7 ps of skew by the stage's own measure).
Global route then read hold misses that t7 did not have:

=====================================  ====================  ====================
before repair at global route          t7 (r4's views)       t8 (r5's views)
=====================================  ====================  ====================
hold at SS, worst / total              -7.1 / -8.6 ps        -33.9 / -635.8 ps
hold at FF, worst / total              -9.1 / -13.6 ps       -22.1 / -225.9 ps
endpoints under the 25 ps margin       1,047                 975
=====================================  ====================  ====================

The worst are the feed inputs of lane 2 into its edge station::

    Startpoint: feed_data[135] (input port clocked by clk)
    Endpoint: g_feed_edge[2].u_station.skid_beat[7]$_DFF_P_
      721.1 ^ g_feed_edge[3].u_station.skid_beat[16]$_DFF_P_/CLK    (reference at the mean)
      834.2 ^ g_feed_edge[2].u_station.skid_beat[7]$_DFF_P_/CLK
      -33.9   slack (VIOLATED)

The ports are timed from a register at the clock's mean arrival, here in
station 3. The two clock paths share the trunk as far as
``clkbuf_tree_1_0``, which the reference reaches at 445.3 ps (early) and the
capture at 508.3 ps (late): 63 of the 113 ps between them are the 5% early
and late derates on the shared trunk, which no pessimism removal takes back
when the launch is a port. Below the trunk station 2's branch takes 325.9 ps
late against station 3's 275.8 ps early, of which the derates make about
30 ps.

The same path in t7, read the same way from t7's tree-stage database, meets
hold by 32.3 ps: station 2's skid registers sit at 828.6 to 830.7 ps there
(t8: 833.0 to 834.8) and its reference register at 716.4 ps (t8: 721.1), so
the clocks are much alike. The difference is the data path. t7 entered
global route with three hold buffers on ``feed_data[135]`` from the tree
stage's repair on placement parasitics, t8 with one.

Hold repair needs about 60 ps with its margin on each of those inputs, and
it legalized the placement after each step: after 35 minutes it had not reached its tenth
iteration, where t7's whole repair took under four minutes. Both runs were
stopped there.

The next step is to have the tree stage's hold repair see the feed inputs as
global route will, for example by routing the clock nets globally before
that repair or by a larger margin on the feed and AXI inputs alone, so that
global route starts without misses of this size.

Not run
-------

Detailed routing, the top's sign-off on r5, flat timing, the bus plan and
the top's own checks. The top's last whole run stays s7b, on r4's views.
