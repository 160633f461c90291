Top runs x1, t5 and t6, and sign-off run s5
===========================================

Run x1: the new tree on the r2 views
-----------------------------------

Run x1 took the t4 placement flow (same RTL, same r2 partition views) through
the changed tree stage to a routed, extracted database, four threads, to try
the tree changes before the partition's new run was ready. It changed the
top's tree in three ways:

* repeaters on the trunk's 117 um branches from the root,
* pads ahead of a tap whose band of registers arrives early,
* RVT buffers ahead of each top register that an input port or a
  partition output feeds directly, until its fast-corner hold has 45 ps at
  the tree stage (214 buffers ahead of 111 registers).

Sign-off's slack, electrical, clocks and ir checks on x1 (from a scratch copy
of the top's configuration that points at x1):

.. list-table::
   :header-rows: 1

   * - check
     - t4 / s3
     - x1
   * - hold, worst
     - -7.7 ps SS, -8.9 ps FF
     - met at every corner (+6.7 ps at FF)
   * - setup, worst
     - +30.5 ps
     - +21.3 ps
   * - electrical
     - 1 slew pin over
     - pass
   * - port skew, SS
     - 86.5 ps
     - 103.1 ps (58 of 618 port registers)
   * - IR drop VSS / VDD
     - 2.91% / 1.86%
     - 2.67% / 1.89%

The tap pads did not mend the port skew: within each band the local trees
spread the registers over up to 160 ps, and registers on short or ungated
branches (``u_sweep_gen.sync_error``, the north stations' ``station_sof``)
came earliest. The tree stage now also puts a chain of BUFx4 ahead of every
register more than 30 ps before the mean (361 buffers on the x1 placement,
earliest 29 ps before the mean at the tree stage). One insert_buffer for
several pins of a net left the timer with the old net of those pins, so the
chains go in one pin at a time.

The bump pattern changed in x1 as well, from 40 um to 38 um with the pattern
centred on the die, so that each rail has seven columns and twelve rows of
bumps (at 40 um only six VSS columns fitted beside seven of VDD). VSS fell
from 2.91% to 2.67%, still over the top's 2.0%, while VDD stayed at 1.89%.
The worst node of both rails is the partition's own supply terminal, where
the analysis enters the whole partition's current into the top's grid.

Run t5
------

Run t5 started the top on the views of r3 before r3's post-route ECO had its
setup swaps, and was stopped in detailed routing once the ECO had changed the
partition's views. Nothing of it is used.

Run t6
------

Run t6 is the top on the final views of r3 (view insertion 431.2 ps against
377.5 ps for r2), eight threads from the tree on.

.. list-table::
   :header-rows: 1

   * - step (t6)
     - slow setup WNS ps
     - slow hold ps
     - fast hold ps
     - note
   * - tree built, before repair
     - -273.8
     - -205.1
     - -113.2
     - tap pads, 935 delay buffers ahead of early registers
   * - after repair and crossing buffers
     - +4.4
     - +28.0
     - +9.9
     - 207 RVT buffers ahead of 91 crossing registers
   * - after repair at global route
     - +2.3
     - +51.3
     - +25.0
     - overflow 0
   * - detailed route, extracted
     - +12.8
     - -2.6
     - -17.2
     - 0 router violations, 161,420 um of wire, 17 min
   * - post-route ECO
     - +26.5
     - -2.6
     - -17.2
     - 6 cells faster, 2 drivers SLVT, no hold swap possible

From ``logs/4_1_cts.log``::

    cts: round 0: register mean 669.1 ps, earliest 426.6 ps (g_feed_spine\[2\].u_station.main_valid$_SDFFE_PN0P_), 261 registers early
    cts: round 2: register mean 686.6 ps, earliest 650.5 ps (g_feed_edge\[2\].u_station.main_beat\[33\]$_DFF_P_), 107 registers early
    cts: 935 delay buffers ahead of early registers

The routed database lost 42 ps of fast-corner hold against global route on
scan inputs between chain neighbours whose clocks the delay chains put apart
(``u_cfg_bridge.g_port[2].wdata_q[22]`` to the scan input of
``u_output_align.station_sol[0]``, launch clock 381.0 ps, capture 467.8 ps at
FF). The post-route ECO could not mend it, since the hold buffer on that path
is RVT already. The ECO also found 21 slew misses, all but one on the
``scan_en`` branch to ``g_feed_spine[3]`` and ``u_cfg_bridge.g_port[2..3]``
(up to 526 ps against 320 ps), where t4 had none. Both are after the tree
changes of this run, and neither was traced further in this session. A likely
part of the first is that the delay chains' nets are ordinary signal nets,
which the stages before detailed routing estimate with signal wire RC, not
with the clock's.

Sign-off s5
-----------

``signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views
--record -j 8`` on the layout of t6, with the partition's views of r3.

.. list-table::
   :header-rows: 1

   * - check
     - s3 (t4)
     - s5 (t6)
   * - setup, worst
     - +30.5 ps
     - +38.6 ps
   * - hold, worst
     - -7.7 ps SS, -8.9 ps FF, 3 endpoints
     - -2.6 ps SS, -13.3 ps TT, -17.2 ps FF, 1 scan input
   * - port skew
     - 86.5 ps at SS
     - met
   * - slew
     - 1 pin over by 2.5 ps
     - 17 to 20 pins on one ``scan_en`` branch, worst 525.8 ps
   * - IR drop, VSS
     - 2.91%
     - 2.62% (VDD met)
   * - DRC
     - 145 markers of M4.AUX.3
     - pass on the 264 of 1,316 windows drawn
   * - gatesim
     - assertions fire from random and all-ones starts
     - pass
   * - levels
     - partition not passed
     - partition not passed (s4)

The run's verdict line::

    SIGNOFF FAIL bcc_top (not signed off): 22 passed; failed: gatesim, drc, clocks; open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

gatesim, drc and clocks fail only because their rows from s3 were still in
signoff/pending, with nothing left under them. The rows are removed, so the
same layout now stands open on ir, slack, electrical and levels.

Own checks on t6
----------------

.. list-table::
   :header-rows: 1

   * - check
     - t4
     - t6
   * - flat timing, setup at SS
     - +8.3 ps
     - +20.2 ps
   * - flat timing, hold at FF
     - -35.1 ps on u_ch0's output lane
     - -17.2 ps on the top's one scan input above
   * - clock tree, top clk skew at SS
     - 193 ps
     - 135.3 ps (limit 100)
   * - clock tree, top insertion at SS
     - 801 ps
     - 868.0 ps (limit 700)
   * - clock tree, worst edge at a tree pin
     - 132 ps
     - 58.8 ps (limit 100)
   * - bus plan
     - hold misses on the north feed and the output lanes
     - pass, worst setup +38.6 ps, worst hold +23.6 ps
   * - scan shift simulation
     - pass
     - pass, 10 chains, 24,267 flops
   * - channel widths
     - 8.64 um
     - 8.64 um

The insertion rose with the partition's own (431 ps in the views of r3
against 377 ps for r2), since the top pads its trunk to meet the partitions'
registers.
