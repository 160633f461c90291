Top run t7 and sign-off run s7
==============================

Run t7 is the top rebuilt from synthesis on the views of partition run r4,
with a new clock tree, planned ``scan_en`` and ``test_mode`` trees, a denser
M8 grid, AXI port budgets in the back-end constraints referenced as sign-off
references them, and the post-route hold-buffer stage. Trial y ran the same
flow on the views of r3 first. Eight threads from the tree stage on, four
before it.

Where t6's clock went
---------------------

t6's top registers, grouped by unit and by whether a delay chain stood ahead
of them, at SS (ps). The placement estimate is t6's tree-stage database with
placement parasitics, the routed figure its final database with its SPEF.

=========================================  =========  ======  =============  ==============  =========
group                                      registers  stages  delay buffers  placement est.  routed
=========================================  =========  ======  =============  ==============  =========
edge feed stations                         462        19      0              790 to 802      766 to 778
edge feed stations, delay chain            78         20      180            796 to 814      772 to 787
spine feed stations                        198        19-20   0              779 to 855      750 to 806
spine feed stations, delay chain           72         19-21   89             780 to 819      736 to 813
configuration ports                        47         19      0              812 to 813      752 to 754
configuration ports, delay chain           269        19-20   316            780 to 806      740 to 783
configuration bridge, delay chain          43         19-21   65             779 to 808      733 to 783
output alignment                           96         19-20   0              792 to 804      742 to 790
output alignment, delay chain              56         20-21   90             779 to 807      764 to 809
sweep generator                            119        19      0              788 to 804      768 to 776
sweep generator, delay chain               70         20      187            784 to 814      764 to 793
AXI registers (clk_axi)                    191        20-22   0              847 to 926      823 to 893
partition clock pins                       4          8-9     none           322 to 342      304 to 356
=========================================  =========  ======  =============  ==============  =========

Three things set t6's skew of 135 ps. The south pair of partitions was fed
through four buffers and 230 um less wire than the north pair, 50 ps apart
once routed. The partitions were aligned to the midpoint of their view's
insertion, while the check compares early with early and late with late,
and the r3 view's two ends lie 161 ps apart. And 935 BUFx4 stood ahead of
590 single registers, whose groups each lay within a few ps of one another
before them. Those chains also put the chain neighbours
``u_cfg_bridge.g_port[2].wdata_q[22]`` and ``u_output_align.station_sol[0]``
87 ps apart, the hold miss of run s5.

What changed
------------

* Tree (``flow/top/cts.tcl``). Each branch whose registers lie within 20 ps
  shares one chain of BUFx12 pads at its root, and a wider branch takes the
  pads its latest register allows and passes the rest to its sub-branches.
  Both partition pairs hang on a second root in the die's middle, two
  buffers and about 110 um each. The shift between top and partitions is
  the one that minimises the check's own early and late skew, read from the
  view's minimum and maximum clock-tree arrival.
* Test trees (``flow/top/scan_tree.tcl``). The clock gates go to the centre
  of their registers before placement, since the tree builder moves them
  there later. ``scan_en`` gets a trunk from the south edge with a repeater
  every 66 um, branch and local buffers, and a buffer beside each partition
  pin. The placement repairs leave the trees alone until the placement is
  legal.
* AXI port budgets (``constraints/bcc_top.sdc``, back-end modes only). The
  layout modes time the AXI registers on clk, and took the ports' reference
  from the mean of every clk register, 80 to 120 ps ahead of the registers
  behind the divider's gate. With the new tree that stricter hold asked for
  over 2,300 hold buffers on the AXI inputs and stopped the tree stage
  (RSZ-0060) in trial y. The ports now count from one of the gated
  registers, as sign-off counts them from clk_axi's mean.
* Grid (``flow/top/pdn.tcl``). M8 straps of 2.0 um every 10 um a rail, where
  they were 1.6 um every 20 um. The derivation is in the plan's power
  section: sign-off enters each partition's current at one node on the
  partition's centre line, VSS's M7 straps sit 5 um off it (7.3 mV of pin
  run), and M8 carried each partition's current up to 19 um sideways to the
  M9 columns. Replacing the grid on a copy of t6 gave VSS 1.78% and VDD
  0.96% (were 2.62% and 1.86%).
