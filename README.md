# Catshark-BCC

Catshark-BCC is the beam-convergence and keystone corrector of a laser head-up
display controller. It takes four laser images from the frame-buffer fabric,
warps each one by a mesh of offsets and resamples it at the sweep position of
the scan mirror, so that the red, green, blue and near-infrared spots land
converged and keystone-free on the windshield. It is built on ASAP7 at 1.0 GHz
as a top level, `bcc_top`, around four mirrored copies of the hardened
partition `bcc_channel`, with 68 SRAM macros in all.

<img src="runs/bcc_top_layout.png" alt="bcc_top, run t18" width="520">

The routed top of run t18: the four partitions around the spine with their
SRAM macros outlined, the feed and AXI entering at the south edge, the
spine's feed stations marked, and the driver lanes leaving at the north
edge. runs/bcc_channel_layout.png shows the partition of run r8 by unit,
and runs/bcc_channel_clock_tree.png its clock tree.

The ports, registers and behaviour are specified in doc/interface.rst, the
plan with its floorplan, clocking and power grid in doc/plan.rst, and what
chip integration needs in doc/integration.rst.

## Status

**Release 1.4 is not signed off: both levels pass `signoff`, but the idle
power of the whole block misses its limit (signoff/pending).** It is built
in runs r16 and t18 from the commits up to 9d99897, whose sources and
flow stages this tree keeps. In release 1.4 the sweep's y never moves back
inside a source frame, idle power is measured over the whole block, and the
four-state check reads every control bit. A frame starts at the y of the
frame end token before it, each frame end token carries Y_START as it stands
when it is sent, and y stops at 0xFFFF instead of wrapping (doc/interface.rst,
Sweep position generator), so a frame never reads rows that the line writers
have passed. The bench runs `y_start_down` and `y_saturate` check both
cases.

The partition is release 1.3's, rebuilt by make: release 1.2.1's partition
with all 17 compared stage databases equal to their committed checksums
(run r16), and the CH_CTRL.BLANK ECO on it (b4, 41 cells as in release 1.3).
Only the top's RTL changed, so the top is a new run of the released top flow
on the patched sources and the ECO partition's views (t18), with the same
floorplan, grid, tree and scan scripts. runs/release_1.4.rst records the
runs.

| target | specification | release 1.4 | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty | partition +6.0 ps, top +29.9 ps | s37, s38 |
| hold at every corner | 8 ps uncertainty | partition +5.4 ps at FF, top +14.6 ps at FF | s37, s38 |
| flat timing, both levels | met | setup +9.0 ps at SS, hold +5.4 ps at FF | t18 with b4 |
| position-to-pin latency | at most 21 cycles | 18 cycles | s37, s38 |
| skew between the four channels | 0 cycles | 0 | s37, s38 |
| throughput | 4,000 samples per 1,000 active cycles | 4,000 | s37, s38 |
| SLVT share | at most 28% of cells at each level | partition 6.7% of 52,219, top 1.7% of 12,791 | b4, t18 |
| idle standard-cell power, blanked frame and flyback | at most 15% of full load | **not met**: block 11.64% and 19.73% (9.982 of 50.584 mW); top's own cells 43.6% and 99.4% (3.001 of 3.019 mW); each partition 9.4 to 10.0% and 14.3 to 15.0% | t18 with b4 |
| partition outline | aspect 1:1.5 to 1:2, 52% starting utilization | die 111.456 x 216.000 um, as released | b4 |

Own checks of the targets that `signoff` does not measure, on the
databases of b4 and t18, each also run once on its bad input:

| check | limit | measured | run |
|---|---|---|---|
| idle power, whole block | 15% of full load for the block and each level | **fail**, see the targets above (runs/release_1.4.rst) | t18 with b4 |
| idle power, one partition | 15% of full load | pass, full 11.486 mW, blank 10.0%, flyback 15.0% (1.721 mW) | b4 |
| partition clock tree | skew 60 ps at SS, insertion 330 ps | skew 46.9 ps, insertion 283.1 ps (met) | b4 |
| top clock tree | skew 100 ps, insertion 700 ps, clock edges 100 ps at SS | insertion 684.7 ps `clk` and 699.5 ps `clk_axi`, skew 79.4 ps and 32.2 ps, worst edge 67.3 ps (met) | t18 |
| flat timing, both levels | met at every corner and mode | pass, setup +9.0 ps at SS, hold +5.4 ps at FF | t18 with b4 |
| bus plan | every spine bus routed and timed | pass, 5 buses, worst setup 32.2 ps, worst hold 24.1 ps (runs/bus_plan_1.4.rst) | t18 with b4 |
| scan shift, final netlists | every chain flushes | pass, 2 chains of 5,688 flops in the partition, 10 chains of 24,478 flops at the top | b4, t18 |
| floorplan, SLVT share, channel widths | as specified | pass | r16, b4, t18 |
| the ECO partition's LEF | outline, pins and pin order as released | pass, 111.456 x 216 um, 212 pins | b4 |
| four-state reset simulation of the patched RTL | no control output unknown, all 31 control bits | pass | patched RTL |
| bad inputs | each check fails | each of the 16 failed as expected (runs/release_1.4.rst) | b4, t18 |

