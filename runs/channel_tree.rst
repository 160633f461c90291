Partition clock tree of a fixed depth, runs f0 and f1 at the tree stage
=======================================================================

The partition's tree is now built by ``flow/backend/clock_tree.tcl``, which
``flow/backend/cts.tcl`` sources in place of the stock builder, the SRAM
gates hung afterwards and the branch balance by delay buffers. From the
clock pin an H-tree of equal BUFx12f buffers (a root at the pin, two nodes a
quarter of the height above and below the middle, four nodes an eighth
further out) reaches 16 taps in two columns of eight over the logic area
east of the macro columns. Below its tap every clock pin passes three
cells: a gate near the root or a buffer in its place, a leaf gate or a
buffer in its place, and a leaf buffer. Every cell drives at most eight
pins, so each register and SRAM clock pin sits seven cells below the port.

Gates are told apart by what they drive. A gate that drives other gates is
a gate near the root, one that drives an SRAM clock pin is an SRAM gate and
sits at the leaf-gate depth with a BUFx12f leaf buffer in front of its
macro, and any other gate is a leaf gate. A gate with sinks in several
clusters is copied per cluster, each copy on the same enable and test
enable nets. A small gate whose clusters fit under one copy within 30 um
goes whole to one tap, and no cluster spans a macro column. The script
stops on any other cell on the clock network and on a clock pin behind more
than two gates, so it takes the netlist with the new gates near the root
as well as release 1.1's.

The cells are then sized, with no delay buffers. Every cell below the taps
is grown until its edge is 60 ps or less at SS, and the three levels are
then moved a size at a time towards the mean arrival of all clock pins,
from RVT at the slow end of each ladder to SLVT at the fast end. The clock
cells are LVT. ``scan_en`` loses the placement's 176 repair buffers and
gets a planned tree of four levels (leaf buffers for up to 24 pins, upper
buffers for up to eight), which the timing repair leaves as it is.

Runs
----

Both runs start from the release's placement (``3_place.odb`` and the
stages before it from the clean build of s11 and s12, commit 82be2b8) and
run ``make channel-cts BACKEND_THREADS=4``. The stamps of every stage up to
placement matched, so only the tree stage ran. f0 is the first version
(40 ps edges, BUFx16f taps, LVT sizes only, small gates split at tap
borders), which is the one in the flow and in run r6 (runs/channel_r6.rst),
since r6 was placed and routed while f1 was being tried. f1 (60 ps edges,
equal BUFx12f trunk and taps, RVT and SLVT ends of the size ladders, small
gates whole at one tap) was not carried into the flow. w0 is r5's own tree
stage, from the same placement, estimated again with the same scripts.

::

    cts: 5658 clock pins, gates near the root 2, leaf gates 359, SRAM gates 17
    cts: 839 leaf buffers, 464 leaf gates or buffers, 80 gates near the root or buffers, 115 gate copies
    cts: trunk of 7 buffers, 20 tap buffers at 16 taps
    cts: scan_en reaches 6134 pins through 4 buffer levels, 176 placement buffers removed
    cts: clock pins 253.5 to 323.9 ps, mean 286.0 ps at the slow corner before the balance
    cts: balance round 1, 457 cells resized, clock pins 261.5 to 303.2 ps, mean 286.4 ps
    4_1_cts slow setup_worst_ps -0.6 setup_tns_ps -1.2 hold_worst_ps 27.0 hold_tns_ps 0.0
    4_1_cts fast setup_worst_ps 149.0 setup_tns_ps 0.0 hold_worst_ps 10.0 hold_tns_ps 0.0
    4_2_shift slow setup_worst_ps 3149.0 setup_tns_ps 0.0 hold_worst_ps 32.2 hold_tns_ps 0.0
    4_2_shift fast setup_worst_ps 3294.6 setup_tns_ps 0.0 hold_worst_ps 11.8 hold_tns_ps 0.0
    [INFO RSZ-0032] Inserted 263 hold buffers.

The tree figures come from ``scripts/checks/check_clock_tree.py --corners
slow fast --modes func`` on an estimate folder written from ``4_cts.odb``
by ``scripts/power/placed_views.tcl`` (placement parasitics, the slow and
fast files linked to the one estimate), so all of them are estimates.

======================================  ===========  ===========  ===========
tree stage                              w0           f0           f1
======================================  ===========  ===========  ===========
insertion at SS                         606.2 ps     294.8 ps     303.2 ps
skew at SS                              131.9 ps     56.0 ps      41.7 ps
insertion at FF                         311.5 ps     177.9 ps     178.4 ps
skew at FF                              69.6 ps      35.1 ps      28.0 ps
worst clock slew at SS                  87.7 ps      71.9 ps      71.9 ps
stages to a clock pin                   10 to 13     7            7
delay buffers                           55           0            0
gate copies                             0            154          115
setup at SS after repair                -2.0 ps      -0.3 ps      -0.6 ps
hold at SS / FF after repair            +19.5 /      +34.3 /      +27.0 /
                                        +5.0 ps      +9.8 ps      +10.0 ps
hold buffers in the stage               2,129        not counted  263
======================================  ===========  ===========  ===========

