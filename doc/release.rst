Catshark-BCC releases
=====================

Release 1.1
-----------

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
