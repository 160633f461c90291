Idle power with a lighter clock tree, estimate at the tree stage
================================================================

The routed partition of run r5 draws 22.7% of full load in the line flyback
against the specification's 15%. Two RTL trials came before this one
(runs/idle_power_gates.rst): unit gates near the clock root, which reached
19.8% as an estimate, and a narrow serial multiply-add for the warp row,
which was taken back on setup. This third attempt goes after the clock tree
itself, which runs in every window. None of it is adopted, and the flyback
stays over its limit.

Where r5's flyback goes
-----------------------

``make idle-power-breakdown`` on r5 from the clean build of s11 (82be2b8)
gives 2.817 mW in the flyback against 12.407 mW at full load and 1.289 mW
in the blanked frame, at the typical corner.

===========  =====  =====  ==========  =====  =====  ======
unit         tree   gates  clock pins  data   total  share
===========  =====  =====  ==========  =====  =====  ======
u_warp_row   0.253  0.024  0.207       0.493  0.977  34.7%
u_ring       0.206  0.019  0.085       0.330  0.639  22.7%
trunk        0.590  0.000  0.023       0.000  0.613  21.8%
u_writer     0.051  0.005  0.087       0.096  0.239  8.5%
bcc_channel  0.110  0.011  0.083       0.004  0.208  7.4%
other units  0.011  0.008  0.040       0.083  0.141  5.0%
all          1.220  0.066  0.526       1.005  2.817  100.0%
===========  =====  =====  ==========  =====  =====  ======

Power in mW. The tree's own cells draw 1.220 mW of the 2.817. Two parts of
it are the tree builder's and not the design's:

* The builder balances branches with chains of BUFx12, its characterization
  buffer. r5 has 55 of these delay buffers, and they draw 0.433 mW in every
  window, mostly their own internal power, since they sit above every gate.
* The builder puts a tree of its own behind every clock gate, a BUFx12 and
  two leaf buffers even for a gate of two registers. r5 has 325 such small
  trees, about 1,000 of its 1,540 clock buffers.

The ring's refill moves the write data through 839 placement buffers to all
eight lines' ``write_data_q`` registers, which draw 0.219 mW of the ring's
0.317 mW of logic.

The changes
-----------

Both are edits of the tree stage (``flow/backend/cts.tcl``) after the
builder and before the branch balance:

* Word gates drive their registers. A gate whose subtree holds only
  buffers, at most 20 sinks and a span of 30 um loses the subtree, and the
  gate drive step sizes it for the load.
* Small delay buffers. A builder delay buffer that drives a single load
  becomes a BUFx4, which draws about a third of a BUFx12's power, and the
  branch balance sets the branches again.

The timing repair that ends the stage failed after the first edit, which
destroys the builder's buffers (``RSZ`` crashed in ``repairDriver``, then
``ORD-2018``), so for the trials it runs in a session of its own on the
written database. That split alone costs timing: the control run ``wc``,
which has neither edit, repairs to -38.7 ps of setup and -33.3 ps of hold at
SS, where the one-session stage gives -2.0 and +19.5 ps. The timing of the
split runs is read against ``wc``, and ``w3`` repeats ``w2`` in one session.
The edits are kept as ``runs/idle_power_tree.patch`` against 82be2b8, with
``GATE_WORD_SINKS=0`` and ``SMALL_DELAY_BUFFERS=0`` turning them off, and
w3's one-session form as ``runs/small_delay_buffers.patch``.

Results
-------

Every run starts from a placement of the clean build's flow, the frozen RTL
from r5's placement and the gated RTL from the earlier trial's, and runs
the tree stage at eight threads (w2 at four). w1 and v1 ran with
``SMALL_DELAY_BUFFERS=0``, w2 and v3 with ``GATE_WORD_SINKS=0``, and wc with
both. w0 is the clean build's own tree stage and v0 the earlier trial's. The
idle-power check ran on each tree-stage database with placement parasitics
(``scripts/power/placed_views.tcl``), so every figure is an estimate. On
r5's own tree stage the estimate gives 22.7%, as the routed run does.