* Hold buffers after the ECO (``flow/backend/eco_hold.tcl``), with a setup
  guard and a reroute of the touched nets only.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - y (views of r3)
     - t7 (views of r4)
   * - tree stage: skew estimate, top against partitions
     - 72.8 ps
     - 64.9 ps
   * - tree stage after repair: slow setup, fast hold
     - +2.0, +10.0
     - +16.7, +9.5
   * - global route after repair: slow setup, fast hold
     - +0.8, +24.6
     - +0.3, +24.4
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO, extracted: slow setup, fast hold
     - +28.8, +7.0
     - +25.2, +8.8
   * - hold buffers
     - 1, routed clean in 15 min
     - none needed
   * - final: slow setup, slow hold, fast hold
     - +28.5, +57.1, +17.4
     - +25.2, +17.4, +8.8

In trial y the own clock-tree check read 101.8 ps of skew at SS (t6: 135.3)
and flat timing met hold on the top's own paths; the only flat miss was
r3's own scan input inside the partitions.

Sign-off s7
-----------

``signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views --record -j 6``
on t7.

=============================  ============================================  ==================================
check                          s5 (t6)                                        s7 (t7)
=============================  ============================================  ==================================
setup                          met                                            met
hold                           -17.2 ps at FF on one scan input               met
electrical                     17 to 20 slew pins on one scan_en branch,      met
                               525.8 ps
clocks                         met                                            met
IR                             VSS 2.62% against 2.0%                         VDD 0.96%, VSS 1.77% (s7b)
DRC                            0 markers in judged rules                      0 markers in judged rules (264 of 1,316 windows)
LVS, routing, grid             pass                                           pass
gatesim, bench, coverage       pass                                           pass
mutants                        pass                                           pass
levels                         open: partition run s4 not a pass              open: partition run s6b is OPEN (s7b)
=============================  ============================================  ==================================

Setup is +25.2 ps at SS and hold +8.8 ps at FF, port skew 38.9 ps. The
run's verdict line::

    SIGNOFF FAIL bcc_top (not signed off): 25 passed; failed: ir, slack, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The three failures are the rows for IR, slack and electrical that
signoff/pending still held when the run started, under which nothing
failed any more ("nothing fails under the pending row ...: remove the
row"). The rows are gone.

s7 also started before the partition's run s6b had finished, so it found no
partition run to take the partitions' power from: it entered only the top's
own 2.7 mW into the IR analysis (0.31% on both rails), and its ``levels``
item found no run that had judged the partition's GDS. Run s7b repeated the
whole run on the same layout once s6b was complete::

    SIGNOFF OPEN bcc_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=231.45 period_ns=1 setup_slack_ns=0.025215 hold_slack_ns=0.008778

With each partition at the 57.18 mW of its own run, the drop is 0.96% on
VDD and 1.77% on VSS against the top's 2.0% share, as the grid trial on t6
had given (0.96% and 1.78%). The top's only open item is ``levels``: the
partition's own run s6b on the same GDS says OPEN (its scan-input hold
miss), not PASS.

Own checks on t7
----------------

=====================================  ===================================  ===================================
check                                  t6                                   t7
=====================================  ===================================  ===================================
clock tree, clk skew at SS / FF        135.3 / not recorded ps              93.7 / 46.3 ps (met)
clock tree, clk insertion at SS        868.0 ps                             859.1 ps
clock tree, clk_axi insertion at SS    893.1 ps                             935.5 ps
clock tree, worst edge                 58.8 ps                              58.4 ps
flat timing, setup at SS               +20.2 ps                             +10.7 ps
flat timing, hold at FF                -17.2 ps on the top's scan input     -2.5 ps on the partition's own
                                                                            scan input, in every copy
bus plan                               pass                                 pass, worst setup 26.8 ps, worst
                                                                            hold 11.3 ps
=====================================  ===================================  ===================================

The bus-plan check first failed on t7 with hold misses of up to 17.8 ps on
the feed stations, where sign-off and flat timing both met them. Its
session read the constraints before the parasitics, so the port budgets
counted from a register 33 ps ahead of the one sign-off takes (671.1 against
704.0 ps at SS). It now reads them again after the parasitics, as sign-off
does, and passes with sign-off's reference.

The top's insertion stays over its 700 ps. The latest sinks are the
partitions' registers, up to 572 ps behind the partition's clock pin, which
the top reaches after about 287 ps. The clk_axi registers sit behind the
divider's gate and its own subtree, 76 ps after clk's latest top register.
