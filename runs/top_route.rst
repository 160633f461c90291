Top clock tree and routing, runs e1 to e9, t3 and t4
=====================================================

The top places four copies of the routed partition (run r2) around a spine
40 um wide and 468.7 um tall. Its own registers, about 1,500 of them behind
34 clock gates, sit in the south strip, along the spine and at the north edge.

Clock tree trials (e1 to e9)
----------------------------

Trials e1 to e9 built the top's tree on the placement of t3 and stopped
before repair, two threads each, about a minute apiece. The stock tree
builder spread the registers over 438 to 455 ps, whatever its macro
clustering and level balancing (e1 to e3). The port's BUFx2 driving cell
alone gave ``clk`` a 558 ps edge across 71 fF of wire (e4, e5), and the
builder balanced the clock gates against the registers with strings of up to
sixteen delay buffers, 500 ps ahead of the AXI gate. A buffer at the port
(e6, e7) took 120 ps off every path and left the spread at 358 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - clk latency min / max ps
     - skew ps
     - top mean ps
   * - e1
     - stock builder
     - 315 / 753
     - 438
     - 490
   * - e5
     - stock, ``-no_insertion_delay``
     - 317 / 764
     - 447
     - 527
   * - e6
     - stock, port buffer
     - 293 / 651
     - 358
     - 516
   * - e8, e9
     - own trunk, local trees by the builder, pads
     - see t4
     -
     - 690 after pads

The top's own trunk (``flow/top/cts.tcl``, described in the plan's clock tree
section) replaced it from e8 on. In e8 the repair after the tree then chased
400 ps of hold misses into ``clk_axi`` registers that a single-corner run
does not have: with two corners in one session, OpenSTA gave the generated
``clk_axi`` the slow corner's latency at the fast corner too. The top's
back-end stages therefore read ``constraints/bcc_top.layout.sdc``, which times
the AXI side on ``clk`` through its gate, a superset of the functional mode's
checks. With it (e9) the repair closed at +0.9 ps setup and +10 ps hold.

Trial route (t3)
----------------

Run t3 took the top on the views of r1 to a detailed route. Global route
stopped at pin access with DRT-0073 on the partitions' M4 pins. Six variants
of the view were tried, on t3 itself and on two copies of it (t3a, t3b), each
from the floorplan to pin access.

.. list-table::
   :header-rows: 1

   * - view
     - pin access
   * - as written by ``write_abstract_lef -bloat_occupied_layers``
     - fails on M4 pins
   * - signal pins cut out of the obstructions by one pitch
     - fails on M4 pins
   * - pins narrowed to the wire's 0.024 um, cut out by one pitch
     - fails on M4 pins
   * - ``write_abstract_lef`` without bloating, obstructions from the shapes
     - fails on M4 pins
   * - pins 0.064 um tall kept, cut out by two pitches (t3b)
     - fails on M4 pins
   * - pins narrowed to 0.024 um, cut out by three pitches (t3a)
     - passes; detailed route 0 violations in 21 min at 4 threads

The drawn M4 pins are 0.064 um tall, which is no width of M4's width table,
and a wire of 0.064 um counts as wide metal with 0.072 um spacing, so no
planar access point survived the router's own rule checks. Narrowed pins
still needed the larger cut-out, for the layer's end-of-line keep-out.
``scripts/flow/abstract_pins.py`` now writes the view's pins as a wire-wide
strip along each drawn pin and cuts them out of the obstructions by three
pitches. The narrowed pin lies inside the drawn one, so the top's wire joins
the partition's metal where the partition's own wire does.

The trial also showed that an ECO which adds cells and routes the level again
loses setup: repaired hold buffers on the feed inputs and the new route of
every net gave -82.9 ps where the routed top had +13.9 ps (t4, first ECO). The
ECO stage now swaps Vt only.

Run t4
------

Run t4 is the top on the views of r2, eight threads from the tree on.

.. list-table::
   :header-rows: 1

   * - step (t4)
     - slow setup WNS ps
     - slow hold ps
     - fast hold ps
     - note
   * - tree, trunk padded
     - -241.4
     - -223.8
     - -122.9
     - top mean 693 ps, partition registers 711 ps
   * - after repair
     - +4.7
     - +32.6
     - +9.9
     - 1,958 hold buffers
   * - global route
     - -17.5
     - +4.8
     - +5.7
     - overflow 0
   * - after repair at global route
     - +2.5
     - +28.6
     - +25.0
     - 891 hold buffers, 25 ps margin
   * - detailed route, extracted
     - +13.9
     - +6.2
     - -8.9
     - 0 router violations, 16 min
   * - post-route ECO
     - +13.9
     - +6.2
     - -8.9
     - one slew driver to SLVT, no hold cell to swap

From ``logs/4_1_cts.log`` and ``logs/5_3_eco.log``::

    cts: round 0: top mean 578.0 ps, partition pins 197.1 / 342.2 ps, partition registers 719.7 ps
    cts: round 1: top mean 693.4 ps, partition pins 324.6 / 342.2 ps, partition registers 719.7 ps
    cts: final: top mean 693.4 ps, partition registers 710.9 ps (view insertion 377.5 ps)
    5_3_eco fast setup_worst_ps 191.3 setup_tns_ps 0.0 hold_worst_ps -8.9 hold_tns_ps -10.8
    eco: left hold misses at 1 corners and 1 electrical misses

The hold miss left is the path from ``u_ch0/out_sample[8]`` straight into
the lane's spine station register, with no cell between them to swap. The
station's clock arrives 297 ps after the partition's pin, which the partition
view's 288 ps clock-to-output does not cover at the fast corner. It needs a
delay cell there, which the flow's hold repair did not keep through detailed
routing. Most of the 2,849 hold buffers sit on the boundary paths, whose
partition side is the view's arcs. Timing here is the flow's, with two
corners in one session; sign-off's own run is in top_signoff.rst.
