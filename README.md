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

**Release 1.3 is signed off at both levels, built from commit d7a62e4.** It adds
CH_CTRL.BLANK (doc/interface.rst, Channel blank), which turns one laser's
samples to 0 by whole lines so that firmware can scan one laser at a time,
as an ECO on the routed databases of release 1.2.1. One uninterrupted
`make -j4 signoff` from a clean clone of d7a62e4 (run r14, doc/release.rst)
rebuilt release 1.2.1 with every compared stage database equal to its
committed checksums, made the ECO at both levels (b2), and gave SIGNOFF PASS
for `bcc_channel_eco` (s28), `bcc_top_eco` (s29) and release 1.2.1's
configurations on the rebuilt databases (s30, s31).
Every own check passed on the ECO's databases and failed on its bad input.
`signoff run --release` passes at both levels: the partition on r14's build
(s32), the top on run r15 (s35), a second build of d7a62e4 on a new machine
after r14's machine was shut down, where every compared stage database was
again equal.

The ECO adds 41 cells to each partition (goal at most 64), moves, removes
and resizes none, and gives 94 nets new wires (goal at most 200). The top
keeps release 1.2.1's netlist, placement and every layer, with the ECO
partition in its four places. The partition's outline, pins and pin order
are unchanged.

| target | specification | release 1.2.1 | release 1.3 | run |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | partition +6.0 ps; top +29.1 ps | partition +6.0 ps; top +29.1 ps | s30, s31; s28, s29 |
| hold at every corner | 8 ps uncertainty | partition +5.4 ps at FF; top +24.3 ps at FF | partition +5.4 ps at FF; top +24.3 ps at FF | s30, s31; s28, s29 |
| flat timing, both levels | met | setup +20.2 ps, hold +5.4 ps | setup +9.0 ps (the CH_CTRL read-back of BLANK), hold +5.4 ps | t14 with r9; t16 with b2 |
| position-to-pin latency | at most 21 cycles | 18 cycles | 18 cycles | s30; s28 |
| skew between the four channels | 0 cycles | 0 | 0 | s30; s28 |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | 4,000 | s30; s28 |
| SLVT share | at most 28% of cells at each level | partition 6.7% of 52,178, top 1.6% of 12,673 | partition 6.7% of 52,219, top unchanged | r14, t16; b2 |
| idle standard-cell power, blanked frame and flyback | at most 15% of full load | 9.94% and 14.96% (1.717 of 11.474 mW) | 9.95% and 14.98% (1.721 of 11.486 mW), met | r14; b2 |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | die 111.456 x 216.000 um | unchanged | r14; b2 |

Own checks of the targets that `signoff` does not measure, run in r14 on the
ECO's databases, each also run once on its bad input, where it failed as
expected:

| check | limit | measured | run |
|---|---|---|---|
| partition clock tree | skew 60 ps at SS, insertion 330 ps (the partition's share of the top's 700 ps) | skew 46.9 ps, insertion 283.1 ps (met) | b2 |
| top clock tree on the ECO's views | skew 100 ps, insertion 700 ps, clock edges 100 ps at SS | insertion 677.7 ps `clk` and 667.1 ps `clk_axi`, skew 57.1 ps and 24.2 ps, worst edge 68.8 ps (met) | t16 |
| flat timing, both levels | met at every corner and mode | pass, setup +9.0 ps at SS, hold +5.4 ps at FF | t16 with b2 |
| bus plan | every spine bus routed and timed | pass, worst setup 40.1 ps, worst hold 24.3 ps (runs/bus_plan_1.3.rst) | t16 with b2 |
| idle power | 15% of full load | see the targets above (met) | b2 |
| scan shift, final netlists | every chain flushes | pass, 2 chains of 2,842 and 2,846 flops in the partition, 10 chains of 24,462 flops at the top | b2, t16 |
| floorplan, SLVT share, channel widths | as specified | pass | r14, b2, t16 |
| the ECO partition's LEF | outline, pins and pin order as released | pass, 111.456 x 216 um, 212 pins | b2 |
| four-state reset simulation of the patched RTL | no control output unknown | pass | patched RTL of d7a62e4 |
| blank run of the patched bench (review E1) | every sample against the bench's model, no line partly blanked | pass, and fails on a copy made at the output stage | patched RTL of d7a62e4 |

Release 1.2.1 (commit 96ee9a1) is release 1.2 with a build that repeats,
and stays buildable by `make signoff-1.2.1`. Its two clean builds B and C
gave equal stage databases and SIGNOFF PASS at both levels (runs r9, t14,
s19, s20 and r10, t15, s21, s22), and `--release` passed on build B (s23,
s24). In r14 its configurations passed again on the rebuilt databases
(s30, s31), held to its record. doc/release.rst has both releases.

