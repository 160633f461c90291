Top runs t9a to t9c on the partition's r5 views
===============================================

Run t8 stopped in global route, where hold repair on 975 endpoints, the worst
of them the feed inputs of lane 2, did not finish (top_t8.rst). The runs here
find why the tree stage left those inputs to global route, fix it in the tree
stage (``flow/top/cts.tcl``), and route the top on the views of partition run
r5. All start from t8's placement, which the changes don't touch. t9a, t9b and
t9c are trials outside make, t9b at eight threads and t9c at four; t9 is the
make build of t9b's flow at eight threads.

Why the feed inputs reached global route unbuffered
---------------------------------------------------

The tree stage ends with a crossing step: every register that a port or a
partition output feeds directly gets buffers until its hold slack reaches
45 ps, since those paths move most between global and detailed routing. It
told a port start from a register start by the start pin's cell, and a
top-level port's pin yields the cell of its first load, here a top buffer or
register. Every port path was taken for a top register's and skipped, so t8's
89 crossing buffers all went to partition outputs. Read on t8's tree-stage
database, the path of t8's worst miss::

    feed_data[135] -> g_feed_edge[2].u_station.skid_beat[7]/D
    placement parasitics  +1.4 ps at SS, +10.9 ps at FF
    global route          -13.2 ps at SS

with one hold buffer from the tree stage's own repair, whose 10 ps margin it
met against the reference register of that session (``u_cfg_bridge.cfg_req[2]``
at 720.4 ps). A new session picks the register nearest the mean again,
``g_feed_edge[3].u_station.skid_beat[16]`` at 709.9 ps, and the same path
loses those 10 ps before global route takes its own.

Why global route's repair stalled
---------------------------------

With port starts included (trial t9a), 1,047 buffers went ahead of 553
registers at the registers' own places, and global route began at -1.9 ps
(FF) with 634 endpoints under its 25 ps margin. Its repair again did not
finish a single step: a stack sample showed every step inside the global
router's incremental update (``updateDirtyRoutes``, maze routing and
congestion rip-up). The stations' registers line the partitions' edges,
where the top has only M7 above the partition beside them, and four buffers
at each register filled that column. t7, with three buffers on the same
input, repaired 1,047 endpoints there in under four minutes. Running the
repair after a fresh legalization, or with no critical-net share in the
router, changed nothing: neither finished its first step before it was
stopped, after about five and three minutes.

What changed
------------

* A port start is told by the pin itself.
* Buffers go one a round and each round measures again, up to six, since a
  BUFx2 gives about 10 ps at FF and 30 ps at SS and the port paths miss at SS
  first.
* They stand 12 um further into the spine than the register.
* A register with less than 40 ps of setup slack gets none: the AXI inputs
  went to -8.6 ps setup at SS without this guard.
* (t9c) The tree stage's electrical repair keeps every wire under 100 um, see
  the routed slew below.

Figures
-------

=====================================  ===========  ===========  ===========
                                       t9a          t9b, t9      t9c
=====================================  ===========  ===========  ===========
crossing buffers (registers)           1,047 (553)  805 (553)    808 (540)
tree stage, setup SS / hold FF (ps)    -8.6 / 10.1  +2.0 / 10.1  -0.5 / 10.1
global route in, hold SS / FF (ps)     +1.6 / -1.9  +6.9 / +5.1  +27.0 / +5.3
endpoints under 25 ps at global route  634          644          613
global-route stage                     stopped      6 min        4 min
repaired, setup SS / hold FF (ps)      not reached  +3.4 / 25.0  +2.7 / 23.7
overflow                               not reached  0            0
router violations                      not routed   0 (t9)       0
pins over the slew limit after ECO     not routed   14 (t9)      0
final, setup SS / hold FF (ps)         not routed   +28.1 / 8.7  +27.9 / 18.4
=====================================  ===========  ===========  ===========

Run t9 (make build of t9b) routed with no router violation. Its ECO stage left
14 pins over the 320 ps slew limit, and sign-off (run so_t9 below) reads the
same. They sit on feed nets of 150 to 160 um from a BUFx12f repeater to a
crossing buffer and the station's logic, for example ``net810`` from
``wire813`` (151 um tall): 374 ps at SS on ``crossing_hold_1274500/A``. Global
route's slew repair, with its 15% margin on global-route parasitics, passed
them. t9c lets no wire run longer than 100 um in the tree stage, which put
485 repeaters on 428 nets.

t9c's ECO stage printed -1,457.5 ps of setup at SS in its own summary after
its five setup swaps. The next session, reading the same database and the
same SPEF, times it at +27.9 ps, and so did a session of its own on the
ECO's database with that SPEF (worst path
``u_axi_regs.lines[7]`` to the gate of ``u_sweep_gen.u_capture_gate``,
+27.9 ps). The figure is the ECO session's timing after ``swapMaster`` on
cells whose nets carry read SPEF, not the layout's; its cause was not found,
and the stage's decisions after the swaps rest on the same session.

Sign-off preview so_t9
----------------------

``signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views
--out <folder of its own>`` on t9, without ``--record``, in the working build,
which holds no partition run of its own on r5's GDS::

    SIGNOFF FAIL bcc_top (not signed off): 27 passed; failed: electrical, record; open: levels;
    not applicable: frozen, antenna, rebuilt, faults

``slack`` passed all 30 items (both modes, three corners), and so did DRC
(264 of 1,316 windows), LVS, IR, the bench, gate-level simulation and the
mutants. ``electrical`` failed on the 14 slew pins above. ``record`` failed on
the top's power (2.75 mW, the top's own cells alone with no partition run to
count, against 231.45 mW recorded) and wire length (172,110 um against
162,720 um recorded), both of which a recorded run writes anew. ``levels``
stays open without a partition run on the same GDS, which the clean
checkout's ``make signoff`` makes.

Not run here: the top's own checks and flat timing on t9 or t10; they run in
the clean checkout's ``make signoff``.

The clean checkout's ``make signoff`` rebuilt t10 with the same
``final.odb`` and signed it off in run s12 on partition run s11, with every
own check on t10 run there (runs/signoff_clean.rst).
