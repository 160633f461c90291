Top runs t11a to t11g: the top on r6's views, the AXI gate fed early
===================================================================

The top was rebuilt on the views of partition run r6, whose registers sit
194.0 to 253.6 ps behind the partition's clock pin at SS instead of r5's 349
to 494 ps. The top's RTL changed only in the sweep generator, whose line
token now carries the hint on ``pos_x``. Each trial ran the top's flow from
its tree stage on the same placement, at the flow's eight threads unless
noted.

The tree
--------

The spine's trunk, the taps and the branch balance are as in t10. Two
things changed. The AXI divider's gate no longer hangs on a tap: it takes
its clock from a chain of its own that starts beside the spine's last
buffer, and its branch is padded behind the gate until the latest AXI
register meets the latest ``clk`` register. And the partitions' chains are
aligned to the top's registers on r6's much shorter view.

::

    cts: round 2: clk 1519 registers 627.2 to 664.0 ps (target 641.7 ps), axi 191 registers 515.1 to 539.6 ps (target 522.1 ps), 0 pads
    cts: final: top registers 539.4 to 662.0 ps, partition registers 547.6 to 663.8 ps, skew 38.6 ps (37.6 ps with the partitions -1 ps)
    cts: AXI round 2, clk registers to 662.0 ps, AXI registers to 662.4 ps, 0 pads

In t10 the AXI registers came 680.5 to 760.9 ps after the port before any
pad and the partitions' registers up to 844 ps. The partitions' clock pins
now see the edge 353.6 to 410.1 ps after the port (t11d), which is over the
plan's 360 ps at the top: the partitions are padded to meet the top's own
latest register at 662 ps, and the top's registers take 517 to 642 ps
before any pad, so a shorter path to the pins would only add pads there.

Trials
------

===== ================================================ ============================================
trial change                                           result
===== ================================================ ============================================
t11a  AXI gate right behind the port buffer            tree stage -126.0 ps at SS on the gate's
                                                       enable: ``axi_clken`` counts its 400 ps from
                                                       the registers' mean arrival (682 ps), and
                                                       the gate's clock came at 42 ps
t11b  AXI gate on one buffer beside the spine's last   routed; 42 slew misses up to 352 ps against
      buffer                                           320 ps on one feed station's skid select
                                                       (122 loads within 24 um on one BUFx10),
                                                       stopped
t11c  t11b with the tree stage's repair at a 30% slew  the same net at 379 ps; the hold stage's
      margin                                           detailed route stopped on ODB-0269, since
                                                       ``tee`` passed ``$report_dir`` unsubstituted
t11d  nets held to 32 loads at the tree stage          no slew miss; setup -26.7 ps at SS before the
                                                       ECO and -14.3 ps after it, on ``feed_valid[3]``
                                                       into a feed station's clock gate through one
                                                       wire of 122 ps; four hold buffers for
                                                       endpoints within 8 ps (+5.8 ps at FF) left
                                                       304 router violations after their reroute
t11e  t11d with a 40 ps setup margin in the global     +2.3 ps after the global route's repair,
      route's repair, at six threads                   stopped in detailed routing
t11f  wires cut at 60 um at the tree stage, hold       routed, ECO and GDS: setup +3.6 ps at SS, hold
      buffers after routing only for misses            +0.5 ps at FF, no electrical miss; the own
                                                       clock-tree check failed on a 154.2 ps edge at
                                                       the AXI gate's clock pin
t11g  the AXI gate fed by a chain from the spine's     tree stage +1.8 ps, AXI registers padded to
      middle instead of one buffer                     659.3 ps against 669.5 ps; routed setup
                                                       +25.1 ps; one endpoint -3.8 ps of hold at FF,
                                                       whose hold buffer's reroute stopped on
                                                       DRT-1231 and was retried; stopped before its
                                                       GDS, so the clock-tree check did not run
===== ================================================ ============================================

t11f's own clock-tree check at SS: ``clk`` insertion 690.3 ps with skew
67.0 ps, ``clk_axi`` insertion 687.4 ps with skew 30.9 ps, both under the
700 ps and 100 ps limits, and the edge at the AXI gate's clock pin the only
miss.

The ECO's timing summary inside its own session reads -760 to -800 ps after
its swaps, as it did in t10 (-1,457.5 ps) and in r6, while the next stage's
fresh session and sign-off read the database as met. The cause was not
found.
