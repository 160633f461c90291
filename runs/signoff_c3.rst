Release 1.2.1: two clean builds of commit 96ee9a1 (runs r9, t14 and r10, t15)
==============================================================================

Release 1.2's build did not repeat. Two clean ``make -j3 signoff
SIGNOFF_JOBS=4`` runs of commit d152f81, each from its own empty build
folder, gave equal databases through placement (3_place.odb and the route
guides had equal checksums), but their tree-stage and global-route databases
differed although every figure of those stages was equal. From detailed
routing on everything moved: the partition's first routing iteration ended
with 1,606 and 1,640 violations, its sign-off setup at SS was +11.3 and
+9.6 ps (release 1.2: +3.9 ps), and the top's hold at FF before its hold
stage was +9.3 ps in release 1.2 and -2.0 ps in the second build. There the
top's hold stage put 2 buffers in, stopped once on DRT-1231 at
``g_feed_spine[2].u_station.skid_beat[44]$_DFF_P_/SI``, unrouted that net,
routed again in the same session and ended with 317 violations, so make
stopped at build/bcc_top/5_4_hold.odb.

Diagnosis
---------

The first database that differed was the tree stage's, whose inputs were
equal, and the stage's own figures (clock pins, skew, repair counts, slack)
were equal too. A database that differs with equal content points at order:
OpenROAD keeps some of its sets and maps ordered by memory address, so a
session that the kernel gives other addresses (address-space randomization)
can create, visit and write the same cells and nets in another order. Later
stages read that order, and detailed routing, which routes nets in the order
it finds them, gives another layout from it.

Every OpenROAD stage of both levels now runs under ``setarch
--addr-no-randomize`` (commit 96ee9a1), at the thread counts that the
makefiles already pinned. The router's own settings and its thread count
were left as they were.

The hold stage's second attempt ran in the session whose router had just
stopped on DRT-1231, and we take the router's state after a stop to be the
cause of its 317 violations. That build's databases were not kept, so this
was not reproduced. Each attempt now runs in a session of its own from the
database that the buffer session wrote, with the nets of stopped pins and of
violations unrouted as well, up to four attempts. Each new buffer also keeps two
free sites on either side (``set_placement_padding``), so that it cannot take
the last access point of a neighbour's pin. The stop that the demonstration
below met was not of that kind: the pin lay 53 um from the nearest new
buffer, on a net that the stage had not touched, so only the retry in a
fresh session mends it.

Margins. The top's global-route repair keeps 40 ps of hold instead of 25,
since detailed routing took 15.7 and 27.0 ps from the 25 ps in the two
builds of release 1.2. The post-route swaps work within 18 ps of a hold
miss instead of 12. The partition's global-route margin stays at 15 ps
(doc/plan.rst, Hold margins of the repairs).

The two builds
--------------

Both builds ran from clean clones of commit 96ee9a1, each with an empty
build folder and an empty HOME, side by side on the 15 cores from 02:32,
beside other work. Run B made partition run r9, top run t14 and sign-off runs
s19 (partition) and s20 (top); run C made r10, t15, s21 and s22.

Stage checksums (``scripts/flow/stage_checksums.py``) of the two builds:

=====================  ===================  ===================
stage                  partition            top
=====================  ===================  ===================
synthesis to 3_place   equal                equal
4_cts.odb              equal                equal
5_1_global.odb         equal                differs (see below)
5_1_route.guide        equal                equal
5_2_route.odb          equal                equal
5_3_eco.odb            equal                equal
=====================  ===================  ===================

Detailed routing repeated. Both partitions' routers counted 8,200, 892, 375,
3 and 0 violations in their iterations, and both tops' 1,748, 169, 111, 4 and
0. The top's 5_1_global.odb of the two builds differed in 32 bytes of length,
while its DEF, its route guides (written by the stage and read from the
database net by net) and every figure of the stage were equal, and the
routed databases were equal again, so the difference lies in a part of the
database that detailed routing does not read. It was not traced further.

Partition, runs r9 and r10
--------------------------

======================================  ============  ===========
stage                                   setup at SS   hold at FF
======================================  ============  ===========
placement (ideal clocks)                -80.4 ps      not timed
tree stage, before repair               -141.1 ps     -25.9 ps
tree stage, after repair                -18.2 ps      +9.8 ps
global route, after repair              +0.1 ps       +15.0 ps
detailed route (0 violations)           -6.1 ps       +4.9 ps
after the ECO                           +5.7 ps       +5.4 ps
final, flow's own timing                +1.8 ps       +5.4 ps
sign-off (s19, s21)                     +6.0 ps       +5.4 ps
======================================  ============  ===========

The tree stage's log matches r8's but for the balance, whose clock pins end at
243.2 to 307.9 ps (r8: 308.2 ps). The post-route ECO:

::

    eco: clock round 0: registers 225.5 to 295.0 ps, mean 261.8 ps, 104 clock cells swapped
    eco: clock round 1: registers 233.9 to 288.6 ps, mean 262.0 ps, 20 clock cells swapped
    eco: clock round 2: registers 234.9 to 283.1 ps, mean 262.1 ps, 0 clock cells swapped
    eco: 74 cells swapped faster for setup, 0 taken back for hold
    eco: 19 swaps taken back for setup
    eco: 202 data cells swapped slower for hold

The wider swap margin swapped 202 data cells slower (r8: 26 within 12 ps),
but the worst hold endpoint stayed at +5.4 ps: it is
``u_ring.u_line[6].u_even.u_ram``'s write enable from
``u_ring.u_line[6].write_even_q``, behind RVT hold buffers that no swap can
slow. The worst setup at sign-off is again ``rst_n`` into a ring line
register (``u_ring.u_line[6].write_odd_q``).

