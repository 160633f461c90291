Release 1.4 build and sign-off: runs r16, b4, t18, s37 to s39
==============================================================

Release 1.4 was built in one clean clone at /work/bcc-release-14 (a path of
20 characters, the build folder a link, the shell's environment, no variable
on make's command line). The clone was started at 56cbf80 and moved forward
with ``git pull`` as the release's commits landed. Every stage is stamped by
the content of its inputs, so only what a commit changed was redone.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - r16
     - ``make -j4 release-start-channel eco-channel-views``, started at 21:41 on 56cbf80
     - release 1.2.1's partition rebuilt, 17 stage files equal runs/stage_checksums_1.2.1.txt
   * - b4
     - the partition ECO inside r16
     - 41 cells added (4 SDFHx1, 20 AND2x2, 4 AOI22x1, 13 small gates), scan chain 1 from 2,842 to 2,846 flops, LEF as released (212 pins)
   * - t18
     - ``make -j4 eco-top`` at dc84b5a, 00:58 to 01:30
     - the top's flow on the patched sources and b4's views; 0 router violations, flow setup +29.9 ps at SS, hold +9.8 ps at FF
   * - s37
     - ``make -j4 signoff-bcc_channel_eco`` at 6bfc6cb (``--record``)
     - SIGNOFF PASS, 30 passed, setup +5.986 ps, hold +5.438 ps, figures as release 1.3's
   * - s38
     - ``signoff run signoff/bcc_top_eco.toml --record -j 4`` at 9d99897
     - SIGNOFF PASS, 29 passed, setup +29.869 ps at SS, hold +14.594 ps at FF; frozen N/A, since the top is a new run
   * - s39
     - ``signoff run signoff/bcc_channel_eco.toml --release`` into its own folder
     - SIGNOFF PASS, 31 passed
   * - s40
     - ``signoff run signoff/bcc_top_eco.toml --release`` into its own folder, at 2d0d91f
     - SIGNOFF PASS, 30 passed, ``record`` 25 of 25 against s38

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

Own checks on b4 and t18
------------------------

``make -j3 eco-top-flat-gds idle-power-block eco-check-idle-power
eco-check-clock-tree eco-check-bus-plan eco-check-flat-timing eco-check-slvt
eco-check-channels eco-scan-sim eco-xstate-sim check-floorplan`` at
9d99897. Every check passed except the block's idle power, where make
stopped. Flat timing across both levels, from the check's table:

========  ======  =========  =========
corner    mode    setup ps   hold ps
========  ======  =========  =========
slow      func    +9.0       +26.7
slow      shift   +942.2     +26.7
typical   func    +151.7     +16.3
fast      func    +211.6     +5.4
fast      shift   +969.4     +5.4
========  ======  =========  =========

The block's idle power (``make idle-power-block``, model built in 1,540 s,
4.4 GB) came out as follows::

    level    full mW  blank mW  flyback mW  blank of full  flyback of full
    bcc_top  3.019    1.316     3.001       43.61%         99.39%
    u_ch0    11.486   1.143     1.721       9.95%          14.98%
    u_ch1    12.003   1.144     1.746       9.53%          14.55%
    u_ch2    11.850   1.143     1.764       9.64%          14.89%
    u_ch3    12.226   1.143     1.751       9.35%          14.32%
    block    50.584   5.889     9.982       11.64%         19.73%
    FAIL idle_power bcc_top block: full 50.584 mW, blank 11.64%, flyback 19.73% (limit 15%)

``make idle-power-block-breakdown`` split the top's 3.001 mW in the
flyback by unit: the edge stations 1.199 mW, the clock trunk 0.638 mW, the
spine stations 0.454 mW, the output registers 0.246 mW, the generator
0.143 mW and the AXI side 0.190 mW. Clock tree buffers take 1.329 mW of it,
and the stations' data and logic 1.01 mW. The feed runs in the flyback as at
full load, so the stations' share does not fall, and no gate stops the top's
tree. The item is listed in signoff/pending.

``make -j3 -k eco-faults`` then ran every bad input: floorplan, SLVT,
channel widths, partition clock tree, bus plan, flat timing, partition and
block idle power, scan shift, four-state (a register without reset, and
``feed_ready[3]`` unknown), the warp row swap, the ECO's LEF, the blank run
and both sweep y runs each failed as expected. ``fault-handoff-eco-copy``
passed its bad input, because it looks for a copied top, which release 1.4
has not, and it was taken out of the release's faults.

``make eco-check-drc-area`` found the 18 new markers of release 1.3 in the
ECO's 488 tiles, none of a judged rule. ``make handoff`` wrote the views of
b4 and t18, and ``make eco-handoff-readback`` read their SDC back within
0.6 ps of s37 and s38 at every corner and mode.
