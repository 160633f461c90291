Release 1.3 layout ECO of the partition: run b1
===============================================

Run b1 is the layout ECO of CH_CTRL.BLANK (see *Catshark-BCC design plan*,
section Release 1.3: channel blank by ECO) on the routed partition of
release 1.2.1, a release build of commit 96ee9a1 in build/bcc_channel.
Every stamp of that build matched the flow, so make took it as up to date
and rebuilt none of it. The stage was brought up in several make calls with
the fixes below in between. A clean ``make eco-channel-views`` of commit
dd36a36 into an empty folder then took 24 min 51 s on 8 threads, beside
other layout runs on the same machine, and wrote the same netlist and DEF.

=================================  ==========
session                            minutes
=================================  ==========
patched synthesis                  0.9
cells                              1.6
placement and global route         1.0
detailed route, one attempt        14.1
timing on extracted parasitics     2.3
fill, netlist, DEF, parasitics     2.4
GDS                                0.2
views, three corners               2.5
=================================  ==========

The ECO adds the change by hand from the patch of the RTL. The patched RTL
is synthesized too, and the cells stage takes the names of the four new
registers from that netlist and checks that each is clocked there like its
reference register. No other register of the patched netlist is new or
missing.

New cells
---------

================  =====  ===========================================  ===========  ============
group             cells  contents                                     x um         y um
================  =====  ===========================================  ===========  ============
CH_CTRL.BLANK     11     ``u_config.blank``, address 0 decode, write  92.3-102.0   77.5-106.1
                         and hold terms, reset gate, read-back AO21
token register    4      ``token_blank``, load and hold terms, reset  93.9-97.3    132.8-143.1
                         gate
blank registers   10     ``blank_low``, ``blank_high``, first         91.0-98.9    143.1-169.3
                         position terms, reset gates, a buffer each
zeroing gates     16     AND2x2 ahead of each ``out_sample`` input    98.8-100.3   143.9-155.0
================  =====  ===========================================  ===========  ============

By kind: 4 SDFHx1, 20 AND2x2, 4 AOI22x1, 2 AND5x1, 2 AND3x1, 2 NOR2x1,
2 BUFx2, and one each of NOR3x1, NAND3x1, AO21x1, INVx1 and OR2x2, all RVT.
Each blank register's QN carries its own hold term and the next scan input,
so its eight zeroing gates hang on a buffer and no new net has more than 8
loads. Every cell lies in filler sites next to the cells that it joins,
which are the configuration registers, the position input register and the
output register at the spine side. runs/bcc_channel_eco.png shows them.

::

    eco: 41 cells placed, 0 with fewer than two free sites aside, farthest 1.5 um from its target
    eco: 189 filler cells removed
    eco: 0 cells resized, 189 filler cells removed and 30 added

Clocks, reset and scan
----------------------

Each new flop is on the nearest leaf with room of the branch that clocks its
reference register, with the same gates above it at the same depth.
``blank`` sits beside ``y_shift``, which synthesis leaves on the free clock
(synchronous reset over the enable, so no clock gate), as it does
``blank`` in the patched netlist. The ungated ``control_clk`` leaves near
the output register are full, so ``blank_high`` takes the nearest one with
room, 44 um north, and leans halfway towards it.

==============  ========================  ===========  ==============================
register        leaf (sinks after)        reference    chain 1, inserted ahead of
==============  ========================  ===========  ==============================
u_config.blank  ``clock_leaf_392`` (8)    y_shift[0]   ``u_warp_row.row_dx[71]``
token_blank     ``clock_leaf_750`` (5)    pos_line_s1  ``pos_end_s1`` (same leaf)
blank_low       ``clock_leaf_753`` (8)    out_sol      ``stage_valid[15]`` (same leaf)
blank_high      ``clock_leaf_826`` (8)    out_sol      ``token_end_late[13]`` (same leaf)
==============  ========================  ===========  ==============================

The reset gates take ``rst_n`` from the nearest buffered point of its tree.
Chain 1 grows from 2,842 to 2,846 flops, and ``make eco-channel-scan``
passes on the final database. It writes its chain table (0xb1a and 0xb1e)
from the chains that it traces, and it fails as expected on the same
netlist with two flops swapped (``make fault-eco-channel-scan``)::

    chain  flops checked wrong unknown  result
        0   2842      68     0       0  pass
        1   2846      64     0       0  pass
    scan-sim bcc_channel: PASS, 2 chains, 5688 flops

Routing
-------

The 90 nets on the new cells were unrouted (49 of them released nets whose
pins changed) and routed globally in incremental mode. The detailed route
converged in its first attempt, in 13.5 minutes, with no stop on
DRT-1231::

    [INFO DRT-0199]   Number of violations = 208.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    eco: route attempt 1 ends with 0 router violations
    eco: 94 nets with new wires against the release: 41 new, 49 touched, 4 others

