Partition sign-off, first whole run (s1)
========================================

``signoff run signoff/bcc_channel.toml -j 6`` on the routed partition of run
r1 (final.odb, final.gds, synth.v), about 23 minutes. The verdict was SIGNOFF
FAIL, but every failed check failed only on pending rows written for both
levels before any level was routed ("nothing fails under the pending row
bcc_*:...: remove the row"). Those rows now name the top alone. What is left
open at the partition:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met at every mode and corner (worst +9.3 ps); hold misses by
       up to 14.6 ps at FF on 8 of 12,868 endpoints, 10.7 ps at SS on 1
   * - electrical
     - 4 pins over the 320 ps slew limit at SS (worst 348 ps), and 7 input
       ports that meet logic with no buffer between (``cfg_req``,
       ``feed_valid``, ``pos_end``, ``pos_line``, ``pos_valid`` and 2 more)
   * - drc
     - 100 markers of M6.W.3 on the partition's M6 pin shapes at the east
       edge (x = 111.26 to 111.46 um), a rule that stock blocks do not break;
       the deck ran on 53 of 264 windows
   * - record
     - the run was not made with ``--record``

Passed, with their figures: lock, size (43,768 cells synthesized), design,
bench, coverage (lines 99.84%, branches 99.38%), mutants, gatesim (every run
on the synthesized and the final netlist from three random starts and all
ones), equiv, rtl (12 of 18,327 points on 20,000 random cycles), structure,
crossings, placement, macros, grid, routing (330,640 um of wire), antenna (the
kit has no rules), power (58.37 mW at TT on the workload's active window, of
which 44.76 mW macros), ir (VDD 0.720%, VSS 0.387%, limit 1.0%), lvs (traced,
since ASAP7 has no LVS deck; the fakerams are black boxes), corners,
parasitics, clocks, sdc, constrained, exceptions and the floorplan fault.

From the run's output::

    fail hold/func/FF: -0.014608 ns (at least 0), u_align.taps_b_s10[37]$_DFF_P_/QN to u_ring.odd_row_s9[109]$_DFF_P_/SI; 8 of 12868 endpoints miss, by 0.06122 ns in all
    fail slew/func/SS: 4 pins over; worst _63524_/B 0.3481 ns (at most 0.32), _62891_/B 0.3362 ns (at most 0.32)
    fail rule/M6.W.3: 100 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (111.26, 69.07) in bcc_channel ...
    drop/VDD 0.72029 % (at most 1), 5.04 mV
    figures: ... power_mw=58.369 period_ns=1 setup_slack_ns=0.009266 hold_slack_ns=-0.014608 ...

The IR drop was computed with the partition fed over its 40 M6 pin shapes,
not from sources at the planned M7 crossings that the plan asks for, so it is
optimistic about the drop along M6 between the top's straps. That source
setting is still to be made in ``[power] sources``.

Second whole run (s2)
---------------------

``signoff run signoff/bcc_channel.toml --record -j 6`` on the layout of run r2
after its ECO stage, about 25 minutes. Verdict SIGNOFF FAIL, on the pending
rows of checks that now pass (drc, electrical, record), which were then
removed. What stays open is two items.

.. list-table::
   :header-rows: 1

   * - check
     - s1
     - s2
   * - slack, setup
     - +9.3 ps
     - +7.1 ps
   * - slack, hold at FF
     - -14.6 ps on 8 endpoints
     - -0.4 ps on 1 endpoint (input ``feed_sof`` to ``u_writer.tail_sof``)
   * - electrical
     - 4 slew pins, 7 unbuffered inputs
     - pass
   * - drc
     - 100 markers of M6.W.3
     - pass, the deck on 53 of the die's 264 windows as drawn by sign-off
   * - clocks
     - pass
     - slew at TT 63.8 ps on 14 of 5,641 register clock pins (limit 60);
       port skew within 44 ps at SS (limit 50)
   * - ir, fed at the top's M7 crossings (840 points)
     - 0.72% at the M6 pins
     - VDD 0.716%, VSS 0.535% (limit 1.0%)
   * - power at TT
     - 58.37 mW
     - 58.38 mW
   * - lvs, routing
     - pass
     - pass
   * - record
     - not written
     - runs/signoff.csv

From the run's output::

    fail hold/func/FF: -0.000369 ns (at least 0), feed_sof to u_writer.tail_sof$_DFF_P_/D; 1 of 12868 endpoints miss
    fail slew/func/TT: 63.823 ps (at most 60), u_align.taps_a_s10[11]$_DFF_P_/CLK; 14 of 5641 pins over
    drop/VDD 0.71614 % (at most 1), 5.01 mV at clkbuf_1_1__f__27720_ (27.702, 115.83)
    SIGNOFF FAIL bcc_channel (not signed off): 24 passed; failed: drc, clocks, electrical, record; open: slack

The 14 clock pins sit behind two leaf buffers of one gated branch whose
input wires are long. Their slow edge is wire, not driver: an SLVT driver
there moved fast-corner hold by 2.6 ps and was dropped. Smaller leaf clusters
in the partition's tree, and so a new route, are the remedy, and the input
buffer on ``feed_sof`` wants RVT for the 0.4 ps. Both stand in
signoff/pending. Coverage (lines 99.84%, branches 99.38%) and mutants (29 of
30, control 19 of 20) are as in s1.
