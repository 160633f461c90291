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

The routed top (run t6): four partitions around the spine, the feed and AXI
entering at the south edge, the driver lanes leaving at the north edge.

## Targets

The design is not signed off. Both levels are routed, filled and streamed to
GDS, the top's GDS holds the four partitions and a flat GDS is written, and a
whole `signoff run` has been made at each level in both modes with
`--record` (runs s4 and s5). Every target that is not met stands in
signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | partition -3.3 ps on 10 endpoints from `rst_n`; top +38.6 ps at every mode and corner; flat +20.2 ps | s4, s5, t6 |
| hold at every corner | 8 ps uncertainty | partition -0.5 ps on 1 endpoint at FF; top -17.2 ps at FF on 1 scan input; flat -17.2 ps at FF on the same endpoint | s4, s5, t6 |
| AXI4-Lite clock, divided from the core clock | 500 MHz | met at sign-off in func mode | s5 |
| position-to-pin latency | at most 21 cycles | 18 cycles | s4, s5 (bench) |
| skew between the four channels | 0 cycles | 0 cycles | s4, s5 (bench) |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | s4, s5 (bench) |
| SLVT share, each level | at most 28% of cells | partition 6.9%, top 0.9% of the final netlists | r3, t6 |
| idle standard-cell power, blanked frame and flybacks | at most 15% of full load | blanked frame 10.8% (met), flyback 23.6% of 12.5 mW (partition) | r3 |
| static IR drop | 1.0% partition and 2.0% top | partition 0.63% fed at the top's M7 crossings; top VDD met, VSS 2.62% from the bump pattern | s4, s5 |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | core 109.7 x 213.8 um, aspect 1.95, 51.8% | r3 |
| channels between partitions | at most 10 um | 8.64 um | t6 |
| routing layers | partition M1 to M6, top M1 to M7 | 0 router violations at both levels; top's M8 and M9 carry supply only | s4, s5 |
| clock slew at register clock pins | 60 ps at TT | met at both levels | s4, s5 |
| port skew | 50 ps from the mean | top met; partition 83.3 ps at SS | s4, s5 |

Runs are recorded in runs/runs.rst, the bus plan with its routed slack in
runs/bus_plan.rst. The bench figures come from the whole runs.

What is open, each in signoff/pending: the partition's setup on `rst_n`
paths and one hold endpoint, its port skew and the unbuffered `scan_out[0]`;
the top's one scan-input hold miss, its slew misses on one `scan_en` branch
and its VSS drop; flat hold on the same scan input; the own clock-tree
limits (skew and insertion at both levels, the SRAM gates' edges in the
partition); idle power in the flyback; and the top's level check, which
waits for the partition. DRC passes at both levels, the top's on the 264 of
1,316 windows that sign-off drew (run s5).

RTL freeze is declared at commit 4356c02 (RTL and testbench as of that
commit). The outlines are fixed from then on:

| level | die, width x height | area |
|---|---|---|
| `bcc_channel` | 111.456 x 216.000 um | 24,074 um2 |
| `bcc_top` | 271.566 x 468.720 um | 127,288 um2 |

## Tools

The project needs the tools installed on the build machine and nothing that
it fetches: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), OpenROAD with OpenSTA, Yosys with its built-in
read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, whose
files are read where they lie.

## Tests

    make ci

This runs the reference model's unit tests, the testbench, coverage,
mutants and the design checks of `signoff` at both levels, the partition's
flow through placement, the early constraint checks at both levels, and the
project's own checks of the floorplan, scan chains and SLVT share, and the
four-state reset simulation, each of which is also run once on a bad input
from tests/faults/. CI runs the same command
through `.ci/run`, with the top on the placed partition's abstract.

`make top-final flat-gds` builds both levels to GDS (about three hours on
eight threads), and `make signoff` then runs the whole sign-off of both
levels and every own check on that build: clock tree, flat timing, bus plan,
idle power, floorplan, SLVT share and channel widths, each with its run on a
bad input. Only the SIGNOFF PASS of `signoff` counts as signed off.
