# Catshark-BCC

Catshark-BCC is the beam-convergence and keystone corrector of a laser head-up
display controller. It takes four laser images from the frame-buffer fabric,
warps each one by a mesh of offsets and resamples it at the sweep position of
the scan mirror, so that the red, green, blue and near-infrared spots land
converged and keystone-free on the windshield. It is built on ASAP7 at 1.0 GHz
as a top level, `bcc_top`, around four mirrored copies of the hardened
partition `bcc_channel`, with 68 SRAM macros in all.

<img src="runs/bcc_top_layout.png" alt="bcc_top, run t7" width="520">

The routed top of run t7: the four partitions around the spine with their
SRAM macros outlined, the feed and AXI entering at the south edge, the
spine's feed stations marked, and the driver lanes leaving at the north
edge. runs/bcc_channel_layout.png shows the partition of run r4 by unit.

The ports, registers and behaviour are specified in doc/interface.rst, the
plan with its floorplan, clocking and power grid in doc/plan.rst, and what
chip integration needs in doc/integration.rst.

## Status

**The design is not signed off.** Both levels are routed, filled and streamed
to GDS, the top's GDS holds the four partitions and a flat GDS is written,
and whole `signoff run`s with `--record` have been made on the final build
(partition s6b: OPEN on one hold miss; top s7b: OPEN on its level check,
which waits for the partition). Every target that is not met stands in
signoff/pending with its figure and cause, and in the list of open items
below.

Release 1.0 goes out from this build (commit f9e8039) and is described in
doc/release.rst. Its `signoff run --release` verdicts are FAIL at both
levels: the partition on its one hold miss, the top only on its level check,
which waits for the partition.

All figures below come from commit f9e8039, which holds every input of the
final builds: partition run r4 and top run t7 on r4's views.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | partition +10.5 ps; top +25.2 ps at every mode and corner; flat +10.7 ps | s6, s7, t7 |
| hold at every corner | 8 ps uncertainty | partition -2.5 ps at FF on one scan input (open); top +8.8 ps; flat -2.5 ps at FF on the same partition endpoint | s6, s7, t7 |
| AXI4-Lite clock, divided from the core clock | 500 MHz | met at sign-off in func mode | s7 |
| position-to-pin latency | at most 21 cycles | 18 cycles | s6, s7 (bench) |
| skew between the four channels | 0 cycles | 0 cycles | s6, s7 (bench) |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | s6, s7 (bench) |
| SLVT share, each level | at most 28% of cells | partition 6.7%, top 0.6% of the final netlists | r4, t7 |
| idle standard-cell power, blanked frame and flybacks | at most 15% of full load | blanked frame 10.4% (met), flyback 22.6% of 12.4 mW (open) | r4 |
| static IR drop | 1.0% partition and 2.0% top | partition VDD 0.61%, VSS 0.54%; top VDD 0.96%, VSS 1.77% | s6b, s7b |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | die 111.456 x 216.000 um, core aspect 1.95 | r4 |
| channels between partitions | at most 10 um | 8.64 um | t7 |
| routing layers | partition M1 to M6, top M1 to M7 | 0 router violations at both levels; the top's M8 and M9 carry supply only | r4, t7 |
| clock slew at register clock pins | 60 ps at TT | partition 57.1 ps, top met | s6, s7 |
| port skew | 50 ps from the mean | partition 30.4 ps, top 38.9 ps | s6, s7 |

Own checks of the targets that `signoff` does not measure:

