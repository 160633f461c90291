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
edge. runs/bcc_channel_layout.png shows the partition of run r5 by unit.

The ports, registers and behaviour are specified in doc/interface.rst, the
plan with its floorplan, clocking and power grid in doc/plan.rst, and what
chip integration needs in doc/integration.rst.

## Status

**The partition is signed off; the top is not.** `bcc_channel` passes its
whole sign-off run (SIGNOFF PASS, run s8), made by `make signoff` from a
clean checkout of commit 6b2c1d0 (partition run r5), and its
`signoff run --release` on that layout passes as well. The top's last whole
run (s7b) is on the earlier partition r4 and stays OPEN on its level check.
The top rebuilt on r5's views (run t8) stopped in global-route hold repair
(runs/top_t8.rst), so that `make signoff` did not reach the top's sign-off.
Every target that is not met stands in signoff/pending with its figure and
cause, and in the list of open items below.

Release 1.0 went out from commit f9e8039 (partition r4, top t7) and is
described in doc/release.rst. Its `signoff run --release` verdicts were FAIL
at both levels: the partition on its one hold miss, since mended in r5, and
the top only on its level check.

Partition figures come from commit 6b2c1d0 (runs r5 and s8), top figures
from commit f9e8039 (runs t7 and s7b, on the views of partition r4).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | partition +15.3 ps; top +25.2 ps at every mode and corner; flat +10.7 ps (with r4) | s8, s7, t7 |
| hold at every corner | 8 ps uncertainty | partition +1.6 ps at FF; top +8.8 ps; flat -2.5 ps at FF on r4's scan input, not run with r5 | s8, s7, t7 |
| AXI4-Lite clock, divided from the core clock | 500 MHz | met at sign-off in func mode | s7 |
| position-to-pin latency | at most 21 cycles | 18 cycles | s8, s7 (bench) |
| skew between the four channels | 0 cycles | 0 cycles | s8, s7 (bench) |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | s8, s7 (bench) |
| SLVT share, each level | at most 28% of cells | partition 6.7%, top 0.6% of the final netlists | r4, t7 |
| idle standard-cell power, blanked frame and flybacks | at most 15% of full load | blanked frame 10.4% (met), flyback 22.7% of 12.4 mW (open) | r5 |
| static IR drop | 1.0% partition and 2.0% top | partition VDD 0.59%, VSS 0.54%; top VDD 0.96%, VSS 1.77% | s8, s7b |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | die 111.456 x 216.000 um, core aspect 1.95 | r5 |
| channels between partitions | at most 10 um | 8.64 um | t7 |
| routing layers | partition M1 to M6, top M1 to M7 | 0 router violations at both levels; the top's M8 and M9 carry supply only | r5, t7 |
| clock slew at register clock pins | 60 ps at TT | partition 58.1 ps, top met | s8, s7 |
| port skew | 50 ps from the mean | partition 30.7 ps, top 38.9 ps | s8, s7 |

Own checks of the targets that `signoff` does not measure:

| check | limit | measured | run |
|---|---|---|---|
| partition clock tree | skew 60 ps, insertion 450 ps at SS | skew 137.4 ps, insertion 569.7 ps (open, from the clock breakdown of r5; the check itself needs a top on r5) | r5 |
| top clock tree | skew 100 ps, insertion 700 ps at SS | skew 93.7 ps (met), insertion 859.1 ps clk and 935.5 ps clk_axi (open) | t7 |
| flat timing, both levels | met at every corner and mode | setup +10.7 ps; hold -2.5 ps at FF on r4's scan input; not run with r5 (open) | t7 with r4 |
| bus plan | every spine bus routed and timed | pass, worst setup 26.8 ps, worst hold 11.3 ps (runs/bus_plan.rst) | t7 |
| idle power | 15% of full load | see the targets above | r5 |
| scan shift, both levels' final netlists | every chain flushes | pass, 2 chains of 5,641 flops in the partition (r5), 10 chains of 24,267 at the top (t7) | r5, t7 |
| four-state reset simulation | no control output unknown | pass | RTL of the freeze, in the clean checkout's `make signoff` of s8 |

### Closed in the last runs

- Partition hold (-2.5 ps at FF in r4, now +1.6 ps): routing had moved the
  worst scan input by 10.7 ps, so the partition's global-route repair keeps
  15 ps instead of 10 (runs/channel_r5.rst). Post-route hold buffers were
  tried first (r5a) and did not converge, since the router routes the whole
  partition again.
- Partition port skew (83.3 ps in s4, now 30.7 ps), by the tree stage's
  branch balance (runs/channel_r4.rst).
- Top hold, top clock skew, the `scan_en` slew misses and the top's VSS drop
  (runs/top_t7.rst).

### Open

Each item stands in signoff/pending with its figure and cause.

- The top on r5's views. Run t8 stopped in global-route hold repair on 975
  endpoints, the worst of them feed inputs at -33.9 ps (runs/top_t8.rst).
  Until a top on r5 is signed off, the top's `levels` check and flat timing
  stay open.
- Partition clock tree, skew 137.4 ps and insertion 569.7 ps against the own
  60 and 450 ps, after three attempts (branch balance, the builder's
  options, an LVT tree); top clock insertion 859.1 ps against 700 ps, which
  follows from the partition's.
- Idle power in the flyback, 22.7% against 15%. An RTL trial with unit gates
  near the root reached 19.8% (estimate) and was not adopted
  (runs/idle_power_gates.rst).
- `make signoff` from a clean checkout has built and signed off the
  partition, but not the top (see above).
- Mutants: one survives at the partition (`map_done` stuck at 1 in the load
  of `cfg_rdata`) and three in the top's draw (a constant bit of the tap
  alignment's select index, `head_load_tail` stuck at 0 in the line writer,
  `~main_valid` stuck at 0 in a feed station's free flag). Each was run by
  hand through the whole bench with a port trace, and none changes a
  behaviour that the specification states (doc/plan.rst, Verification).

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
| `make signoff` | both levels from a clean checkout, both whole sign-off runs with `--record`, every own check with its bad-input run, the scan shift simulations and the four-state simulation | partition and its sign-off 2.5 hours on a shared machine (s8); the top half has not completed |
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
