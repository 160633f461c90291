Partition run r3 and sign-off run s4
====================================

Run r3 is the partition rebuilt from the RTL of the freeze: the coefficient
bank's word gates behind one gate that opens on a coefficient write, the
warp row's entry gates behind one on ``node_valid``, and the assertions that
wait for a first reset. The flow changed at the same time:

* M4 pins drawn at the wire's width (0.024 um), so that a top wire meeting
  them no longer bends M4 (M4.AUX.3 at the top in run s3),
* RVT input buffers at placement,
* leaf clusters of at most 35 um in the tree,
* the constraints read again after the setup repair of the tree stage,
* setup swaps in the post-route ECO stage, and collection of each path's
  cells before any swap.

Eight threads from placement to views, as before.

.. list-table::
   :header-rows: 1

   * - step (r3)
     - slow setup WNS ps
     - slow setup TNS ps
     - slow hold ps
     - fast hold ps
     - note
   * - placement
     - -3.4
     - -13.0
     - not timed
     - not timed
     - 54% utilization, SLVT 3.7% of 51,010 cells
   * - tree built, before repair
     - -177.1
     - -26,568.8
     - -141.0
     - -78.2
     - 61 delay buffers
   * - after setup and hold repair
     - -0.7
     - -1.3
     - +12.8
     - +3.7
     - 107 buffers, 1,409 resized
   * - after repair at global route
     - -1.4
     - -1.4
     - +10.8
     - +0.2
     - overflow 0
   * - detailed route, extracted
     - -0.9
     - -1.7
     - -3.8
     - -2.4
     - 0 router violations, 320,834 um of wire, 66 min
   * - post-route ECO
     - +10.8
     - 0
     - +13.0
     - -2.6
     - 329 cells one flavour faster, 83 one slower, no new cell

Timing in this table is the flow's, with both corners in one session.

The first ECO stage crashed (signal 11 in ``PathExpanded``): the setup guard
of the hold swaps updated timing while the loop still held the path list.
The stage now collects every path's cells first. A sign-off preview of the
layout before the setup swaps gave setup -15.0 ps at SS on the position
inputs (``pos_y[0]`` to ``pos_y_s1[0]``, 62 endpoints), behind a string of
nine RVT hold buffers that the flow's own extraction read within 1 ps. The
setup swaps took those paths back.

What the ECO could not mend is left at the fast corner on paths from
``rst_n`` and ``feed_sof`` through RVT cells only, which only a new cell
would delay.

Sign-off s4
-----------

``signoff run signoff/bcc_channel.toml --record -j 6`` on the layout of r3.

.. list-table::
   :header-rows: 1

   * - check
     - s2 (r2)
     - s4 (r3)
   * - setup, worst
     - +7.1 ps
     - -3.3 ps at SS, ``rst_n`` to ``u_ring.u_line[5].read_odd_q``, 10 endpoints
   * - hold, worst
     - -0.4 ps at FF
     - -0.5 ps at FF, ``u_filter.high_a_s11[56]`` to the scan input of
       ``u_coef.vertical_coef[86]``
   * - clock slew at TT
     - 63.8 ps on 14 pins
     - met
   * - port skew
     - met
     - 83.3 ps at SS, 57.2 ps at TT (limit 50), 318 of 437 port registers
   * - port buffers
     - met
     - ``scan_out[0]`` meets its chain's last flop, whose output also feeds
       logic, with no buffer between
   * - DRC, LVS, routing, grid, IR
     - pass, IR 0.716%
     - pass, IR 0.63%
   * - gatesim, bench, coverage, mutants
     - pass
     - pass, gatesim from random and all-ones starts too

The run's verdict line and figures::

    SIGNOFF FAIL bcc_channel (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, record
    figures: ... synth_cells=43744 die_area_um2=24074 core_area_um2=23464 cell_area_um2=7151.8 wire_length_um=3.2083e+05 power_mw=57.272 period_ns=1 setup_slack_ns=-0.003293 hold_slack_ns=-0.000523

The run fails rather than stays open only because ``scan_out[0]`` was not
listed in signoff/pending when it ran. It is listed now.

The two mutants that survive (``u_ring.u_line[1].odd_access`` stuck at 1, and
``map_done`` stuck at 1 in the load of ``cfg_rdata``) change nothing at the
ports. The first only clocks one macro more often, which is power. The second
changes the partition's ``cfg_rdata`` only in cycles without an acknowledge,
which the top's bridge never samples. A scratch run of all twelve bench runs
with each mutant in all four partitions gave the same output hash in every
cycle. They stay as survivors, since no port-level check can see them.

The port registers now arrive later than the mean of all registers, by up to
83 ps at SS (``u_config.cfg_rdata[16]`` at 546.5 ps against a mean of
463.2 ps), where s2 held them within 50 ps. The tree changed in two ways at
once (the two-level gates and the 35 um leaf clusters), and which of them
moved the port registers was not traced in this session. The partition's
tree stage has no step yet that pads the early majority or balances the
gated branches.

Own checks on r3
----------------

.. list-table::
   :header-rows: 1

   * - check
     - r2
     - r3
   * - idle power, blanked frame
     - 15.5% of 13.6 mW
     - 10.8% of 12.5 mW (met)
   * - idle power, flyback
     - 26.0%
     - 23.6%
   * - clock tree, skew at SS
     - 117 ps
     - 154.8 ps
   * - clock tree, insertion at SS
     - 519 ps
     - 589.7 ps
   * - clock tree, worst slew at any tree pin
     - 87.9 ps
     - 179.1 ps at the SRAM gates' clock pins
   * - scan shift simulation
     - pass
     - pass, 2 chains, 5,641 flops

The blanked frame now meets its 15%: the clock power there fell from 1.79 to
1.06 mW. The flyback still holds the warp row's build (32 map reads and the
vertical interpolation) and the ring's refill, about 1.6 mW of logic and
gated clock on their own against a budget of 1.9 mW, so it stays open.

The SRAM gates are hung on the points of the tree that bring their SRAMs to
the registers' mean, and with the smaller leaf clusters those points lie
further away, so that the gates' clock pins now see edges of up to 179 ps at
SS (100 ps set in the SDC). Sign-off's own slew and transition checks pass,
since they judge the register clock pins and the SDC's data limits.