### Open

signoff/pending holds no row. The open items are these.

- Release 1.2.1 rebuilds exactly only from a clean clone at a path of 20
  characters, with the shell's environment and no variable on make's
  command line. Elsewhere the tree stage writes another database of the
  same figures (run r13, probes d1 to d4), the routing differs, and
  `make signoff` stops at its start check. The path and environment move
  the tool's heap, and containers ordered by address follow it
  (doc/plan.rst, Repeatable builds). Fixing the stages' environment would
  change release 1.2.1's flow, so it is left to a later release.
- The flyback meets its limit by 0.002 mW (1.721 of 11.486 mW, 14.98%
  against 15%) after the ECO, and the check's note holds that a zero-delay
  run errs high. Any later change of the partition must measure it again.
- The partitions' clock pins see the edge well after the plan's 360 ps from
  the top's `clk` pin at SS, because the partitions are padded to the top's
  own latest register (677.7 ps in t14 and t16, runs/top_t11.rst).
  Insertion stays under 700 ps for both clocks.
- Mutants pass their bars at both levels, with the survivors of release 1.2
  (doc/release.rst): two in the partition's draw and five in the top's, none
  of them visible at the ports as the specification states them, and none
  in the ECO's logic (s28, s29).
- The top's global-route database differs in length between builds while
  its DEF, guides and figures are equal, and the routed databases after it
  are equal again. It is left out of the start check. The cause was not
  traced.
- Sign-off's drc ran on the windows that it drew (53 of the partition's
  264 in s28 and s34, 264 of the top's 1,316 in s29 and s35), and s34's
  windows held 4 of the ECO's 41 cells. `make eco-check-drc-area` on r15's
  build then ran the platform's deck over all of the area that the ECO
  changed (1,952 um2 in 488 tiles) against release 1.2.1's same tiles.
  It found 18 new markers, all of rules that sign-off's drc of the same GDS
  lists without judging (M1.S.2 and LIG.S.4-5 inside the four new scan
  flops' cell layouts, and M4.S.4, M4.S.5, V1.S.4 and V5.M6.AUX.2 on
  rerouted wires), and none of a judged rule (runs/eco_signoff_1.3.rst).
  The flat GDS had no DRC or LVS run of its own.