Release 1.3 (commit d7a62e4) and release 1.2.1 (commit 96ee9a1) were signed
off at their own commits (doc/release.rst). This tree still rebuilds release
1.2.1's partition as the start of the ECO, and `make signoff-1.2.1` still
runs release 1.2.1 alone, but neither release's configurations were run
again for release 1.4. Release 1.3's copied top (flow/eco/top_copy.mk with
flow/eco/top_db.tcl) is no longer part of the build and runs at commit
d7a62e4.

### Open

signoff/pending holds one row, `idle_power_block`. The open items are these.

- Idle power of the whole block is over its limit in the flyback (19.73%
  of 50.584 mW) and the top's own cells are over in both windows. In the
  flyback the top's cells take 3.001 mW against 3.019 mW at full load,
  because the feed keeps streaming through the edge and spine stations
  there (1.65 mW of it) and the top's clock tree runs ungated (1.33 mW).
  The stations and `bcc_top` are locked RTL, and without any tree power the
  block would still be at 17.1%, so no layout change reaches the limit. The
  partitions alone stay within it.
- Release 1.2.1 rebuilds exactly only from a clean clone at a path of 20
  characters, with the shell's environment and no variable on make's
  command line. Elsewhere the tree stage writes another database of the
  same figures (run r13, probes d1 to d4), the routing differs, and
  `make signoff` stops at its start check. The path and environment move
  the tool's heap, and containers ordered by address follow it
  (doc/plan.rst, Repeatable builds). Fixing the stages' environment would
  change release 1.2.1's flow, so it is left to a later release.
- A partition's flyback meets its limit by 0.002 mW (1.721 of 11.486 mW,
  14.98% against 15%), and the check's note holds that a zero-delay run
  errs high. In the block run the four copies give 14.3% to 15.0%.
- The partitions' clock pins see the edge well after the plan's 360 ps from
  the top's `clk` pin at SS, because the partitions are padded to the top's
  own latest register. In t18 insertion is 684.7 ps for `clk` and 699.5 ps
  for `clk_axi`, 0.5 ps under the 700 ps limit.
- Mutants: mutants pass their bars at both levels with release 1.2's
  survivors and no others: at the top 28 of 30 and 17 of 20, at the
  partition 30 of 30 and 18 of 20 (s38, s37). None lies in the sweep
  generator.
- Sign-off's drc ran on the windows that it drew (53 of the partition's 264
  in s37, 264 of 1,316 at the top in s38). `make eco-check-drc-area` ran the
  platform's deck over all of the area that the partition ECO changes
  (1,952 um2 in 488 tiles) against release 1.2.1's same tiles and found the
  18 new markers of release 1.3, all of rules that sign-off's drc lists
  without judging, and none of a judged rule. The top, a new run, had no such
  run beyond sign-off's windows. The flat GDS had no
  DRC or LVS run of its own.
- The hand-off views were written from b4 and t18 (`make handoff
  HANDOFF_CHANNEL_DIR=build/bcc_channel_eco HANDOFF_TOP_DIR=build/bcc_top_eco
  CHANNEL_RUN=b4 TOP_RUN=t18`). Their SDC read back in sta (`make
  eco-handoff-readback`) differs from sign-off's worst slack by at most
  0.6 ps, on port paths, because it counts port budgets from one reference
  register for every corner (doc/integration.rst, Hand-off constraints read
  back). The read-back lists the first stages of the four synchronisers as
  unconstrained, since their inputs are asynchronous.
