# Catshark-BCC

Catshark-BCC is the beam-convergence and keystone corrector of a laser head-up
display controller. It takes four laser images from the frame-buffer fabric,
warps each one by a mesh of offsets and resamples it at the sweep position of
the scan mirror, so that the red, green, blue and near-infrared spots land
converged and keystone-free on the windshield. It is built on ASAP7 at 1.0 GHz
as a top level, `bcc_top`, around four mirrored copies of the hardened
partition `bcc_channel`, with 68 SRAM macros in all.

<img src="runs/bcc_top_layout.png" alt="bcc_top, run t10" width="520">

The routed top of run t10: the four partitions around the spine with their
SRAM macros outlined, the feed and AXI entering at the south edge, the
spine's feed stations marked, and the driver lanes leaving at the north
edge. runs/bcc_channel_layout.png shows the partition of run r5 by unit.

The ports, registers and behaviour are specified in doc/interface.rst, the
plan with its floorplan, clocking and power grid in doc/plan.rst, and what
chip integration needs in doc/integration.rst.

## Status

**Both levels are signed off.** One `make -j3 signoff SIGNOFF_JOBS=4` from a
clean checkout of commit 82be2b8 rebuilt both levels to GDS on an empty
build folder and gave SIGNOFF PASS at `bcc_channel` (run s11, partition
layout r5) and at `bcc_top` (run s12, top layout t10 on r5's views), whose
`levels` check passed on s11 (runs/signoff_clean.rst). `signoff run
--release` on that build passes at both levels. **Release 1.1** goes out
from commit 82be2b8 (runs r5 and t10) with those verdicts, as described in
doc/release.rst. It replaces release 1.0 (commit f9e8039), which was not
signed off.

Three of the project's own checks stay open, each after the attempts
recorded in runs/ and each listed in signoff/pending with its figure and
cause: the partition's clock tree, the top's clock insertion and the idle
power in the line flyback, where the block draws 22.7% of full load against
the specification's 15% (see Open below). The design therefore does not yet
meet every target of the specification.

Every figure below comes from the build of commit 82be2b8 (runs r5, t10,
s11 and s12).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | partition +15.3 ps; top +27.9 ps; flat +18.9 ps, at every mode and corner | s11, s12, flat on t10 with r5 |
| hold at every corner | 8 ps uncertainty | partition +1.6 ps at FF; top +18.4 ps at FF; flat +6.6 ps at FF | s11, s12, flat on t10 with r5 |
| AXI4-Lite clock, divided from the core clock | 500 MHz | met at sign-off in func mode | s12 |
| position-to-pin latency | at most 21 cycles | 18 cycles | s11, s12 (bench) |
| skew between the four channels | 0 cycles | 0 cycles | s11, s12 (bench) |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | s11, s12 (bench) |
| SLVT share, each level | at most 28% of cells | partition 6.5% of 53,006, top 0.5% of 10,044 | r5, t10 |
| idle standard-cell power, blanked frame and flybacks | at most 15% of full load | blanked frame 10.4% (met), flyback 22.7% of 12.4 mW (open) | r5 |
| static IR drop | 1.0% partition and 2.0% top | partition VDD 0.59%, VSS 0.54%; top VDD 0.96%, VSS 1.78% | s11, s12 |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | die 111.456 x 216.000 um, core aspect 1.95 | r5 |
| channels between partitions | at most 10 um | 8.64 um | t10 |
| routing layers | partition M1 to M6, top M1 to M7 | 0 router violations at both levels; the top's M8 and M9 carry supply only | s11, s12 |
| clock slew at register clock pins | 60 ps at TT | partition 58.1 ps, top 38.2 ps | s11, s12 |
| port skew | 50 ps from the mean | partition 30.7 ps, top 25.3 ps (`clk`) and 15.6 ps (`clk_axi`) | s11, s12 |

Own checks of the targets that `signoff` does not measure, all run by the
same `make signoff`, each also on a bad input where it failed as expected:

| check | limit | measured | run |
|---|---|---|---|
| partition clock tree | skew 60 ps, insertion 450 ps at SS | skew 137.4 ps, insertion 569.7 ps (open) | r5 |
| top clock tree | skew 100 ps, insertion 700 ps at SS | skew 86.0 ps (met), insertion 841.6 ps `clk` and 937.0 ps `clk_axi` (open) | t10 |
| flat timing, both levels | met at every corner and mode | pass, setup +18.9 ps at SS, hold +6.6 ps at FF (runs/flat_timing.rst) | t10 with r5 |
| bus plan | every spine bus routed and timed | pass, worst setup 38.0 ps, worst hold 19.2 ps (runs/bus_plan.rst) | t10 |
| idle power | 15% of full load | see the targets above | r5 |
| scan shift, both levels' final netlists | every chain flushes | pass, 2 chains of 5,641 flops in the partition, 10 chains of 24,267 at the top | r5, t10 |
| channels, floorplan, SLVT share | as specified | pass | r5, t10 |
| four-state reset simulation | no control output unknown | pass | RTL of the freeze |

### Closed in the last runs

- The top on r5's views and the top's `levels` check. Hold buffers for the
  crossing from the spine into the partitions now reach the port inputs,
  sit 12 um into the spine and keep a setup guard, so that global routing's
  repair converges (runs/top_t9.rst).
- The top's slew on long feed nets (14 pins in the preview so_t9): no wire
  of the tree stage runs over 100 um without a repeater (run t10).
- Flat timing across both levels, now met at every corner and mode.
- `make signoff` from a clean checkout, which now builds and signs off both
  levels in 3 h 50 min (runs/signoff_clean.rst).
- Before these: the partition's hold (runs/channel_r5.rst), its port skew
  (runs/channel_r4.rst), and the top's hold, skew, `scan_en` slew and VSS
  drop (runs/top_t7.rst).

### Open

Each item stands in signoff/pending with its figure and cause.

- Partition clock tree, skew 137.4 ps and insertion 569.7 ps against the own
  60 and 450 ps, after three attempts (branch balance, the builder's
  options, an LVT tree); top clock insertion 841.6 ps (`clk`) and 937.0 ps
  (`clk_axi`) against 700 ps, most of which is the partition's own
  insertion behind its clock pin (up to 494 ps, so the top would have to
  reach the pins within 206 ps, where every top tree so far took 287 ps or
  more). A later trial at the tree stage that makes
  the builder's delay buffers BUFx4 narrows the partition's skew to
  121.7 ps at SS once routed (run w3 in runs/idle_power_tree.rst, not signed
  off, with 17 `scan_en` slew misses left by the ECO); it is not in the
  flow, since the signed-off layouts would have to be rebuilt.
- Idle power in the flyback, 22.7% against 15%, after three attempts, all
  estimates at the tree stage: unit gates near the root (19.8%), a narrow
  serial multiply-add for the warp row (taken back on setup), and a lighter
  clock tree, whose best form with the gated RTL reached 18.8%
  (runs/idle_power_gates.rst, runs/idle_power_tree.rst). None was adopted.
  The flyback holds the warp row's build, which the plan puts there (6.3% of
  full load on its own), the ring's refill and the tree's trunk.
