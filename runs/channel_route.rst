Partition clock tree and routing, runs r0 and r1
================================================

Run r0 took the placement of p0 (the RTL before the timing changes) through
the clock tree and global route to test the back-end stages. Global route had
no overflow but setup missed by 282 ps, all in the filter's multiply stages,
and the route gate stopped it. Detailed route was forced to test the stage,
left 9,246 violations after the first pass, and was stopped. It decided that
the misses had to be closed in the RTL (runs p1 to p6), not in the flow.

Run r1 is p6 taken to a routed layout, 8 threads. The SRAM clock gates are
opened before the tree is built and hung on it afterwards at the registers'
mean arrival, each with a BUFx12f in front of its SRAM's clock pin.

.. list-table::
   :header-rows: 1

   * - step (r1)
     - slow setup WNS ps
     - slow setup TNS ps
     - slow hold ps
     - fast hold ps
     - note
   * - tree built, before repair
     - -172.9
     - -54,227
     - -107.4
     - -58.5
     -
   * - after setup and hold repair
     - -8.7
     - -56.4
     - +12.7
     - +8.3
     - 157 buffers, 2,970 hold buffers
   * - global route
     - -108.4
     - -23,410.8
     - +17.5
     - -15.1
     - overflow 0, 25.2% of resources used
   * - after repair at global route
     - -35.1
     - -218.8
     - +12.0
     - -15.4
     - 46 buffers, 405 resized, 219 hold buffers, overflow 0
   * - detailed route, extracted
     - -10.9
     - -47.7
     - +5.1
     - -14.6
     - 0 router violations, 330,640 um of wire, 1 h 3 min

From ``logs/5_1_global.log`` and ``logs/6_final.log``::

    5_1_repaired slow setup_worst_ps -35.1 setup_tns_ps -218.8 hold_worst_ps 12.0 hold_tns_ps 0.0
    5_1_repaired fast setup_worst_ps 123.1 setup_tns_ps 0.0 hold_worst_ps -15.4 hold_tns_ps -63.7
    [INFO DRT-0199]   Number of violations = 0.
    6_final slow setup_worst_ps -10.9 setup_tns_ps -47.7 hold_worst_ps 5.1 hold_tns_ps 0.0
    6_final fast setup_worst_ps 135.1 setup_tns_ps 0.0 hold_worst_ps -14.6 hold_tns_ps -55.0

The hold miss after global route sat on SRAM write-enable, data and address
pins, which the later placement legalization and reroute moved. The route gate
was set to let 20 ps of fast-corner hold through, to be mended by delay cells
in the post-route ECO stage, which is not written yet. The setup miss of
10.9 ps is the same kind, left for that stage too.

Three faults of the finishing stage were found on this database and fixed:
fillers of the primary Vt only (DPL-0050 beside SLVT cells), clock-buffer
names with backslashes that the SPEF reader rejected, and a report redirect
that OpenROAD does not accept.

Timing here is the flow's own, with two corners loaded in one session. It is
not sign-off timing. Not run yet on r1: the sign-off command, DRC and LVS,
IR drop, and the post-route ECO.

Run r2: the partition again, with its pin, port and repair fixes
-----------------------------------------------------------------

Run r2 starts from the same RTL and netlist as r1 (43,768 cells) with four
changes in the flow. The M6 pin shapes are 0.032 um tall, the wire's own
width, since 0.064 um broke M6.W.3. Every input port gets a buffer at
placement (``buffer_ports -inputs``). Repair at global route keeps a 15% slew
margin, and after the last full global route, which gave the clock nets new
paths, setup and hold are repaired once more on those wires. Placement came
out as in p6 (-50.5 ps, 3.8% SLVT).

.. list-table::
   :header-rows: 1

   * - step (r2)
     - slow setup WNS ps
     - slow setup TNS ps
     - slow hold ps
     - fast hold ps
     - note
   * - tree built, before repair
     - -173.0
     - -68,657
     - -89.3
     - -49.1
     -
   * - after setup and hold repair
     - -15.6
     - -269.9
     - -75.7
     - -40.1
     - hold repair stopped on false ``scan_en`` paths, see below
   * - global route
     - -96.2
     - -32,309
     - -54.8
     - -26.7
     - overflow 0
   * - after repair at global route
     - -39.2
     - -77.5
     - +19.8
     - +10.0
     - 97 buffers, 187 hold buffers, overflow 0
   * - detailed route, extracted
     - -19.1
     - -37.8
     - +19.9
     - +2.3
     - 0 router violations, 331,030 um of wire, 55 min at 8 threads
   * - post-route ECO
     - -19.1
     - -37.8
     - +19.9
     - +2.3
     - one data cell one Vt slower, no new cell, no new route

Timing here is the flow's, with the slow and fast corners in one session and
the mode-free SDC. Sign-off's own figures are in channel_signoff.rst (run s2).

In the tree stage, constants from ``scan_en`` stopped reaching the scan
enables once the setup repair had edited the input buffer's net, so the hold
repair saw 2,076 false misses from ``scan_en`` and inserted almost nothing. A
fresh session on the same database shows no such path. Reading the
constraints again ahead of the repair did not mend it, although the comment
above that line in ``flow/backend/cts.tcl`` says it does. The global-route
stage repaired the hold that this left, in a session of its own.

The post-route ECO stage (``flow/backend/eco.tcl``) first reads the level's
parasitics from a session of its own (``eco_extract.tcl``), since
``extract_parasitics`` drops the router's patches from the block it runs on.
A first version extracted in the ECO session itself and wrote that block,
which gave sign-off 12,706 Min_Area markers on M2 and 13,621 V1 enclosure
markers (run s2 before the fix). The stage swaps the Vt of cells whose
footprint and wires stay as they are: data cells on hold paths within 5 ps
go one flavour slower. Only what that leaves (hold or slew misses, inputs
without a buffer) is repaired with new cells, after which the level is
routed again whole, since an incremental global route in a fresh session lost
the connectivity of repaired nets. On r2 one cell was swapped and nothing was
left for new cells. Swapping the drivers of the clock nets with slow edges to
SLVT was tried and dropped, since it brought fast-corner hold to -0.3 ps.
