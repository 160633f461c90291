Release 1.3 sign-off: runs r13, d1 to d4, s25 to s36, r14, r15
==============================================================

The first runs here bring up ``make signoff`` for release 1.3
(mk/eco_signoff.mk, mk/eco_top.mk) on build B of release 1.2.1. Run r14 is
the release run, with its sign-off runs s28 to s33. Run r15 rebuilt the
same commit on a new machine for the top's ``--release`` run (s35), since
the machine of r14 was shut down while s33 ran.

==========  ======================================  ==========================================
run         what                                    result
==========  ======================================  ==========================================
r13         ``make -j4 signoff SIGNOFF_JOBS=4``     stopped after 74 min at the start check:
            from a clean clone of f56ea7d in        the rebuilt partition differs from release
            /work/r13, empty build folder and       1.2.1 from 4_cts.odb on
            empty HOME, environment cleared
s25         ``signoff run                           29 passed, ``record`` failed (run without
            signoff/bcc_channel_eco.toml``, whole,  ``--record``, so no row); lock N/A (no lock
            on build B's partition and ECO run b1   beside this checkout)
s26         ``signoff run signoff/bcc_top_eco.toml  21 checks passed, ``frozen`` stopped;
            --only`` all but drc, coverage,         stopped by hand after 23 min, when its
            mutants, faults and record, on build    database was rewritten
            B's top and the ECO views of run b1
s27         ``--only frozen,goals`` of              frozen 28 of 28, goals on the ECO's
            bcc_top_eco on the rewritten top        figures pass
            database
==========  ======================================  ==========================================

Run r13: the rebuilt partition is not release 1.2.1's
-----------------------------------------------------

The start check did what it is for. It compared the rebuilt partition with
runs/stage_checksums_1.2.1.txt and stopped make before the ECO::

    FAIL stage_checksums bcc_channel 4_cts.odb: differs from runs/stage_checksums_1.2.1.txt
    ... (5_1_global.odb, 5_2_route.odb, 5_3_named.odb, 5_3_eco.odb, 5_4_hold.odb, final.odb, final.v, final.def)
    make: *** [mk/eco_signoff.mk:22: release-start-channel] Error 1

Synthesis through placement (3_place.odb) are equal. 4_cts.odb has the same
length as build B's with about 1.8 million bytes in other places, and every
figure of the tree stage and of global routing is equal, which is the
pattern of an order that follows memory addresses. Detailed routing then
went another way, and the final layout differs while it still meets timing.

=================================  ============  ============
flow figure, bcc_channel           build B       r13
=================================  ============  ============
5_1_repaired, setup SS / hold FF   +0.1 / +15.0  +0.1 / +15.0
detailed route violations          8200, 892,    8370, 834,
                                   375, 3, 0     371, 8, 0
5_3_before, setup SS               -6.1          -3.3
6_final, setup SS / hold FF        +1.8 / +5.4   +17.3 / +5.3
=================================  ============  ============

Builds B and C, which were equal, ran with the full environment from
clones at paths of equal length (/var/cache/bcc/src_b and src_c). Run r13
ran from /work/r13 under ``env -i`` with five variables. Address-space
randomization was off in all three, so the addresses that the orders follow
still depend on the checkout's path or the environment. This is inferred
and not traced. Release 1.2.1 therefore repeats exactly only in a checkout
at the same path with the same environment, which doc/plan.rst, section
Repeatable builds, did not say.

Probes d1 to d4: the path and the environment
---------------------------------------------

Each probe ran the partition's tree stage alone (``make -j4
build/bcc_channel/4_cts.odb``) in a fresh clone of 96ee9a1 whose build
folder held copies of build B's databases and stamps through placement, so
make redid only the two tree sessions. The four ran side by side from
15:35. The checksum is of 4_1_cts.odb, the first session's database.