Both partition sign-offs give SIGNOFF PASS (28 passed; lock, frozen,
antenna, rebuilt, levels and record not applicable) and equal figures, run
time aside. Idle power, own check on the final netlist, the same in both:

::

    PASS idle_power bcc_channel: full 11.474 mW, blank 9.9%, flyback 15.0% (limit 15%)

The flyback draws 1.717 mW of 11.474 mW, 14.96%, against release 1.2's
1.717 mW of 11.473 mW. No hold buffer was added in the partition.

Top, runs t14 and t15
---------------------

The top is built on r9's views (t15 on r10's, which are equal). The tree
stage's log:

::

    cts: round 2: clk 1519 registers 619.1 to 656.0 ps (target 636.2 ps), axi 191 registers 559.9 to 584.5 ps (target 575.8 ps), 0 pads
    cts: final: top registers 533.2 to 653.4 ps, partition registers 531.7 to 642.6 ps, skew 39.7 ps (38.2 ps with the partitions +2 ps)
    cts: AXI round 2, clk registers to 653.4 ps, AXI registers to 647.3 ps, 0 pads

======================================  ============  ===========
stage                                   setup at SS   hold at FF
======================================  ============  ===========
tree stage, before repair               -58.2 ps      -52.1 ps
tree stage, after repair                +4.6 ps       +10.0 ps
global route, before repair             -16.5 ps      +8.3 ps
global route, after repair (40 ps)      +1.7 ps       +38.8 ps
detailed route (0 violations)           +5.9 ps       +24.3 ps
after the ECO, final                    +25.6 ps      +24.3 ps
sign-off (s20, s22)                     +29.1 ps      +24.3 ps
======================================  ============  ===========

The global-route repair put in 381 and then 860 hold buffers to reach its
40 ps, and detailed routing took 14.5 ps of it. The hold stage found no
endpoint below 0 ps and placed no buffer. The top has 12,673 cells (t13:
10,463), and its own cells draw 3.03 mW at TT in sign-off's power estimate
(t13: 2.9 mW) of 228.3 mW for the block.

Both top sign-offs give SIGNOFF PASS (28 passed; lock, frozen, antenna,
rebuilt, faults and record not applicable) with equal figures, run time
aside. lock is not applicable in these clean clones, which have no lock
folder beside them; the release runs below ran it.

Own checks in both builds, each also failing on its bad input:

::

    PASS bus_plan 5 buses routed, worst setup 40.1 ps, worst hold 24.3 ps
    PASS clock_tree bcc_channel
    PASS clock_tree bcc_top
    PASS flat_timing
    scan-sim bcc_channel: PASS, 2 chains, 5684 flops
    scan-sim bcc_top: PASS, 10 chains, 24446 flops
    pass slvt: 6.7% of 52178 cells (at most 28%; L 8330, R 40329, SL 3519)
    pass slvt: 1.6% of 12673 cells (at most 28%; L 2199, R 10266, SL 208)

Flat timing of t14 with r9 in every copy:

=======  =====  =========  =========
corner   mode   setup WNS  hold WNS
=======  =====  =========  =========
slow     func   +20.2 ps   +36.1 ps
fast     func   +213.4 ps  +5.4 ps
typical  func   +146.7 ps  +21.6 ps
=======  =====  =========  =========

The flat worst hold is the partition's own worst endpoint
(``u_ch1/u_ring.u_line[6].u_even.u_ram``), at the partition's own +5.4 ps.
The top's clock tree at SS: ``clk`` 537.0 to 677.7 ps (skew 57.1 ps),
``clk_axi`` 558.7 to 667.1 ps (skew 24.2 ps), worst clock edge 68.8 ps.

make ended with exit code 0 in both builds, at 07:42 (B) and 07:41 (C),
5 h 10 min after they started side by side beside other runs.

The hold stage with buffers
---------------------------

Neither build's hold stage placed a buffer, so the stage was run on copies
of r9's and t14's 5_3_eco.odb (runs h1 and h2) with its buffer margin raised, with the
stage's own scripts and settings otherwise:

=========  ======  ===========  =========  ==========================================  ==========
level      margin  endpoints    nets       route attempts                              violations
                   (buffers)    rerouted
=========  ======  ===========  =========  ==========================================  ==========
partition  12 ps   20 (20)      410        1: 1,371, 48, 23, 0                         0
top        30 ps   12 (12)      188        1: stopped on DRT-1231; 2: 546, 297, 297, 0  0
=========  ======  ===========  =========  ==========================================  ==========

The top's first attempt stopped as release 1.2's build had:

::

    [ERROR DRT-1231] Pin g_feed_edge\[3\].u_station.skid_beat\[56\]$_DFF_P_/D does not have access point
    eco: route attempt 1 stopped on 1 pins without access point

That flip-flop lies 53 um from the nearest new buffer, and its net was not
among the 188. The second attempt, in a fresh session from the buffer
session's database with that net unrouted as well, ended with no violation.
A first try of the top's run was killed by the kernel for memory beside
four other routing and sign-off runs and was started again. The routed
copies were not timed again, and they are not part of any release.

Not run
-------

* The top's global-route database that differed between the builds was not
  traced to the part of the file that differs.
* DRC ran on the windows that sign-off drew, and the flat GDS had no DRC or
  LVS run of its own.
* Detailed routing was not repeated with address randomization on, so it
  is not known whether the router itself, given equal inputs, differed in
  release 1.2's builds, or only its inputs did.

Release runs
------------

``signoff run --release`` ran at both levels on build B from a checkout
beside the locked files, so that ``lock`` was compared (doc/release.rst has
the commands and commits):

::

    SIGNOFF PASS bcc_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