- Mutants: one survives at the partition (`map_done` stuck at 1 in the load
  of `cfg_rdata`) and three in the top's draw (a constant bit of the tap
  alignment's select index, `head_load_tail` stuck at 0 in the line writer,
  `~main_valid` stuck at 0 in a feed station's free flag). Each was run by
  hand through the whole bench with a port trace, and none changes a
  behaviour that the specification states (doc/plan.rst, Verification).
- DRC ran on the windows that sign-off drew (53 of 264 in the partition, 264
  of 1,316 at the top), and the flat GDS had no DRC or LVS run of its own.

No item is held open for a fault of the `signoff` command.

RTL freeze is declared at commit 4356c02, and the outlines are fixed since:

| level | die, width x height | area |
|---|---|---|
| `bcc_channel` | 111.456 x 216.000 um | 24,074 um2 |
| `bcc_top` | 271.566 x 468.720 um | 127,288 um2 |

## Make targets

| command | what it does | time |
|---|---|---|
| `make ci` | the CI run, see Tests | 14 minutes (823 s, commit be94b85) |
| `make channel-views` | the partition from RTL to GDS, its post-route ECO and its timing views | about 2 hours |
| `make top-final flat-gds power-sources` | the top on the partition's views to GDS, the flat GDS with four partitions, and sign-off's power sources | about 30 minutes |
| `make -j3 signoff SIGNOFF_JOBS=4` | both levels from a clean checkout, both whole sign-off runs with `--record`, every own check with its bad-input run, the scan shift simulations and the four-state simulation | 3 h 50 min (s11 and s12) |
| `make handoff CHANNEL_RUN=r5 TOP_RUN=t10` | the hand-off views of both levels under build/handoff with a manifest | about 9 minutes |
| `make flat-timing-excerpts CHANNEL_RUN=r5 TOP_RUN=t10` | runs/flat_timing.rst | about 20 minutes |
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