=====  ==========================  ===========================  ================
probe  checkout (path length)      environment                  4_1_cts.odb
=====  ==========================  ===========================  ================
d1     /var/cache/bcc/src_d (20)   the shell's, 39 variables    88b7a2664c1068e6
d2     /var/cache/bcc/src_e (20)   ``env -i``, 5 variables      f860ae6037ec58a0
d3     /work/x13 (9)               the shell's, 39 variables    881803db339885a4
d4     /work/x14 (9)               ``env -i``, 5 variables      db99bc24359e8323
B      /var/cache/bcc/src_b (20)   the shell's, HOME elsewhere   88b7a2664c1068e6
r13    /work/r13 (9)               ``env -i``, 5 variables      db092cc9bba9bd65
=====  ==========================  ===========================  ================

Only d1 equals build B. The path's length and the environment's size each
change the database, and r13 and d4 differ from each other in the length of
HOME alone. Every probe's log and figures are equal, as in r13. With
address-space randomization off the heap starts at one address, so what
moves the tool's objects is what it stores before them. It copies the
environment and the normalized paths of the scripts that it reads, so
their lengths shift every later block. B's HOME and make arguments differed
from d1's and the database did not, so a small change can fall within the
allocator's rounding. This is the cause as far as these probes show it; the
containers themselves were not traced.

Run s25: the ECO's partition
----------------------------

Every check that judges the design passed on the ECO's partition, and the
only failure is ``record``, since the run was not recorded::

    error run: runs/signoff.csv has no row for bcc_channel_eco: run once with --record, and commit it
    SIGNOFF FAIL bcc_channel_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, levels

Among them bench (15 runs on the patched copy), gatesim, coverage (lines
99.6%, branches 98.6%), mutants, equiv, rtl, lvs, drc, frozen, goals,
electrical (the fanout split of review E2), power and ir. Setup at SS
+5.986 ps, hold at FF +5.438 ps; the whole run took 49 minutes at ``-j 4``.
The fault ``eco_pin_moved`` failed the LEF comparison as it must.

Runs s26 and s27: the top on the ECO's partition
------------------------------------------------

In s26 the top's database was a byte copy of release 1.2.1's, and
``frozen`` refused it::

    ERROR frozen       0 of 1 items passed, 37 s
            error run: frozen.start is the final layout itself

Before it was stopped, s26 passed size, structure, design, equiv, crossings,
rtl, placement, parasitics, electrical, slack (30 of 30), corners, grid,
exceptions, clocks, constrained, sdc, macros, lvs, routing, bench (15 runs
on the patched copy) and power, with the top timed on the ECO partition's
views. ``levels`` had not run yet, and would have failed on s25's unrecorded
verdict. The top's ECO stage now reads release 1.2.1's DEF on the ECO
partition's abstract and writes that as the database (flow/eco/top_db.tcl).
In s27 ``frozen`` compares it with release 1.2.1's final database and finds
no change in ports, netlist, clock tree, placement, base layers, pins, pin
order, outline or any of the 20 layers, and the four goals (nothing added,
moved, removed or rerouted) pass.

Run r14: the release run of commit d7a62e4
------------------------------------------

``make -j4 signoff`` from a clean clone of d7a62e4 at /work/bcc-release-13
(a path of 20 characters, as build B's), its build folder a link to an
empty /var/cache/bcc/build_13, under the shell's environment, from 15:57:47
to 20:23:57, ``make exit 0``. The start checks, as make printed them::

    PASS stage_checksums: 17 stage files equal runs/stage_checksums_1.2.1.txt
    PASS stage_checksums: 16 stage files equal runs/stage_checksums_1.2.1.txt

The ECO at the partition (b2) printed the same lines as b1 (runs/eco_channel.rst)
and wrote the same netlist, DEF and database, byte for byte::

    eco: 41 cells added: 4 SDFHx1_ASAP7_75t_R, 2 AND5x1_ASAP7_75t_R, 1 NOR3x1_ASAP7_75t_R, ...
    eco: scan chain 1: 2842 flops, now 2846
    eco: 41 cells placed, 0 with fewer than two free sites aside, farthest 1.5 um from its target
    eco: route attempt 1 ends with 0 router violations
    eco: eco_final touched paths over 86 nets, setup_worst_ps 9.0 at slow, hold_worst_ps 13.8 at fast
    eco: 0 cells resized, 189 filler cells removed and 30 added
    eco: 94 nets with new wires against the release: 41 new, 49 touched, 4 others
    lef: PASS, outline 111.456 BY 216 and 212 pins as released
    [bcc_top eco] synth: equal to the released netlist

Sign-off runs, each from the checkout's root (s28 to s31 started by make,
s32 and s33 by hand after make ended, each with its own ``--out``)::

    s28  SIGNOFF PASS bcc_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    s29  SIGNOFF PASS bcc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    s30  SIGNOFF PASS bcc_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    s31  SIGNOFF PASS bcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    s32  SIGNOFF PASS bcc_channel_eco: 31 passed; not applicable: antenna, rebuilt, levels
    s33  stopped with 19 checks passed, when the machine was shut down; not ended

