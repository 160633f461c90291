Release 1.4 build and sign-off: runs r16, b4, t18, s37 to s39
==============================================================

Release 1.4 was built in one clean clone at /work/bcc-release-14 (a path of
20 characters, the build folder a link, the shell's environment, no variable
on make's command line). The clone was started at 56cbf80 and moved forward
with ``git pull`` as the release's commits landed. Every stage is stamped by
the content of its inputs, so only what a commit changed was redone.

==========  ==============================================  ===============================================
run         what                                            result
==========  ==============================================  ===============================================
r16         ``make -j4 release-start-channel                release 1.2.1's partition rebuilt, 17 stage
            eco-channel-views``, 21:41 to about 23:10       files equal runs/stage_checksums_1.2.1.txt
b4          the partition ECO inside r16                    41 cells added (4 SDFHx1, 20 AND2x2, 4 AOI22x1,
                                                            13 small gates), scan chain 1 from 2,842 to
                                                            2,846 flops, LEF as released (212 pins)
t18         ``make -j4 eco-top`` at dc84b5a, 00:58 to 01:30  the top's flow on the patched sources and b4's
                                                            views; 0 router violations, flow setup +29.9 ps
                                                            at SS, hold +9.8 ps at FF
s37         ``make -j4 signoff-bcc_channel_eco`` at         SIGNOFF PASS, 30 passed, setup +5.986 ps,
            6bfc6cb (``--record``)                          hold +5.438 ps, figures as release 1.3's
s38         ``signoff run signoff/bcc_top_eco.toml          SIGNOFF PASS, 29 passed, setup +29.869 ps at SS, hold +14.594 ps at FF; frozen N/A, since the top is a new run
            --record -j 4`` at 9d99897
s39         ``signoff run signoff/bcc_channel_eco.toml      SIGNOFF PASS, 31 passed
            --release`` into its own folder
==========  ==============================================  ===============================================

The top run, stage by stage (the flow's own figures, slow and fast corners):

===============  ==============  ==============  ==============  ==============
stage            setup SS ps     hold SS ps      setup FF ps     hold FF ps
===============  ==============  ==============  ==============  ==============
4_1_cts          +0.3            +35.1           +201.7          +9.9
5_1_global       -21.8           +32.2           +227.9          +6.4
5_1_repaired     +0.9            +67.4           +239.6          +38.1
5_3_before       +22.6           +38.6           +243.5          +6.5
5_3_eco          +29.9           +38.6           +243.5          +9.8
6_final          +29.9           +38.6           +243.5          +9.8
===============  ==============  ==============  ==============  ==============

Global route repaired -197.9 ps of TNS at SS to none, detailed routing left
no violation, and the post-route ECO swapped 2 cells faster for setup and 19
slower for hold. No hold buffer was needed after routing.

Synthesis of the top, released RTL against release 1.4's (slow-corner
Liberty, the flow's synthesis script):

==============  ==========  ============  ============  ==========  =========
netlist         cells       area um2      flops         ICG         sweep gen
==============  ==========  ============  ============  ==========  =========
release 1.2.1   5,674       810.5         1,710         38          807 cells
release 1.4     5,690       816.2         1,726         39          823 cells
==============  ==========  ============  ============  ==========  =========

The release 1.2.1 figures come from a synthesis of the released top RTL run
by hand in a scratch folder with the same script and views, for this table
only.
