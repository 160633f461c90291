# Catshark-BCC

Catshark-BCC is the beam-convergence and keystone corrector of a laser head-up
display controller. It takes four laser images from the frame-buffer fabric,
warps each one by a mesh of offsets and resamples it at the sweep position of
the scan mirror, so that the red, green, blue and near-infrared spots land
converged and keystone-free on the windshield. It is built on ASAP7 at 1.0 GHz
as a top level, `bcc_top`, around four copies of the hardened partition
`bcc_channel`, with 68 SRAM macros in all.

The ports, registers and behaviour are specified in doc/interface.rst, and the
plan with its floorplan and clocking in doc/plan.rst.

<img src="runs/bcc_top_layout.png" alt="bcc_top routed" width="220">

The routed top (run t4): four partitions around the spine, the feed and AXI
entering at the south edge, the driver lanes leaving at the north edge.

## Targets

The design is not signed off. Both levels are routed, filled and streamed to
GDS, the top's GDS holds the four partitions and a flat GDS is written, and a
whole `signoff run` has been made at each level in both modes with
`--record` (runs s2 and s3). Every target that is not met stands in
signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | met: partition +7.1 ps, top +30.5 ps at every mode and corner; flat +8.3 ps | s2, s3 |
| hold at every corner | 8 ps uncertainty | partition -0.4 ps on 1 endpoint at FF; top -7.7 ps at SS and -8.9 ps at FF on 3 endpoints; flat -35.1 ps at FF | s2, s3 |
| AXI4-Lite clock, divided from the core clock | 500 MHz | met at sign-off in func mode | s3 |
| position-to-pin latency | at most 21 cycles | 18 cycles | s2, s3 (bench) |
| skew between the four channels | 0 cycles | 0 cycles | s2, s3 (bench) |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | s2, s3 (bench) |
| SLVT share, each level | at most 28% of cells | partition 3.8% placed, top 0.2% placed | p6, t1 |
| idle standard-cell power, blanked frame and flybacks | at most 15% of full load | blanked frame 15.5%, flyback 26.0% of 13.6 mW (partition) | r2 |
| static IR drop | 1.0% partition and 2.0% top | partition 0.716% fed at the top's M7 crossings; top VDD 1.86%, VSS 2.91% from the bump pattern | s2, s3 |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | core 109.7 x 213.8 um, aspect 1.95, 51.8% | r2 |
| channels between partitions | at most 10 um | 8.64 um | t1 |
| routing layers | partition M1 to M6, top M1 to M7 | 0 router violations at both levels; top's M8 and M9 carry supply only | s2, s3 |
| clock slew at register clock pins | 60 ps at TT | partition 63.8 ps on 14 pins; top met | s2, s3 |

Runs are recorded in runs/runs.rst, the bus plan with its routed slack in
runs/bus_plan.rst. The bench figures come from the whole runs.

What is open, each in signoff/pending: hold at both levels and flat, the
partition's clock slew and the top's port skew at the north edge, the own
clock-tree limits (skew and insertion at both levels, the top trunk's first
branch edge), the top's VSS drop, M4.AUX.3 where the top meets the
partitions' M4 pins (drawn 0.064 um tall), one slew pin at the top, idle
power, and the RTL assertions that fire from random starts before the top's
reset synchronisers pass reset on. RTL freeze is not declared: the idle-power
miss and the assertions' reset condition call for RTL changes, so the
outlines (partition die 111.456 x 216.000 um, 24,074 um2; top die 271.566 x
468.720 um, 127,288 um2) are the current ones, not yet fixed.

## Tools

The project needs the tools installed on the build machine and nothing that
it fetches: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), OpenROAD with OpenSTA, Yosys with its built-in
read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, whose
files are read where they lie.

## Tests

    make ci

This runs the reference model's unit tests, the testbench and the design
checks of `signoff` at both levels, the partition's flow through placement,
the early constraint checks at both levels, and the project's own checks of
the floorplan, scan chains and SLVT share, and the four-state reset
simulation, each of which is
also run once on a bad input from tests/faults/. CI runs the same command
through `.ci/run`, with the top on the placed partition's abstract.

`make top-final flat-gds` builds both levels to GDS (about three hours on
eight threads), and `make signoff` then runs the whole sign-off of both
levels and every own check on that build: clock tree, flat timing, bus plan,
idle power, floorplan, SLVT share and channel widths, each with its run on a
bad input. Only the SIGNOFF PASS of `signoff` counts as signed off.