=============================  ===============  ===============  ===============  ===============
figure                         s30 bcc_channel  s28 ECO          s31 bcc_top      s29 ECO
=============================  ===============  ===============  ===============  ===============
setup slack at SS, ns          0.006022         0.005986         0.029084         0.029084
hold slack at FF, ns           0.005438         0.005438         0.024332         0.024332
synthesis cells                44,271           44,324           5,670            5,670
cell area, um2                 6,798.5          6,803.5          1,635.7          1,635.7
wire length, um                325,448          325,882          171,164          171,164
power at TT, mW                56.325           56.337           228.33           228.38
timed endpoints                26,290           26,306           8,398            8,398
drc, seconds                   3,349            3,787            5,735            5,656
=============================  ===============  ===============  ===============  ===============

The own checks on the ECO's databases all passed and each failed on its bad
input (make's log lines)::

    pass slvt: 6.7% of 52219 cells (at most 28%; L 8330, R 40370, SL 3519)
    PASS idle_power bcc_channel: full 11.486 mW, blank 10.0%, flyback 15.0% (limit 15%)
    PASS clock_tree bcc_channel
    PASS clock_tree bcc_top
    PASS bus_plan 5 buses routed, worst setup 40.1 ps, worst hold 24.3 ps
    PASS flat_timing
    scan-sim bcc_channel: PASS, 2 chains, 5688 flops
    scan-sim bcc_top: PASS, 10 chains, 24462 flops
    XSTATE PASS
    eco_blank: failed as expected with 'MISMATCH run blank .* with BLANK'
    eco_lef: failed as expected with 'FAIL lef: pin'

The idle-power verdict rounds the flyback: it is 1.721 of 11.486 mW, 14.98%
(runs/idle_power_1.3.rst). ``make fault-handoff-eco-copy``, added after
d7a62e4, ran on the same build after make ended and failed as expected.

Run r15: the release commit rebuilt for the release runs
--------------------------------------------------------

The machine of r14 was shut down while s33 ran, and its build folder went
with it. On the new machine, the same clone at /work/bcc-release-13,
checked out at d7a62e4, was built again into an empty folder under
/var/cache (run r15, top t17, ECO b3) by::

    make -j4 release-start-channel release-start-top eco-top signoff-bcc_channel_eco power-sources

under the shell's environment with no variable, from 21:07 to 22:44 (1 h
37 min: the partition's views at 21:50, the top at 22:19, then s34). Make exited 0::

    PASS stage_checksums: 17 stage files equal runs/stage_checksums_1.2.1.txt
    PASS stage_checksums: 16 stage files equal runs/stage_checksums_1.2.1.txt
    eco: 41 cells placed, 0 with fewer than two free sites aside, farthest 1.5 um from its target
    eco: route attempt 1 ends with 0 router violations
    eco: eco_final touched paths over 86 nets, setup_worst_ps 9.0 at slow, hold_worst_ps 13.8 at fast
    eco: 0 cells resized, 189 filler cells removed and 30 added
    eco: 94 nets with new wires against the release: 41 new, 49 touched, 4 others
    lef: PASS, outline 111.456 BY 216 and 212 pins as released
    [bcc_top eco] synth: equal to the released netlist
    s34  SIGNOFF PASS bcc_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.2.1 rebuilt exactly on the new machine too, and the ECO printed
the lines of b1 and b2. s34 (``--record``, started by make) wrote the same
22 figures as s28; its rows were not committed, since s28's stand. Then,
from the same clone moved to commit 7193b9e, which adds only records,
documents and scripts that no stage reads (the configurations are those of
d7a62e4), side by side::

    signoff run signoff/bcc_top_eco.toml --release -j 12 --out build/release_s35/bcc_top_eco
    SIGNOFF PASS bcc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

    signoff run signoff/bcc_channel_eco.toml --release -j 3 --out build/release_s36/bcc_channel_eco
    SIGNOFF PASS bcc_channel_eco: 31 passed; not applicable: antenna, rebuilt, levels

s35 took 37 minutes (drc 1,392 s on 264 of the top's 1,316 windows), with
``lock`` 3 of 3, ``frozen`` 28 of 28, ``goals`` 9 of 9, ``levels`` on s34's
report, and ``record`` 25 of 25 against s29's rows: setup +29.084 ps at SS,
hold +24.332 ps at FF, 228.38 mW at TT, as s29. s36 took 46 minutes at
``-j 3`` beside it (drc 2,596 s on 53 of the partition's 264 windows), with
``lock`` 3 of 3, ``frozen`` 7 of 7, ``goals`` 6 of 6 and ``record`` 24 of 24
against s28's rows.

DRC of the ECO's whole area
---------------------------

Sign-off's drc judges sampled windows. s34's 53 windows held 4 of the
ECO's 41 cells (their origins read against the windows' clipped GDS files).
``make -j2 eco-check-drc-area fault-eco-drc-area`` on r15's build, from the
clone at 77dea3f, 02:10 to 02:32, ran the platform's deck on every place
where the ECO's GDS differs from release 1.2.1's, and on the same tiles of
release 1.2.1::

    eco_drc_area: 2413 top-level instances and 1961 routing shapes differ; 488 tiles of 2 um cover them with 1 um around, 1952 um2
    eco_drc_area: deck markers in the clips, release 26725, ECO 26726 (clip edges and rules that stock cells break), 1188 s
    PASS eco_drc_area: no marker of a judged rule in the ECO's area that the release's layout does not have; 18 new markers of rules that sign-off's drc of this GDS lists without judging
    eco_drc_area: failed as expected with 'FAIL eco_drc_area: .* markers in the ECO'

The 18 new markers, each of a rule that s34's drc lists without judging:

==============  =====  =====================================================
rule            count  where
==============  =====  =====================================================
M1.S.2          4      inside each new SDFHx1 scan flop's cell layout
LIG.S.4-5       4      inside each new SDFHx1 scan flop's cell layout
M4.S.5          4      two rerouted M4 wire ends, at (94.07, 158.33) and
                       (93.16, 77.11) um
V5.M6.AUX.2     4      vias of rerouted wires near y = 76 um
M4.S.4          1      at (109.41, 86.66) um, near the east edge,
                       where s34 also reports it
V1.S.4          1      at (90.81, 148.93) um
==============  =====  =====================================================

The bad input, an M2 sliver 4 nm wide, gave three M2.W.1 markers, and the
check failed: ``FAIL eco_drc_area: 3 markers in the ECO's area that the
release's layout does not have, in rules that sign-off judges``. Earlier
tries of the check on the same build are not records: clips kept in their
hierarchy put markers of clipped cells in local coordinates, which then
did not match between the two layouts, and the platform's deck names
M1.S.2 wrongly (blank), which the check now reads from its description.

Not run
-------

In r14 and after it, nothing of release 1.3's sign-off was left out. The
flat GDS had no DRC or LVS run of its own. The top's own area is unchanged
by the ECO (``frozen`` on every layer), so the area check runs at the
partition only.