- `make signoff` was not run in one piece for release 1.4. Its parts ran in
  one clone as the commits landed (runs/release_1.4.rst): r16 and b4 before
  the bench's patch existed, t18 before it, s37 and s38 after it. Every
  stage is stamped by content, and the bench's patch touches no stage input.
  `signoff run --release` passed at both levels on that build (s39 at the
  partition, 31 passed; s40 at the top, 30 passed, record 25 of 25). It
  does not judge the own checks, so the idle power row stays open.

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
| `make ci` | the CI run, see Tests | 17 min 32 s through `.ci/run` under `env -i` with an empty HOME for commit 2d0d91f, beside the top's `--release` run (10 min 39 s for b2f19cd of release 1.3 on an idle machine) |
| `make channel-views` | the partition from RTL to GDS, its post-route ECO and its timing views | about 2 hours |
| `make top-final flat-gds power-sources` | the top on the partition's views to GDS, the flat GDS with four partitions, and sign-off's power sources | about 30 minutes |
| `make -j4 signoff` | release 1.4 from a clean checkout: release 1.2.1's partition rebuilt and checked against runs/stage_checksums_1.2.1.txt, the partition ECO, the new top run, both configurations with `--record`, and the own checks of both levels with their bad inputs. Give it no variable on the command line, and run it from a clone at a path of 20 characters (see Open) | not run in one piece for release 1.4: its parts ran in r16, t18, s37 and s38 (runs/release_1.4.rst), about 2 h 30 min in all |
| `make eco-check-drc-area`, `make fault-eco-drc-area` | the platform's KLayout deck on every place where the ECO's partition GDS differs from release 1.2.1's, grown by 1 um and cut into 2 um tiles, against the release's same tiles; fails on any marker that the release does not have, and on a bad input (an M2 sliver) | 21 minutes for both, side by side, on r15 |
| `make eco-idle-power-compare` | the idle power by unit and class of the rebuilt release 1.2.1 and of the ECO, side by side in runs/idle_power_1.3.rst | about 30 minutes |
| `make handoff HANDOFF_CHANNEL_DIR=build/bcc_channel_eco HANDOFF_TOP_DIR=build/bcc_top_eco CHANNEL_RUN=b2 TOP_RUN=b2`, then `make eco-handoff-readback` | release 1.3's hand-off views, and their SDC read back against the ECO's sign-off runs | about 12 and 3 minutes |
| `make -j3 signoff-1.2.1 SIGNOFF_JOBS=4` | release 1.2.1 alone: both levels from a clean checkout, both whole sign-off runs with `--record`, every own check with its bad-input run, the scan shift simulations and the four-state simulation | 5 h 10 min for each of builds B and C of release 1.2.1, run side by side beside other work (the partition's flow 1 h 23 min of it) |
| `make eco-top` | the top of release 1.4: the top's own flow, synthesis to GDS, on the patched sources and the ECO partition's views, in build/bcc_top_eco, with the feed points of the drop runs | 32 minutes (run t18) |
| `make eco-src` | release 1.3's sources under build/eco/src: the released files with the patches of eco/ applied, remade when one of them changes, and their design descriptions under build/eco | under a second |
| `make ci-eco` | the patched copy's part of `make ci`: the model tests of the copy, `signoff run --only lock,design,bench` of signoff/bcc_top_eco.toml and signoff/bcc_channel_eco.toml, `make fault-eco-blank` and `make fault-eco-sweep-y` | part of `make ci`, see its time |
| `make fault-eco-blank` | the blank run on a copy whose blank registers copy the token register just ahead of the output register, which must fail | about 4 minutes |
| `make fault-eco-sweep-y` | the bench's `y_start_down` and `y_saturate` runs on a copy without eco/sweep_y_rtl.patch (release 1.3's generator), which must fail | not timed alone |
| `make idle-power-block`, `make fault-idle-power-block-bad` | idle power of the whole block from both levels' final netlists and parasitics, and the same with the full-load and flyback windows swapped, which must fail | 28 minutes for the first on t18 with b4, 26 of them building the gate-level model (4.4 GB); the second reuses the model |
| `make fault-xstate-feed-ready` | the four-state simulation on a copy whose lane 3 edge station has no reset of its ready flop, which must fail | under a minute |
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

The sweep y patches (eco/sweep_y_model.patch, eco/sweep_y_tb.patch) put the
generator's rule into the model and both benches' references, and add two
runs. `y_start_down` writes Y_START 25.5 lines lower after a frame's last
sample, where the next frame keeps the old y and the one after it moves, and
raises it and then lowers it by 36 lines during a frame's last line, where
the next frame moves, with the feed at full rate. `y_saturate` starts at 1021
lines with 10 lines a frame, so y stops at 0xFFFF. Both check every sample
and fail on release 1.3's generator (`make fault-eco-sweep-y`, in `make
ci-eco`). The model vectors are unchanged, since they exercise neither case.

On the copy the benches cover 99.5% of the lines and 98.5% of the branches
at the top (99.6% and 98.6% at the partition, s38 and s37). Mutants pass with the
survivors of release 1.2 and no others: at the top 28 of 30 and 17 of 20, at
the partition 30 of 30 and 18 of 20. No mutant of either draw lies in the
logic that the ECOs add. Four more draws of the partition (`--seed 1` to `4`)
put one mutant there, the low blank register stuck at 0, which the blank run
catches.