Both runs meet the partition's own limits (60 ps, 450 ps) and the
architecture's 330 ps inside the partition at SS. The worst slew is the
root's input, which the port's BUFx2 drives. The worst register clock pin
sees 60.2 ps.

Arrival by branch kind
----------------------

``make clock-breakdown BREAKDOWN_FROM=build/estimate/f1`` on the same
estimate. Every registered port is either ungated or behind a leaf gate,
and all 175 ungated registers are port registers.

==========================================  =====  ======  =============  ======  =======  =======
branch kind (f1)                            pins   stages  SS mean (min   SS cell SS wire  FF mean
                                                           to max) ps     ps      ps       ps
==========================================  =====  ======  =============  ======  =======  =======
ungated, all port registers                 175    7       287.1 (284.5   238.1   49.0     167.4
                                                           to 293.4)
behind a leaf gate                          3,030  7       286.5 (261.5   238.6   47.9     166.0
                                                           to 303.2)
behind a gate near the root and a leaf      2,174  7       286.0 (271.0   237.4   48.6     166.6
gate                                                       to 301.6)
SRAM clock pins behind their SRAM gates     17     7       283.1 (271.3   230.1   53.0     166.7
                                                           to 294.3)
port registers behind a leaf gate           262    7       288.8 (283.7   242.3   46.4     166.4
                                                           to 293.9)
==========================================  =====  ======  =============  ======  =======  =======

In w0 the same kinds spread from 526.7 to 551.8 ps in their means at SS,
with 10.7 to 13.0 stages. Here the means lie within 6 ps of each other.
The trunk's four buffers and their 140 um of wire to each tap take 162.8 ps
of the 286.4 ps mean at SS, and the three levels below the taps 123.6 ps.
The early tail (261.5 ps) is a leaf gate with a single leaf buffer for two
to four registers, already at the slowest step of its ladder. The late tail
(301.5 ps and over) is the warp row's gates near the root, whose copies
each drive up to eight leaf gates, and one branch of ``u_warp``.

Power by window
---------------

``make idle-power-breakdown CHANNEL_FINAL_DIR=build/estimate/RUN`` at the
typical corner, as in ``runs/idle_power_tree.rst``. w0 repeats that
record's figures.

===========================  ========  ========  ========
window, mW (share)           w0        f0        f1
===========================  ========  ========  ========
full load                    12.498    11.286    11.072
blank frame                  1.313     1.443     1.277
                             (10.5%)   (12.8%)   (11.5%)
line flyback                 2.831     2.770     2.596
                             (22.7%)   (24.5%)   (23.4%)
tree and gates, full load    3.081     1.967     1.744
tree and gates, blank        0.993     1.138     0.971
tree and gates, flyback      1.325     1.287     1.105
===========================  ========  ========  ========

The tree takes 1.34 mW off full load and 0.22 mW off the flyback. The
flyback's share still rises, from 22.7% to 23.4%, because full load falls
further. In f1's flyback the trunk and taps draw 0.38 mW and the buffers in
place of gates 0.42 mW. These run in every window, since release 1.1 has
only two gates near the root, so 42 buffers at that level feed 185 leaf and
SRAM gates whose clock pins (2 fF each) never stop. The gates near the root
now being added to the RTL take the place of most of those buffers and stop
with their branches. The rest of the flyback is the warp row build and the
ring's refill, as before.

Findings on the way
-------------------

* Before ``set_propagated_clock``, the arrivals that OpenSTA reports on
  clock pins leave out the wires, which made the first trials look 60 to
  100 ps faster than they were. The script sets the clock propagated
  before its first estimate.
* After ``swapMaster`` the timer keeps the old pin loads on the driving net
  until ``estimate_parasitics`` runs again, so a cell that grows looks
  faster while it slows its neighbours. Every sizing pass estimates the
  parasitics first.
* With RVT clock cells the same tree came out about 80 ps later at SS
  (376 ps against 295 ps in a trial), over the 330 ps budget.
* On a placed database with a buffer put in front of one register's clock
  pin, the stage stops with ``[FLOW ERROR] clock reaches
  stray_clock_buffer/A, which is neither a gate nor a clock pin``.

The tree stage takes about 20 minutes at four threads, most of it in the
balance passes with both corners loaded.

Not run
-------

* Neither f0 nor f1 on this placement was routed or signed off. All
  figures above are estimates on placement parasitics at the tree stage.
  f0's tree on the new RTL was routed and signed off as run r6
  (runs/channel_r6.rst), and f1 has run only here.
* Equivalence of f1's netlist with gate copies was not run. The workload
  test of the bench passed on f1's netlist (``BENCH PASS``) inside the
  idle-power run, at one seed and without delays. r6's netlist with f0's
  copies passed sign-off's ``equiv`` check.
* The clock-tree check's shift mode and typical corner.
* Clock gate sizing by the old 80 ps rule is folded into the drive step
  (60 ps for every cell below the taps).

The picture ``runs/bcc_channel_clock_tree.png`` is drawn from r6's
``4_cts.odb`` (f0's tree on the new RTL) by ``make channel-clock-picture``.
