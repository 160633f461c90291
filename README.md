# Catshark-BCC

Catshark-BCC is the beam-convergence and keystone corrector of a laser head-up
display controller. It takes four laser images from the frame-buffer fabric,
warps each one by a mesh of offsets and resamples it at the sweep position of
the scan mirror, so that the red, green, blue and near-infrared spots land
converged and keystone-free on the windshield. It is built on ASAP7 at 1.0 GHz
as a top level, `bcc_top`, around four mirrored copies of the hardened
partition `bcc_channel`, with 68 SRAM macros in all.

<img src="runs/bcc_top_layout.png" alt="bcc_top, run t12" width="520">

The routed top of run t12: the four partitions around the spine with their
SRAM macros outlined, the feed and AXI entering at the south edge, the
spine's feed stations marked, and the driver lanes leaving at the north
edge. runs/bcc_channel_layout.png shows the partition of run r6 by unit,
and runs/bcc_channel_clock_tree.png its clock tree.

The ports, registers and behaviour are specified in doc/interface.rst, the
plan with its floorplan, clocking and power grid in doc/plan.rst, and what
chip integration needs in doc/integration.rst.

## Status

**Release 1.1 (commit 82be2b8, runs r5 and t10) is the signed-off release.**
One `make -j3 signoff SIGNOFF_JOBS=4` from a clean checkout of that commit
gave SIGNOFF PASS at both levels (runs s11 and s12), and `signoff run
--release` passes at both levels (doc/release.rst). It draws 22.7% of full
load in the line flyback against the specification's 15%.

**Since release 1.1 the design has changed to meet the flyback limit**, and
the RTL, flow and checks on main are those of the coming release 1.2:

- the warp row is built during the line before, into a second bank, from a
  hint that each line token carries on `pos_x` (doc/plan.rst, Warp row),
- the ring's write data reach only the line register being written,
- four gates near the root stop the warp, the ring's read side, the sample
  path and the pipeline's control between lines,
- the partition's clock tree has a fixed depth by construction, with a
  scripted trunk and no delay buffers, and the post-route ECO swaps clock
  cells toward the registers' mean arrival (runs/channel_tree.rst),
- the top's AXI divider gate is fed early from its own chain, and the top's
  tree stage holds nets to 32 loads and wires to 60 um (runs/top_t11.rst).

The partition built from this design (run r6, runs/channel_r6.rst) passed a
whole `signoff` run in every check but `record`, which compares figures with
release 1.1's recorded run (its cell area fell from 7,038.6 to 6,795.8 um2).
Its own checks pass: idle power 9.9% in the blanked frame and 14.9% in the
flyback of 11.457 mW, clock skew 46.5 ps and insertion 283.0 ps at SS, and
the scan shift simulation. The top on r6's views (trial t11f) routed with
setup +3.6 ps at SS and hold +0.5 ps at FF, clock insertion 690.3 ps
(`clk`) and 687.4 ps (`clk_axi`) and skew 67.0 ps at SS; its clock-tree
check missed only on a 154.2 ps edge at the AXI gate's clock pin, which the
chain of trial t11g addresses. Neither r6 nor t11f is a release build, and
figures in the tables below that name them are from those working runs.

**Release 1.2 is not yet stated.** It needs one `make signoff` from a clean
checkout of the release commit with SIGNOFF PASS at both levels and then
`signoff run --release` at both levels. The clean build of commit 83bb016
(runs r7, t12 and s13, runs/signoff_c1.rst) met
every own check but the top's clock tree, and the partition's sign-off
failed only on clock slew: two registers of the ring see 73.8 ps at TT
against 60 ps behind one leaf buffer whose routed wire came out long. make
stopped there, so the top's sign-off did not run. Both causes and what the
flow now does about them are in runs/signoff_c1.rst.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | partition +13.4 ps; top +3.6 ps (flow) | r6 sign-off run, t11f |
| hold at every corner | 8 ps uncertainty | partition +6.2 ps at FF; top +0.5 ps at FF (flow) | r6 sign-off run, t11f |
| position-to-pin latency | at most 21 cycles | 18 cycles | bench on main |
| skew between the four channels | 0 cycles | 0 cycles | bench on main |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | bench on main |
| SLVT share, partition | at most 28% of cells | 6.4% of 52,177 | r6 |
| idle standard-cell power, blanked frame and flybacks | at most 15% of full load | blanked frame 9.9%, flyback 14.9% of 11.457 mW (met) | r6 |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | die 111.456 x 216.000 um as fixed, 52.0% | r6 |

Own checks of the targets that `signoff` does not measure:

| check | limit | measured | run |
|---|---|---|---|
| partition clock tree | skew 60 ps at SS, insertion 330 ps (the partition's share of the top's 700 ps) | skew 46.5 ps, insertion 283.0 ps (met) | r6 |
| top clock tree | skew 100 ps, insertion 700 ps, clock edges 100 ps at SS | insertion 662.8 ps `clk` and 630.9 ps `clk_axi`, skew 66.1 ps (met); 118.7 ps edge at the AXI gate (open) | t12 |
| flat timing, both levels | met at every corner and mode | pass, setup +24.0 ps at SS, hold +3.0 ps at FF | t12 with r7 |
| bus plan | every spine bus routed and timed | pass, worst setup 28.2 ps, worst hold 3.0 ps (runs/bus_plan.rst) | t12 |
| idle power | 15% of full load | see the targets above (met) | r6 |
| scan shift, partition's final netlist | every chain flushes | pass, 2 chains of 5,684 flops | r6 |
| floorplan, SLVT share | as specified | pass | r6 |
| four-state reset simulation | no control output unknown | pass | RTL on main |
| warp row bench against the model (review C1, C2) | every sample | pass, and fails on a swap that ignores the built flag | RTL on main |

### Open

Each item stands in signoff/pending with its figure and cause, or below.

- Release 1.2 itself, as above.
- The partition's clock slew at TT on two registers in the clean build (run
  s13), listed in signoff/pending with its cause (runs/signoff_c1.rst).
- The top's clock-tree check at the AXI gate's clock pin (t11f, t12), whose fix
  is in the flow since commit 5c5a859 and was tried in trial t11g
  (runs/top_t11.rst).
- The partitions' clock pins see the edge 354 to 410 ps after the top's
  port at SS, against the plan's 360 ps, because the partitions are padded
  to the top's own latest register at 662 ps (runs/top_t11.rst). Insertion
  stays under 700 ps for both clocks.
- The flyback share passes by 0.07 points (14.93% against 15%), and the
  check's note holds that a zero-delay run errs high. Any later change of
  the partition must measure it again.
- Mutants pass their bars at both levels, with survivors. The partition's
  draw keeps `map_done` stuck at 1 in the load of `cfg_rdata` (as in release
  1.1) and a stopped warp row build's node pipeline running on (`!rst_n ||
  stop` stuck at 0), which no port shows, since the lead-in build writes
  every node again. Two more of the warp row (every token building in the
  lead-in, a map read clearing the built flag) change no sample and are now
  caught by the warp row bench's `map_latency` run, which also runs in the
  partition's configuration. The top's draw keeps three known survivors and
  two new ones: `!map_done` inverted in the warp row's `access_waiting`,
  which changes only whether a map write still waiting at a line token is
  used by that line, which the interface leaves free, and the lead count's
  guard stuck at 1, which opens the gates near the root once every 64
  cycles with no line and changes power only.
- DRC ran on the windows that sign-off drew, and the flat GDS had no DRC or
  LVS run of its own.

No item is held open for a fault of the `signoff` command.

RTL freeze was declared at commit 4356c02. The RTL changed after it for
the flyback power, each change named by its commit, and the outlines are
fixed since:

| level | die, width x height | area |
|---|---|---|
| `bcc_channel` | 111.456 x 216.000 um | 24,074 um2 |
| `bcc_top` | 271.566 x 468.720 um | 127,288 um2 |

## Make targets

| command | what it does | time |
|---|---|---|
| `make ci` | the CI run, see Tests | 9 minutes (507 s through `.ci/run`, commit 54c1b95) |
| `make channel-views` | the partition from RTL to GDS, its post-route ECO and its timing views | about 2 hours |
| `make top-final flat-gds power-sources` | the top on the partition's views to GDS, the flat GDS with four partitions, and sign-off's power sources | about 30 minutes |
| `make -j3 signoff SIGNOFF_JOBS=4` | both levels from a clean checkout, both whole sign-off runs with `--record`, every own check with its bad-input run, the scan shift simulations and the four-state simulation | 3 h 50 min for s11 and s12; the build of 83bb016 stopped after 1 h 19 min at s13's failure |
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

This runs the reference model's unit tests, the testbench and the warp row
bench (an extra bench of the top's configuration), coverage, mutants and the
design checks of `signoff` at both levels, the partition's flow through
placement, the early constraint checks at both levels, and the project's own
checks of the floorplan, scan chains and SLVT share, and the four-state reset
simulation, each of which is also run once on a bad input from tests/faults/
(the warp row bench on a swap that ignores the built flag). CI runs the same command through `.ci/run`, under
`make -j6` with the two levels' function runs side by side and the top on
the placed partition's abstract.