| check | limit | measured | run |
|---|---|---|---|
| partition clock tree | skew 60 ps, insertion 450 ps at SS | skew 139.4 ps, insertion 572.1 ps (open); edges at every tree pin within the SDC's 100 ps | r4 |
| top clock tree | skew 100 ps, insertion 700 ps at SS | skew 93.7 ps (met), insertion 859.1 ps clk and 935.5 ps clk_axi (open) | t7 |
| flat timing, both levels | met at every corner and mode | setup +10.7 ps; hold -2.5 ps at FF on the partition's scan input (open) | t7 with r4 |
| bus plan | every spine bus routed and timed | pass, worst setup 26.8 ps, worst hold 11.3 ps (runs/bus_plan.rst) | t7 |
| idle power | 15% of full load | see the targets above | r4 |
| scan shift, both levels' final netlists | every chain flushes | pass, 2 chains of 5,641 flops in the partition, 10 chains of 24,267 at the top | r4, t7 |
| four-state reset simulation | no control output unknown | pass | RTL of the freeze |

### Closed in the last runs

- Partition port skew (83.3 ps in s4, now 30.4 ps): the tree stage moves each
  first-level branch to the registers' mean by measured arrival
  (runs/channel_r4.rst).
- Partition setup on `rst_n` paths, which went with the late port clocks.
- `scan_out[0]` without a buffer: every chain end meets a buffer of its own.
- Top hold on one scan input (-17.2 ps in s5), top clock skew (135.3 ps in
  t6), the `scan_en` slew misses (525.8 ps in s5) and the top's VSS drop
  (2.62% in s5), by the top's new tree, planned test trees and a denser M8
  grid (runs/top_t7.rst).

### Open

Each item stands in signoff/pending with its figure and cause.

- Partition hold, -2.5 ps at FF on one scan input whose chain neighbours
  hang on branches 49 ps apart. The post-route hold-buffer stage did not
  converge in the partition's reroute (DRT-1231), so the partition keeps its
  routes. Because of it the partition's run is not a pass, and the top's
  `levels` check stays open too.
- Partition clock tree, skew 139.4 ps and insertion 572.1 ps against the own
  60 and 450 ps; top clock insertion 859.1 ps against 700 ps, which follows
  from the partition's.
- Idle power in the flyback, 22.6% against 15%. An RTL trial with unit gates
  near the root reached 19.8% (estimate) and was not adopted
  (runs/idle_power_gates.rst).
- One mutant survives at the partition (`map_done` stuck at 1 in the load
  of `cfg_rdata`): the interface gives `cfg_rdata` a value only with
  `cfg_ack`, so no test can see it. The top's mutant check passes with
  three survivors in its draw, which were not examined for better tests.

No item is held open for a fault of the `signoff` command.

RTL freeze is declared at commit 4356c02, and the outlines are fixed since:

| level | die, width x height | area |
|---|---|---|
| `bcc_channel` | 111.456 x 216.000 um | 24,074 um2 |
| `bcc_top` | 271.566 x 468.720 um | 127,288 um2 |

## Make targets

| command | what it does | time |
|---|---|---|
| `make ci` | the CI run, see Tests | about 10 to 30 minutes |
| `make channel-views` | the partition from RTL to GDS, its post-route ECO and its timing views | about 2.5 hours on 8 threads |
| `make top-final flat-gds power-sources` | the top on the partition's views to GDS, the flat GDS with four partitions, and sign-off's power sources | about 1 hour on 8 threads |
| `make signoff` | both levels from a clean checkout, both whole sign-off runs with `--record`, every own check with its bad-input run, the scan shift simulations and the four-state simulation | about 4 hours |
| `make handoff CHANNEL_RUN=r4 TOP_RUN=t7` | the hand-off views of both levels under build/handoff with a manifest | about 10 minutes |
| `make flat-timing-excerpts CHANNEL_RUN=r4 TOP_RUN=t7` | runs/flat_timing.rst | about 25 minutes |
| `make clock-breakdown BREAKDOWN_RUN=r4` | the partition's clock arrival by branch kind | about 5 minutes |
| `make idle-power-breakdown` | the idle windows' power by unit and class | about 15 minutes |

The flow repeats a database exactly only at the same thread count, which the
makefiles pin (4 threads before the clock tree, 8 after).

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
from tests/faults/. CI runs the same command through `.ci/run`, under
`make -j6` with the two levels' function runs side by side and the top on
the placed partition's abstract.