The router moved 4 untouched nets beside the new cells (``_29686_``,
``net10826``, ``net13093``, ``row_dx[200]``).

Timing
------

Figures of the flow's own extraction, on the release's SPEF before and on
the ECO's after. Touched paths are the worst through the driver of each
net that the ECO connects.

==================================  ==================  ==========
figure                              release (before)    run b1
==================================  ==================  ==========
setup at SS, whole partition        +1.8 ps             +2.1 ps
hold at FF, whole partition         +5.4 ps             +5.4 ps
hold at SS, whole partition         +36.1 ps            +26.7 ps
setup at SS, touched paths          +39.6 ps (34 nets)  +9.0 ps (86 nets)
hold at FF, touched paths           +19.2 ps            +13.8 ps
standard-cell area                  13,048 um2          13,053 um2
==================================  ==================  ==========

The worst touched path now runs from ``u_config.address_q[3]`` through the
read-back gate into ``cfg_rdata[4]``. It had 53.4 ps before and keeps
9.0 ps, so no cell was resized. The worst touched hold is the scan input of
``u_config.blank``.

Views
-----

The three timing views are written one corner a session, and the abstract's
pins and outline equal the release's (``make fault-eco-lef`` shows the
comparison failing on a pin shape moved)::

    views_slow slow setup_worst_ps 9.0 setup_tns_ps 0.0 hold_worst_ps 26.4 hold_tns_ps 0.0
    views_typical typical setup_worst_ps 85.8 setup_tns_ps 0.0 hold_worst_ps 14.6 hold_tns_ps 0.0
    views_fast fast setup_worst_ps 111.1 setup_tns_ps 0.0 hold_worst_ps 5.4 hold_tns_ps 0.0
    lef: PASS, outline 111.456 BY 216 and 212 pins as released

Faults on the way
-----------------

The first placement stopped because the incremental global route saves no
guide for a net whose pins share one routing cell (10 of the new nets),
where a full route gives such a net its cell on M1 to M3. The placement
stage now gives them those guides.

The first final stage read its own SPEF with 186 warnings (STA-1648 and
STA-1650, instances and nets not found) and was killed twice in
``report_cell_usage``. In a fresh session we found the cause: after the fill,
seven instances of the placed database could no longer be found by name.
The placement stage had locked every start cell and unlocked them after
placing, fillers already destroyed among them, so it wrote into freed
slots, and the next cells created there broke the name lookup. Destroyed
fillers now leave the locked list first, and the final stage fails if any
instance is not found by its name. The rebuilt final stage read its SPEF
with no warning.

A later detailed-route attempt was killed when memory ran out beside three
other routing sessions, and was run again.

Sign-off
--------

``make eco-channel-signoff`` runs the released configuration with the ECO's
limits and signoff/bcc_channel_eco.layout.toml, each set of checks with its
own ``--out``. Timing and layout passed in 29 minutes. ``frozen`` failed at
first only because its ``except`` also listed filler cells, which the freeze
leaves out anyway (``2 frozen.except names that match no change``). With
those names gone, ``frozen``, ``placement`` and ``goals`` pass. ``equiv``
proves the final netlist equal to the patched synthesis (with ``scan_en`` at
0), and ``structure`` and ``crossings`` pass as well.

=====================  =====================  ==========
figure                 release 1.2 (run s15)  run b1
=====================  =====================  ==========
setup at SS            +3.9 ps                +6.0 ps
hold at FF             +5.5 ps                +5.4 ps
clock slew at TT       32.6 ps                35.3 ps
router violations      0                      0
=====================  =====================  ==========

The freeze counts 41 cells added, none moved, removed or resized, and 94
nets rerouted, within the goals of 64 and 200. The static drop is 0.54%
against the partition's 1.0%.

The own checks ran on run b1 too. The clock tree passes with 46.9 ps of skew
and 283.1 ps of insertion at SS (run r8: 47.9 ps and 283.6 ps). Idle power
passes, but with less margin than the release, measured on the same
workload, because the new flops add sequential and clock power in the
flyback (``blank`` and ``token_blank`` sit on the free clock).

==========================  ===================  ==========
idle power, typical corner  release 1.2.1 build  run b1
==========================  ===================  ==========
full load                   11.474 mW            11.486 mW
blanked frame               1.140 mW, 9.9%       1.143 mW, 10.0%
flyback                     1.717 mW, 14.96%     1.721 mW, 14.98%
flyback margin to 15%       0.004 mW             0.002 mW
==========================  ===================  ==========

Not run
-------

The ECO's bench and gate simulation belong to its own sign-off
configuration and were not run on this database here, and neither was
``rtl``, since the configuration that ran names the released RTL. DRC and
LVS were not run. Flat timing, the bus plan and the top's sign-off on the
new views were not run, and the flat GDS was not merged with the new
partition.
