Clean sign-off, runs s11 and s12
================================

Both levels rebuilt from a clean checkout of commit 82be2b8 by one
``make -j3 signoff SIGNOFF_JOBS=4``, on a newly installed build machine with
an empty build folder. The flow's stages ran at their pinned thread counts
(4 before the clock tree, 8 after), so the layouts are those of the recorded
runs r5 and t10.

Build
-----

=====================================  ==============  ==================================
step                                   wall time       result
=====================================  ==============  ==================================
partition, synthesis to placement      13 min          as r5
partition, tree stage and hold shift   5 min           as r5
partition, global and detailed route   95 min          81 min of it detailed routing
partition, ECO, GDS and three views    9 min           ``final.odb`` sha256 58b070d5...
partition sign-off, ``--record`` (s11) 39 min          SIGNOFF PASS
top, synthesis to flat GDS             30 min          ``final.odb`` sha256 83091f9c..., as t10
top sign-off, ``--record`` (s12)       73 min          SIGNOFF PASS
whole ``make signoff``                 3 h 50 min      22:56 to 02:46, no target failed
=====================================  ==============  ==================================

The top's ``final.odb`` has the same hash as the working build's t10 and as
the four-thread trial t9c. Partition and top ran side by side with the own
checks under ``make -j3``, so the step times overlap.

Verdicts
--------

::

    SIGNOFF PASS bcc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check passes on the partition run of the same build
(``build/signoff/bcc_channel/report.json says PASS``). ``record`` is not
applicable in a recorded run, which writes runs/signoff.csv. The partition's
figures in that file did not change, and the top's were written anew from
s12 (last from s7b on partition r4).

======================================  =========================================  =========================================
figure                                  s11, ``bcc_channel`` (r5)                  s12, ``bcc_top`` (t10)
======================================  =========================================  =========================================
setup, worst at SS                      +15.3 ps, ``feed_valid`` to a clock gate   +27.9 ps, ``u_axi_regs.lines[7]`` to the
                                                                                   capture clock gate
hold, worst at FF                       +1.6 ps, ``feed_valid`` to                 +18.4 ps, a feed station's scan input
                                        ``u_writer.head_sof``                      (``g_feed_edge[2]``)
port skew at SS                         30.7 ps (limit 50)                         25.3 ps ``clk``, 15.6 ps ``clk_axi``
mean clock arrival, SS / TT / FF        466.7 / 325.0 / 243.7 ps                   ``clk`` 734.4 / 535.0 / 418.1 ps,
                                                                                   ``clk_axi`` 863.8 / 625.2 / 486.1 ps
clock slew at TT                        58.1 ps (limit 60)                         38.2 ps
worst data slew at SS                   299.2 ps (limit 320)                       299.9 ps
static IR drop, VDD / VSS               0.59% / 0.54% (share 1.0%)                 0.96% / 1.78% (share 2.0%)
power at the workload, TT (est.)        57.17 mW, 44.76 mW of it macros            231.54 mW, 2.84 mW of it the top's cells
mutants, all / control                  30 of 30 / 19 of 20                        29 of 30 / 18 of 20
DRC windows                             53 of 264, 0 judged markers                264 of 1,316, 0 judged markers
router violations                       0                                          0
wire length                             318,091 um                                 170,265 um
======================================  =========================================  =========================================

Own checks
----------

All run by the same ``make signoff``, each with its bad-input run, which
failed as expected every time.

=========================================  ==========================================  ============
check                                      result                                      verdict
=========================================  ==========================================  ============
floorplan                                  every rule met                              pass
SLVT share, final netlists                 partition 6.5% of 53,006, top 0.5%          pass
channels between partitions                8.64 um (limit 10)                          pass
bus plan                                   5 buses, worst setup 38.0 ps, hold 19.2 ps  pass
flat timing, t10 with r5 in every copy     setup +18.9 ps at SS, hold +6.6 ps at FF    pass
scan shift, partition final netlist        2 chains, 5,641 flops                       pass
scan shift, top final netlist              10 chains, 24,267 flops                     pass
four-state reset simulation                no control output unknown                   pass
clock tree, partition                      skew 137.4 ps, insertion 569.7 ps at SS     open (pending)
clock tree, top                            insertion 841.6 ps ``clk``, 937.0 ps        open (pending)
                                           ``clk_axi`` at SS; skew 86.0 ps (met)
idle power                                 blanked frame 10.4%, flyback 22.7%          open (pending)
=========================================  ==========================================  ============

The open own checks report their misses and let the run go on, because
each stands in signoff/pending with its cause and the attempts made.

Release runs
------------

``signoff run --release`` on the same build, each with its own ``--out``,
after the recorded runs had written runs/signoff.csv::

    signoff run signoff/bcc_channel.toml --release -j 6
    SIGNOFF PASS bcc_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views --release -j 12
    SIGNOFF PASS bcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off and excerpts
---------------------

``make handoff CHANNEL_RUN=r5 TOP_RUN=t10`` wrote the 20 hand-off files and
their manifest from this build in 9 minutes. The manifest names commit
82be2b8 with local changes, which are the generated runs/ files of this
build (the top's placement picture and the flat timing excerpts).
``make flat-timing-excerpts TOP_RUN=t10 CHANNEL_RUN=r5`` wrote
runs/flat_timing.rst from the same build.

Earlier tries
-------------

Run s9 was the partition's record run of an earlier clean ``make signoff``
of commit 20b43ab (same flow and RTL), which passed with the same figures.
Run s10, that build's top record run, was stopped by a machine stop before
it reported, and the machine's build folders were lost with it, so the
whole build was made again here.

Not run
-------

DRC outside the sampled windows, and DRC or LVS of the flat GDS on its own.
The CI run (``.ci/run`` on a clean clone of commit be94b85 with HOME unset)
passed in 823 s on the same machine.
