Catshark-BCC integration notes
==============================

Catshark-BCC is one hard block, ``bcc_top``, about 250 x 445 um (est.), with
four ``bcc_channel`` partitions inside. The feed, AXI4-Lite, mirror syncs,
clock, resets and scan enter at the south edge, and the laser driver interface
leaves at the north edge. Ports, registers and timing at the pins are given in
*Catshark-BCC interface*.

Clocks
------

``clk`` is the 1.0 GHz core clock. ``axi_clken`` must be high in every second
``clk`` cycle, in the cycle before each rising edge of the AXI master's clock,
and it must run from before either reset is released. The block gates
``clk`` with it to make ``clk_axi``, so the AXI ports are timed against the
master's phase with 900 ps each way. No reset of the block moves that phase.
``mirror_hsync`` and ``mirror_vsync`` are asynchronous.

Resets
------

``rst_n`` and ``axi_aresetn`` may be asserted at any time and in any order,
and each must stay low for at least 16 ``clk`` cycles with ``axi_clken``
running. Release both after ``clk`` and ``axi_clken`` are stable. A core
reset alone keeps the global registers, the map and the coefficients, and an
AXI reset alone clears CTRL.ENABLE, so the sweep stops after the line in
progress.

Bring-up
--------

1. Release ``axi_aresetn`` and ``rst_n``.
2. Program the global registers (X_START, X_STEP, ACTIVE, Y_START, Y_STEP,
   LINES) and each partition's CH_CTRL and CH_SRC_LINES.
3. Load each partition's map and coefficients.
4. Set CTRL.ENABLE. The generator sends a frame end token, which lets every
   lane accept its first source frame up to line floor(Y_START) + 4.
5. Start the feed on all four lanes, then the mirror syncs. Give the feed
   time to deliver those lines (about 256 cycles a line) before the first
   ``mirror_hsync`` of the first frame.

Feed and sweep frame lock
-------------------------

The sweep leads and the feed follows. Each lane accepts source line n only
when n is at most floor(y) + 4 for the latest line whose token has been
released, so the fabric can run ahead by about four lines and then sees
``feed_ready`` low. After the last sweep line of a frame (LINES), the frame
end drops what is left of the source frame up to the next ``feed_sof`` and
preloads up to seven lines around Y_START. A source frame that starts early
waits for the frame end. The fabric must therefore deliver 256 beats a lane
within about P + 56 cycles of each ``mirror_hsync`` edge (P is the line
period), and the vertical blank must cover the preload and any dropped beats,
about two line periods when the sweep covers the whole source frame.

Sync timing
-----------

- Each pulse must be high for at least 4 ``clk`` cycles.
- The ``mirror_hsync`` period must be at least 68 + ACTIVE cycles (1,092 at
  1,024 positions). An edge that comes sooner is ignored and sets
  STATUS.SYNC_ERROR.
- A ``mirror_vsync`` rising edge is held until the next ``mirror_hsync`` edge,
  which starts the frame. It may come in the same cycle as that edge or any
  time after the previous line's edge.
- Samples appear 85 cycles after the first ``clk`` edge that samples
  ``mirror_hsync`` high, on all four lanes in the same cycle.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - pins
   * - south
     - ``clk``, ``axi_clken``, ``rst_n``, ``axi_aresetn``, ``feed_*``,
       ``mirror_*``, ``s_axi_*``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
   * - north
     - ``drv_valid``, ``drv_sol``, ``drv_sof``, ``drv_sample``

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid.
The block's output timing assumes 400 ps outside it, so the neighbour on the
north edge should register ``drv_*`` close to the edge.

Power
-----

The block draws 233 mW at full load at the typical corner (run s5), most of
it in the 64 line macros. Its static drop was planned with 2.0% at the top
level on top of 1.0% in each partition, from a bump pattern with each rail's
bumps on a 38 um square pattern, staggered by half a pitch between VDD and
VSS and centred on the die; the routed top reaches 2.62% on VSS, so the VSS
side still needs more metal or bumps. In flyback and blanked frames the
standard-cell power is specified at 15% of full load; the routed partition
reaches 10.8% in the blanked frame and 23.6% in the flyback (run r3).

Scan
----

Scan shift runs with ``test_mode`` and ``scan_en`` at 1, every scan flop on
``clk`` at up to 100 MHz. There are ten chains, and each inverts between its
flops, so the tester must expect the inverted pattern on ``scan_out``
wherever a chain has an odd number of flops. In functional mode
``test_mode`` and ``scan_en`` must be tied to 0.

Deliverables
------------

``make top-final flat-gds`` writes them under ``build/`` from the
repository alone.

.. list-table::
   :header-rows: 1

   * - item
     - file
   * - partition abstract and timing views, one corner each
     - ``build/bcc_channel/views/bcc_channel.lef`` and
       ``bcc_channel_{slow,typical,fast}.lib``
   * - partition GDS
     - ``build/bcc_channel/final.gds``
   * - top GDS, partitions as cells
     - ``build/bcc_top/final.gds``
   * - flat GDS
     - ``build/bcc_top/bcc_top_flat.gds``
   * - bus plan with routed slack
     - ``runs/bus_plan.rst`` (``make check-bus-plan``)
   * - flat timing reports
     - ``build/checks/flat_timing/`` (``make check-flat-timing``)

The abstract's signal pins are strips of the wire's width along the middle of
each drawn pin, cut out of the whole-layer obstructions, so that a router can
reach them. A wire that lands on a strip joins the drawn pin, which is
0.064 um tall on M4 and 0.032 um on M6.
