# Catshark-BCC

Catshark-BCC is the beam-convergence and keystone corrector of a laser head-up
display controller. It takes four laser images from the frame-buffer fabric,
warps each one by a mesh of offsets and resamples it at the sweep position of
the scan mirror, so that the red, green, blue and near-infrared spots land
converged and keystone-free on the windshield. It is built on ASAP7 at 1.0 GHz
as a top level, `bcc_top`, around four mirrored copies of the hardened
partition `bcc_channel`, with 68 SRAM macros in all.

<img src="runs/bcc_top_layout.png" alt="bcc_top, run t13" width="520">

The routed top of run t13: the four partitions around the spine with their
SRAM macros outlined, the feed and AXI entering at the south edge, the
spine's feed stations marked, and the driver lanes leaving at the north
edge. runs/bcc_channel_layout.png shows the partition of run r8 by unit,
and runs/bcc_channel_clock_tree.png its clock tree.

The ports, registers and behaviour are specified in doc/interface.rst, the
plan with its floorplan, clocking and power grid in doc/plan.rst, and what
chip integration needs in doc/integration.rst.

## Status

**Release 1.2 (runs r8 and t13) is the signed-off release.** One `make -j3
signoff SIGNOFF_JOBS=4` from a clean checkout of commit 2c08e22 built both
levels, and the whole recorded runs at commit fb20c3a give SIGNOFF PASS at
both levels (runs s15 and s16), as does `signoff run --release` (runs s17
and s18, doc/release.rst). fb20c3a only removes a pending row that had
nothing left under it, which changes no input of the flow, so the same
build folder was signed off there with every stage up to date
(runs/signoff_c2.rst). Release 1.2 meets the specification's idle power in
the line flyback, which release 1.1 (commit 82be2b8, runs r5 and t10)
missed with 22.7% of full load.

Release 1.2 differs from release 1.1 in these points:

- the warp row is built during the line before, into a second bank, from a
  hint that each line token carries on `pos_x` (doc/plan.rst, Warp row),
- the ring's write data reach only the line register being written,
- four gates near the root stop the warp, the ring's read side, the sample
  path and the pipeline's control between lines,
- the partition's clock tree has a fixed depth by construction, with a
  scripted trunk, leaf clusters within 60 um and no delay buffers, and the
  post-route ECO swaps clock cells toward the registers' mean arrival
  (runs/channel_tree.rst, runs/signoff_c2.rst),
- the top's AXI divider gate is fed early from its own chain, and the top's
  tree stage holds nets to 32 loads and wires to 60 um (runs/top_t11.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | partition +3.9 ps; top +30.8 ps | s15, s16 |
| hold at every corner | 8 ps uncertainty | partition +5.5 ps at FF; top +9.3 ps at FF | s15, s16 |
| position-to-pin latency | at most 21 cycles | 18 cycles | s15, s16 |
| skew between the four channels | 0 cycles | 0 cycles | s15, s16 |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | s15, s16 |
| SLVT share, partition | at most 28% of cells | 6.7% of 52,178 | r8 |
| idle standard-cell power, blanked frame and flybacks | at most 15% of full load | blanked frame 9.9%, flyback 15.0% (14.97%) of 11.473 mW (met) | r8 |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | die 111.456 x 216.000 um as fixed, 52.0% | r8 |

Own checks of the targets that `signoff` does not measure, all run in the
same `make signoff` on r8 and t13, each also run once on its bad input,
where it failed as expected:

| check | limit | measured | run |
|---|---|---|---|
| partition clock tree | skew 60 ps at SS, insertion 330 ps (the partition's share of the top's 700 ps) | skew 47.9 ps, insertion 283.6 ps (met) | r8 |
| top clock tree | skew 100 ps, insertion 700 ps, clock edges 100 ps at SS | insertion 663.4 ps `clk` and 652.5 ps `clk_axi`, skew 51.6 ps and 26.4 ps, worst edge 54.3 ps, 9.4 ps at the AXI gate (met) | t13 |
| flat timing, both levels | met at every corner and mode | pass, setup +24.0 ps at SS, hold +5.5 ps at FF | t13 with r8 |
| bus plan | every spine bus routed and timed | pass, worst setup 32.5 ps, worst hold 9.3 ps (runs/bus_plan.rst) | t13 |
| idle power | 15% of full load | see the targets above (met) | r8 |
| scan shift, final netlists | every chain flushes | pass, 2 chains of 2,842 flops in the partition, 10 chains of 24,446 flops at the top | r8, t13 |
| floorplan, SLVT share, channel widths | as specified | pass | r8, t13 |
| four-state reset simulation | no control output unknown | pass | RTL of 2c08e22 |
| warp row bench against the model (review C1, C2) | every sample | pass, and fails on a swap that ignores the built flag | RTL of 2c08e22 |

### Open

signoff/pending holds no row. The open items are these.

- The flyback meets its limit by 0.003 mW (14.97% against 15%), and the
  check's note holds that a zero-delay run errs high. Any later change of
  the partition must measure it again.
- The partitions' clock pins see the edge 342 to 395 ps after the top's
  `clk` pin at SS, against the plan's 360 ps, because the partitions are
  padded to the top's own latest register at 663 ps (runs/top_t11.rst,
  runs/signoff_c2.rst). Insertion stays under 700 ps for both clocks.
- Mutants pass their bars at both levels, with survivors. The partition's
  draw keeps `map_done` stuck at 1 in the load of `cfg_rdata` (as in release
  1.1) and a stopped warp row build's node pipeline running on (`!rst_n ||
  stop` stuck at 0), which no port shows, since the lead-in build writes
  every node again. The top's draw keeps the three
  survivors of release 1.1 and two of the new RTL: `!map_done` inverted in
  the warp row's `access_waiting`, which changes only whether a map write
  still waiting at a line token is used by that line, which the interface
  leaves free, and the lead count's guard stuck at 1, which opens the gates
  near the root once every 64 cycles with no line and changes power only.
- DRC ran on the windows that sign-off drew, and the flat GDS had no DRC or
  LVS run of its own.
- The clean build was not one uninterrupted `make signoff` of a single
  commit, as stated above.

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
| `make ci` | the CI run, see Tests | 17 minutes through `.ci/run` for commit a8abd13 on an idle machine (507 s for commit 54c1b95) |
| `make channel-views` | the partition from RTL to GDS, its post-route ECO and its timing views | about 2 hours |
| `make top-final flat-gds power-sources` | the top on the partition's views to GDS, the flat GDS with four partitions, and sign-off's power sources | about 30 minutes |
| `make -j3 signoff SIGNOFF_JOBS=4` | both levels from a clean checkout, both whole sign-off runs with `--record`, every own check with its bad-input run, the scan shift simulations and the four-state simulation | 4 h 15 min for r8 to s16 in two calls (2 h 3 min to s14, 2 h 12 min for s15, s16 and the checks), beside other runs |
| `make handoff CHANNEL_RUN=r8 TOP_RUN=t13` | the hand-off views of both levels under build/handoff with a manifest | about 12 minutes |
| `make flat-timing-excerpts CHANNEL_RUN=r8 TOP_RUN=t13` | runs/flat_timing.rst | about 30 minutes |
| `make handoff-readback` | each hand-off SDC read back with its level's hand-off netlist and SPEF in sta, at every corner and mode, against sign-off's worst setup and hold | 3 minutes for r9 and t14 |
| `make fault-handoff-readback` | the read-back on a cut SDC and on one that names a missing port, each expected to fail | under a minute |
| `make clock-breakdown BREAKDOWN_RUN=r8` | the partition's clock arrival by branch kind | about 5 minutes |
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