===  ======  =================  =======  =====  =======  =============  =============
run  RTL     tree edits         full     blank  flyback  delay buffers  clock buffers
===  ======  =================  =======  =====  =======  =============  =============
w0   frozen  none (r5's stage)  12.498   10.5%  22.7%    55             1,452
w1   frozen  word gates         12.081   11.3%  23.6%    57             515
w2   frozen  small delays       12.327   9.5%   21.7%    51             1,452
w3   frozen  small delays       12.336   9.5%   21.8%    51             1,452
v0   gated   none               12.872   8.9%   19.8%    93             1,499
v1   gated   word gates         12.427   9.4%   20.4%    95             542
v2   gated   both               12.195   8.4%   19.5%    92             542
v3   gated   small delays       12.643   7.9%   18.8%    90             1,499
===  ======  =================  =======  =====  =======  =============  =============

Full load in mW at the typical corner.

Removing the word gates' trees takes 0.42 mW off full load and nothing off
the flyback (w0 to w1, tree 2.972 to 2.558 mW at full load, 1.259 to 1.257 mW
in the flyback), because those gates are closed in the idle windows anyway.
The share rises, so that edit works against the limit. The small delay
buffers take 0.155 mW off the flyback and 0.17 mW off full load (w0 to w2),
and on the gated RTL they bring the flyback to 18.8% (v3), the best figure
so far. v3 still draws 2.383 mW in the flyback where 15% of its full load
allows 1.896 mW.

The tree itself, by the own clock-tree check's measure on the same
databases (func mode, placement parasitics):

============================  =========  =========  =========  =========
tree stage                    w0         w1         w2, w3     v3
============================  =========  =========  =========  =========
skew at SS                    131.9 ps   153.7 ps   102.9 ps   129.7 ps
insertion at SS               606.2 ps   628.1 ps   595.0 ps   643.1 ps
skew at FF                    69.6 ps    83.8 ps    53.9 ps    64.5 ps
insertion at FF               311.5 ps   325.7 ps   302.7 ps   325.9 ps
worst clock slew at SS        87.7 ps    190.8 ps   83.2 ps    99.0 ps
============================  =========  =========  =========  =========

The small delay buffers also narrow the skew by 29 ps at SS and bring it
under 60 ps at FF. The word gates make it worse and leave the SRAM gates'
clock pins with slews up to 191 ps, which was not looked into further.

Timing after the repair, SS worst setup and hold, with FF hold:

===  ==============  =======  ================
run  session         setup    hold SS / FF
===  ==============  =======  ================
w0   one             -2.0     +19.5 / +5.0
wc   split           -38.7    -33.3 / -29.3
w1   split           -57.9    -59.5 / -56.5
w2   split           -68.8    -35.8 / -31.7
w3   one             0.0      +18.9 / +4.0
v0   one             -11.8    +13.9 / +9.8
v3   split           -71.1    -35.8 / -42.9
===  ==============  =======  ================

Most of the loss comes from the split session itself: w3 is w2's tree
repaired in one session and closes as well as w0. The word gates cost hold
on top of that (w1 against wc). The small delay buffers are therefore the
one edit worth carrying into the flow, in one session
(``runs/small_delay_buffers.patch``). With the frozen RTL they take the
flyback from 22.7% to 21.8% and the partition's skew from 131.9 to 102.9 ps
at SS at the tree stage, which meets neither own limit. They are not in the
flow, since the signed-off layouts would have to be rebuilt and signed off
again.

Routed w3
---------

w3's tree was routed with the flow of 82be2b8 (global and detailed route,
post-route ECO, finishing) to see what the tree-stage figures become. It is
not signed off and none of it is used.

==========================================  ==================  ==================
routed partition, flow's own figures        r5 (s11 build)      w3
==========================================  ==================  ==================
setup at SS                                 +10.6 ps            +2.8 ps
hold at SS / FF                             +18.9 / +4.1 ps     +21.2 / -0.2 ps
electrical misses after the ECO             0                   17 (``scan_en``)
clock tree skew at SS / TT / FF             137.4 / 95.3 /      121.7 / 85.5 /
                                            70.9 ps             65.2 ps
clock tree insertion at SS                  569.7 ps            563.5 ps
worst clock pin slew at SS                  77.0 ps             73.3 ps
idle power, blanked frame / flyback         10.4% / 22.7%       9.5% / 22.0%
==========================================  ==================  ==================

The skew gains 15.7 ps at SS of the 29 ps seen at the tree stage, and both
own clock-tree limits stay missed. The flyback draws 2.697 mW against
12.274 mW at full load, 0.12 mW less than r5, of which the 51 delay buffers
now draw 0.291 mW against r5's 0.433 mW. The routed w3 also leaves one hold miss
of 0.2 ps at FF and 17 slew misses of up to 4.8 ps against 320 ps on
``scan_en`` pins in the warp row and the configuration block, which the ECO
stage did not repair, so the edit needs more than the patch before it can
be carried into the flow.

Why the flyback stays over
--------------------------

In v3 the flyback still holds the warp row's build (0.797 mW), the ring's
refill (0.643 mW), the trunk (0.465 mW, of it 0.268 mW in the 90 delay
buffers that the gated RTL's deeper branches need) and the writer
(0.252 mW). The plan builds the warp row in the flyback, so that the first
positions of a line meet the new row, and the build alone is 6.3% of full
load. The refill runs whenever the feed does, and the tree's trunk runs in
every window. Together they leave 3.8 points over the limit at the best
estimate, and the remaining levers are in the RTL: write data that reaches
only the line being written (at most the 0.22 mW that r5's
839 write-data buffers draw) and a cheaper build of the row.
Neither was made.

Not run
-------

* No sign-off run of any of these trees, and no routed run except w3's.
* The gated RTL is the earlier trial's, with its own bench, coverage and
  mutant runs (runs/idle_power_gates.rst). Equivalence was not run.
* The idle windows of one seed only, at the typical corner, as in the check.
* The shift mode of the clock-tree check, whose estimate folders lack the
  SRAM clock buffers' parasitics (the SPEF writer's escaped names), so the
  check's own verdict on these folders fails for that reason too.

How it was made
---------------

The flow edits are applied with ``git apply runs/idle_power_tree.patch``
(and the gated RTL with ``runs/idle_power_gates.patch``), a build folder is
seeded with the clean build's stages up to ``3_place.odb``, and
``make channel-cts`` runs the tree stage. ``placed_views.tcl`` writes the
estimate folder, and ``make idle-power-breakdown CHANNEL_FINAL_DIR=...`` and
``scripts/checks/check_clock_tree.py --corners slow fast --modes func`` read
it.
