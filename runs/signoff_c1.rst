Clean build of commit 83bb016: runs r7, t12 and s13
===================================================

``make -j3 signoff SIGNOFF_JOBS=4`` ran on a clean checkout of commit
83bb016 with an empty build folder, from 16:15:36 to 17:34:35. It built the
partition (run r7) and the top on r7's views (run t12) to GDS and ran the
partition's whole sign-off with ``--record`` (run s13) and the own checks.
s13 ended in SIGNOFF FAIL on the ``clocks`` check, which stopped make, so
the top's sign-off did not run and no release was made from this build.
The build differs from runs r6 and t11f only in the partition's token
stages 3 on, which have registers of their own (commit e337606), so that r7
was placed and routed anew.

Results
-------

==============================  =================================================  ==============
item                            result                                             check
==============================  =================================================  ==============
partition sign-off (s13)        28 checks pass, ``clocks`` fails                   SIGNOFF FAIL
partition setup at SS           +16.5 ps                                           s13 ``slack``
partition hold at FF            +7.8 ps                                            s13 ``slack``
partition clock slew at TT      73.8 ps on two registers behind ``clock_leaf_325``  s13 ``clocks``
                                against 60 ps
partition clock tree            skew 44.7 ps, insertion 286.1 ps at SS             PASS
idle power                      full 11.473 mW, blank 9.9%, flyback 14.9%           PASS
scan shift, partition           2 chains of 5,684 flops                            PASS
floorplan                       52.0% starting utilization                         PASS
SLVT share                      partition 6.6% of 52,046, top 2.0% of 10,418        PASS
top flow (t12)                  setup +25.8 ps at SS, hold +3.0 ps at FF, no       flow
                                hold buffer, no electrical miss
top clock tree                  ``clk`` insertion 662.8 ps, skew 66.1 ps;          FAIL, open in
                                ``clk_axi`` 630.9 ps, skew 30.3 ps; 118.7 ps edge  signoff/pending
                                at the AXI gate's clock pin against 100 ps
bus plan                        5 buses routed, worst setup 28.2 ps, worst hold    PASS
                                3.0 ps (runs/bus_plan.rst)
flat timing, both levels        setup +24.0 ps at SS, hold +3.0 ps at FF           PASS
channel widths                  as specified                                       PASS
four-state reset simulation     no control output unknown                          PASS
warp row bench on a bad swap    fails as expected                                  PASS
==============================  =================================================  ==============

Every own check that ran was also run on its bad input and failed there as
expected. The top's whole sign-off, ``signoff run --release``, the scan
shift simulation of the top's final netlist and ``make handoff`` did not
run.

Causes
------

The slew miss sits on seven registers of ``u_ring.u_line[1]`` behind one
leaf buffer (``clock_leaf_325``, BUFx12f), 81.5 ps at SS before any ECO
swap, so the wire from the leaf to its registers came out long in r7's
routing, where r6's leaves all met the edge. Swapping the leaf to SLVT
brings it to 78.0 ps at SS on r7's database, which is not enough, so the
tree stage must place or split such a leaf before routing. The post-route
ECO now swaps a leaf over 62 ps at SS to SLVT and refuses a skew swap that
leaves a pin over it (flow/backend/clock_skew.tcl after commit 83bb016),
which keeps r6's and r7's skew results and does not mend this leaf.

The AXI gate's edge comes from the single buffer beside the spine's middle
that drives the whole way down to the gate (118.7 ps here, 154.2 ps in
t11f). A chain to the gate replaces it since commit 5c5a859 (trial t11g),
which was not routed to the end.

Three earlier clean builds were stopped. The one of commit 06189c2 was
stopped within two minutes, when a note of the four-state simulation
(Icarus cannot read the RTL, so the script runs on Yosys' elaboration) was
misread as a failure, which led to commit e337606. The one of e337606 was
stopped after 23 minutes for the top's slew fix of trial t11d, and the one
of e7d6c41 after 15 minutes for the top's wire and hold-buffer changes of
trial t11f.
