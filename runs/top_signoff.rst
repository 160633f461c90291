Top sign-off and the own checks on both levels (s3)
===================================================

``signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views
--record -j 10`` on the layout of run t4 (final.odb, final.gds with the four
partitions merged, synth.v), about 22 minutes. Verdict SIGNOFF FAIL. Most
failed checks failed only on pending rows written before the top was routed,
which were then removed; ``structure`` and ``crossings`` passed in a second,
partial run once the AXI allowances were added and the redundant shift-mode
reset entry taken out.

.. list-table::
   :header-rows: 1

   * - check
     - result (s3)
   * - slack
     - setup met at every mode and corner (+30.5 ps); hold misses by 7.7 ps
       at SS (feed inputs into lane 2's edge station) and 8.9 ps at FF
       (``u_ch0/out_sample`` into its spine station), 3 endpoints each
   * - clocks
     - port registers at the north edge up to 86.5 ps off the mean at SS
       (limit 50), 20 of 618
   * - electrical
     - one pin 2.5 ps over the 320 ps slew limit at SS
   * - ir, from the bump pattern (572 points)
     - VDD 1.86%, VSS 2.91% at ``u_ch1`` (limit 2.0%)
   * - drc
     - 145 markers of M4.AUX.3 where top wires meet the partitions' M4 pins;
       the deck on 264 of 1,316 windows
   * - gatesim
     - every test passes from the zero start; from random and all-ones starts
       the partitions' RTL assertions fire before reset has reached them
   * - routing, lvs, antenna, power, equiv, rtl, coverage, mutants, bench
     - pass; power 236.1 mW at TT, 0 router violations, 161,522 um of wire
       at the top, coverage lines 99.67% and branches 98.92%, mutants 29 of
       30 (control 18 of 20)
   * - levels
     - fails while the partition's run (s2) is not a pass

From the run's output::

    fail hold/func/FF: -0.008853 ns (at least 0), u_ch0/out_sample[8] to u_output_align.g_lane[0].station_sample[8]$_DFF_P_/D; 3 of 4052 endpoints miss
    fail port_skew/func/SS/clk: 0.08652 ns (at most 0.05), u_output_align.drv_sol[3]$_SDFF_PN0_/CLK at 0.6055, mean 0.692; 20 of 618 port registers over
    fail drop/VSS: 2.9059 % (at most 2), 20.3 mV at u_ch1 (211.518, 124.173)
    fail rule/M4.AUX.3: 145 of 'M4 may not bend' at (115.78, 24.77) in bcc_top ...

Own checks
----------

Each ran on the final databases of r2 and t4 and fails, so each stands in
signoff/pending under its own key.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - clock tree, partition
     - ``scripts/checks/check_clock_tree.py --level bcc_channel``
     - slew within the SDC's 100 ps at every one of 10,205 pins (worst
       87.9 ps at SS); skew 117 ps at SS against 60, insertion 519 ps
       against 450
   * - clock tree, top
     - ``scripts/checks/check_clock_tree.py --level bcc_top``
     - 132 ps at the trunk's first branch buffers at SS against 100; clk
       skew 193 ps and insertion 801 ps at SS against 100 and 700
   * - flat timing
     - ``scripts/checks/check_flat_timing.py``
     - setup met at every corner and mode (+8.3 ps at SS); hold -35.1 ps at
       FF and -13.5 ps at TT on ``u_ch0``'s output lane, none at SS
   * - bus plan
     - ``scripts/checks/check_bus_plan.py``
     - every bus meets setup; hold misses on the north feed (-13.8 ps at SS)
       and the output lanes (-8.9 ps at FF); table in runs/bus_plan.rst
   * - idle power
     - ``scripts/checks/check_idle_power.py build/bcc_channel``
     - full load 13.6 mW of standard cells at TT; blanked frame 15.5%,
       flyback 26.0% (limit 15%)

Flat timing reads both final netlists, the top's SPEF and the partition's
SPEF once for each of the four instance paths, one session a corner and mode.
Its fast-corner hold is 26 ps worse than the top's own run on the partition's
views, since inside the partition the output registers sit at the early end
of its tree, which the view's single clock-to-output arc averages away.

The own scan shift simulation passes on the final netlists of both levels:
two chains and 5,641 flops in the partition (r2), ten chains and 24,267 flops
through the top with the partition's final netlist in all four copies (t4).
Each chain's length and inversion match the stitch, and the bits checked at
its output after a full shift (64 or 65 on the partition chains, about 2,030
on the top's own) have none wrong or unknown. Commands::

    make scan-sim LEVEL=bcc_channel SCAN_ODB=build/bcc_channel/final.odb
    make scan-sim LEVEL=bcc_top SCAN_ODB=build/bcc_top/final.odb SCAN_CHANNEL_ODB=build/bcc_channel/final.odb

What was not run: the sign-off deck on the die's remaining windows.