- The hand-off SDC read back in sta differs from sign-off's worst slack
  only on port paths, because it counts port budgets from one reference
  register for every corner (doc/integration.rst, Hand-off constraints
  read back).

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
| `make ci` | the CI run, see Tests | 10 min 39 s through `.ci/run` under `env -i` for commit b2f19cd on the machine of run r15, with nothing else running; 12 min 35 s for 7193b9e beside that build; 31 min 20 s for f56ea7d beside other sign-off runs on the machine before (32 min 42 s for 97aacf0; 17 minutes for commit a8abd13 on an idle machine, before `ci-eco`) |
| `make channel-views` | the partition from RTL to GDS, its post-route ECO and its timing views | about 2 hours |
| `make top-final flat-gds power-sources` | the top on the partition's views to GDS, the flat GDS with four partitions, and sign-off's power sources | about 30 minutes |
| `make -j4 signoff` | release 1.3 from a clean checkout: release 1.2.1 rebuilt and checked against runs/stage_checksums_1.2.1.txt, the ECO at both levels, both ECO sign-off runs with `--record`, release 1.2.1's runs held to its record, the own checks on the ECO's databases with their bad inputs. Give it no variable on the command line, and run it from a clone at a path of 20 characters (see Open) | 4 h 26 min for run r14 of d7a62e4 |
| `make eco-check-drc-area`, `make fault-eco-drc-area` | the platform's KLayout deck on every place where the ECO's partition GDS differs from release 1.2.1's, grown by 1 um and cut into 2 um tiles, against the release's same tiles; fails on any marker that the release does not have, and on a bad input (an M2 sliver) | 21 minutes for both, side by side, on r15 |
| `make eco-idle-power-compare` | the idle power by unit and class of the rebuilt release 1.2.1 and of the ECO, side by side in runs/idle_power_1.3.rst | about 30 minutes |
| `make handoff HANDOFF_CHANNEL_DIR=build/bcc_channel_eco HANDOFF_TOP_DIR=build/bcc_top_eco CHANNEL_RUN=b2 TOP_RUN=b2`, then `make eco-handoff-readback` | release 1.3's hand-off views, and their SDC read back against the ECO's sign-off runs | about 12 and 3 minutes |
| `make -j3 signoff-1.2.1 SIGNOFF_JOBS=4` | release 1.2.1 alone: both levels from a clean checkout, both whole sign-off runs with `--record`, every own check with its bad-input run, the scan shift simulations and the four-state simulation | 5 h 10 min for each of builds B and C of release 1.2.1, run side by side beside other work (the partition's flow 1 h 23 min of it) |
| `make eco-top` | the top of release 1.3: release 1.2.1's top outputs copied, its DEF read on the ECO partition's abstract as the database, the GDS merged with the ECO's partition, and the patched top synthesized | 2 minutes |
| `make eco-src` | release 1.3's sources under build/eco/src: the released files with the patches of eco/ applied, remade when one of them changes, and their design descriptions under build/eco | under a second |
| `make ci-eco` | release 1.3's part of `make ci`: the model tests of the copy, `signoff run --only lock,design,bench` of signoff/bcc_top_eco.toml and signoff/bcc_channel_eco.toml, and `make fault-eco-blank` | 9 min 40 s under `make -j2 SIGNOFF_JOBS=2` on a loaded machine, each of its three legs 4 to 6 minutes |
| `make fault-eco-blank` | the blank run on a copy whose blank registers copy the token register just ahead of the output register, which must fail | about 4 minutes |
| `make eco-channel-views` | release 1.3's layout ECO on the partition of release 1.2.1 (rebuilt first if needed) to its database, GDS and views under build/bcc_channel_eco | 25 minutes on 8 threads (run b1) |
| `make stage-checksums` | the checksums of every stage database of both levels, for comparing two builds | under a minute |
| `make handoff CHANNEL_RUN=r9 TOP_RUN=t14` | the hand-off views of both levels under build/handoff with a manifest | about 12 minutes |
| `make flat-timing-excerpts CHANNEL_RUN=r9 TOP_RUN=t14` | runs/flat_timing.rst | about 30 minutes |
| `make handoff-readback` | each hand-off SDC read back with its level's hand-off netlist and SPEF in sta, at every corner and mode, against sign-off's worst setup and hold | 3 minutes for r9 and t14 |
| `make fault-handoff-readback` | the read-back on a cut SDC and on one that names a missing port, each expected to fail | under a minute |
| `make clock-breakdown BREAKDOWN_RUN=r9` | the partition's clock arrival by branch kind | about 5 minutes |
| `make idle-power-breakdown` | the idle windows' power by unit and class | about 15 minutes |

The flow repeats every stage database exactly from a clean checkout, detailed
routing included, because every OpenROAD stage runs with address-space
randomization off at the thread counts that the makefiles pin (4 threads
before the clock tree, 8 after). Two clean builds of release 1.2.1 gave equal
databases at every stage but the top's global-route file, which differed in
length with equal content as DEF and guides (runs/signoff_c3.rst). GDS and
SPEF files differ between builds only in the times written into them.
`make stage-checksums` lists a build's checksums.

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
(the warp row bench on a swap that ignores the built flag), and `make
ci-eco` below. CI runs the same command through `.ci/run`, under
`make -j6` with the two levels' function runs side by side and the top on
the placed partition's abstract.

Release 1.3's bench is a patch as well (eco/blank_tb.patch), and `make
ci-eco` runs it on the copy at both levels. In the copy the testbench has a
blank run (`+test=blank`), in which BLANK is set and cleared between lines on
one lane and on all four, toggled between every two line tokens at the
shortest period with ACTIVE of 0, 1, 8 and 24, and written with its later
handshake from 10 cycles before a line's edge to 9 after it on both AXI
phases. It also covers an underrun in blanked lines, the read-back of CH_CTRL
and each reset alone. Every sample is checked against the bench's own model
of BLANK, and an assertion holds that no line is partly blanked. To keep
twelve runs, r4_axi_phase and r1_reach share one run (`+test=r4_axi_phase
+then=r1_reach`), the second starting from both resets. On a copy whose
blank registers copy the token register just ahead of the output register
(tests/faults/blank_late_copy.patch) the blank run fails on the lines with
ACTIVE = 1.

On the copy the benches cover 99.5% of the lines and 98.6% of the branches
at the top (99.6% and 98.6% at the partition). Mutants pass with the
survivors of release 1.2 and no others: at the top 28 of 30 and 17 of 20, at
the partition 30 of 30 and 18 of 20. No mutant of either draw lies in the
logic that the ECO adds. Four more draws of the partition (`--seed 1` to `4`)
put one mutant there, the low blank register stuck at 0, which the blank run
catches.
