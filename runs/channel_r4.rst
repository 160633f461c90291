Partition run r4 and sign-off run s6
====================================

Run r4 is the partition of the freeze's RTL rebuilt from the scan stitch on,
with a tree stage built to a breakdown of run r3's clock arrival, a buffer
at each chain end, and a post-route stage for hold buffers. Eight threads
from the tree stage on, as before.

Where r3's clock went
---------------------

Before changing the tree we split r3's routed clock arrival by the kind of
branch a sink hangs on: behind one clock gate, behind two, the port
registers with and without a gate, and the SRAM clock pins. Stages count
every cell from the clock port, gates included. The figures come from
``make clock-breakdown BREAKDOWN_FROM=... BREAKDOWN_RUN=r3``
(``scripts/flow/clock_breakdown.tcl`` on the final database and its SPEF,
one corner a session), which gives the same skew and insertion as the own
clock-tree check.

=======  ========================  =====  =======  =======  =======  ======  =======  =======  ==========
corner   branch kind               sinks  mean ps  min ps   max ps   stages  cell ps  wire ps  over +50
=======  ========================  =====  =======  =======  =======  ======  =======  =======  ==========
SS       behind one gate            3030    510.3    435.0    589.7    11.5    456.4     53.9         646
SS       behind two gates           2174    470.6    448.3    490.5    10.5    417.6     53.0           0
SS       port registers, no gate     175    564.4    557.1    575.2    15.0    520.0     44.4         175
SS       port registers, one gate    262    542.3    463.6    585.0    12.0    485.7     56.6         168
SS       SRAM clock pins              17    517.8    476.0    554.2    11.1    446.3     71.4           2
SS       all registers              5641    498.2    435.0    589.7
FF       behind one gate            3030    266.4    224.6    309.4    11.5    229.0     37.4           0
FF       behind two gates           2174    245.6    234.2    257.9    10.5    208.7     37.0           0
FF       port registers, no gate     175    295.6    289.1    304.3    15.0    267.4     28.2           0
FF       port registers, one gate    262    283.7    247.8    305.0    12.0    243.5     40.2           0
FF       SRAM clock pins              17    275.1    246.9    307.0    11.1    221.5     53.6           0
FF       all registers              5641    260.1    224.6    309.4
=======  ========================  =====  =======  =======  =======  ======  =======  =======  ==========

Cells make 90% of the arrival, so wire is not the lever. The 175 ungated
port registers sat behind a chain of eleven delay buffers (``delaybuf_50`` to
``delaybuf_60``), 15 stages in all, and arrived 66 ps after the mean. The
builder had put 61 such buffers on the branches it thought early, while the
two-level gated branches (the coefficient bank's write gate and the warp
row's gate, 2,174 registers), which it thought late, got none and came out
the earliest. Per first-level branch the registers lay within 11 to 54 ps
of each other, but the 123 branch means spread from 456 to 581 ps. A trial
showed that ``-delay_buffer_derate 0.8`` and ``-balance_levels`` (obsolete
in this build) leave the tree unchanged.

The new step
------------

The tree stage now measures each first-level branch after the builder (a
branch starts at a first-level clock gate, or at a leaf buffer of registers
without one) and moves it to the registers' mean. A late branch loses delay
buffers where every branch below the buffer is late by most of its delay,
and only where a delay buffer drives it, so that no branch's load falls back
onto the trunk. An early branch gets BUFx4 buffers behind its gate, where they
stop with the gate. A first trial that took out every delay buffer put their
loads back on the trunk nets (53 fF on one of them) and made every branch
64 ps later, so the step keeps the builder's tree and edits it.

In r4 the step took out 6 buffers and added 12. The builder's delay-buffer
tree is shared, so a late branch often shares its buffers with an early one
and keeps them.

========================  =======================  =======================
SS, routed                r3                       r4
========================  =======================  =======================
branch kind               mean (min to max) ps     mean (min to max) ps
behind one gate           510.3 (435.0 to 589.7)   505.6 (432.7 to 572.1)
behind two gates          470.6 (448.3 to 490.5)   494.5 (472.4 to 515.9)
port registers, no gate   564.4 (557.1 to 575.2)   501.2 (494.1 to 510.5)
port registers, one gate  542.3 (463.6 to 585.0)   513.0 (481.7 to 532.7)
SRAM clock pins           517.8 (476.0 to 554.2)   505.6 (487.8 to 522.1)
port registers from mean  -34.6 to +86.8           -19.8 to +31.2
========================  =======================  =======================

Flow
----

.. list-table::
   :header-rows: 1

   * - step (r4)
     - slow setup WNS ps
     - slow setup TNS ps
     - slow hold ps
     - fast hold ps
     - note
   * - placement
     - -3.4
     - -13.0
     - not timed
     - not timed
     - as r3 (a buffer now at each chain end)
   * - tree built, before repair
     - -152.0
     - -16,668.8
     - -62.6
     - -36.0
     - r3: -177.1, -141.0 and -78.2
   * - after setup and hold repair
     - -2.0
     - -2.8
     - +19.5
     - +5.0
     -
   * - after repair at global route
     - -1.1
     - -1.8
     - +17.2
     - +8.2
     - overflow 0
   * - detailed route, extracted
     - -14.7
     - -21.9
     - +4.9
     - -2.5
     - 0 router violations
   * - post-route ECO, read again
     - +10.5
     - 0
     - +20.5
     - -2.5
     - 184 cells one flavour faster, 100 one slower
   * - final
     - +10.5
     - 0
     - +20.5
     - -2.5
     - no hold buffer, see below

The ECO session's own summary after the swaps read -694 ps of setup on one
endpoint at every corner, which no fresh session of the same database shows
(the hold-buffer stage and the final stage both read +10.5 ps), so the
figures above are from fresh sessions.

The one hold miss is a scan input: ``u_filter.high_a_s11[56]/QN`` straight
into ``u_coef.vertical_coef[86]/SI``, chain neighbours on branches 49 ps apart
at FF. No Vt swap can delay a path without cells. The new post-route stage
(``flow/backend/eco_hold.tcl``) put BUFx2 buffers ahead of the 42 endpoints
within 8 ps, with a setup guard, and routed only the touched nets again:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 1917 violations.
    [INFO DRT-0267] cpu time = 01:59:51, elapsed time = 00:16:46, memory = 19251.29 (MB)
        Completing 100% with 1863 violations.
    [ERROR DRT-1231] Pin u_filter.high_a_s11\[7\]$_DFF_P_/D does not have access point

Every pass of the router covers the whole partition (16 minutes on eight
threads), the violations fell by 3% a pass, and the third stopped on a pin
that no buffer touched. The partition therefore keeps its routes
(``CHANNEL_ECO_HOLD_BUFFERS := 0``), and the miss stays open. At the top the
same stage placed one buffer and routed clean in 15 minutes (trial y).

Sign-off s6
-----------

``signoff run signoff/bcc_channel.toml --record -j 6`` on r4.

=============================  ======================================  ==========================================
check                          s4 (r3)                                 s6 (r4)
=============================  ======================================  ==========================================
setup, worst                   -3.3 ps at SS on 10 rst_n endpoints     +10.5 ps
hold, worst                    -0.5 ps at FF on one scan input         -2.5 ps at FF on the same scan input
port skew                      83.3 ps at SS (limit 50)                met
clock slew at TT               met                                     met
port buffers                   ``scan_out[0]`` without a buffer        met
DRC, LVS, routing, grid, IR    pass, IR 0.63%                          pass
gatesim, bench, coverage       pass                                    pass
mutants                        two survivors                           one survivor (``map_done``)
=============================  ======================================  ==========================================

The ``rst_n`` misses went with the port registers' late clock: their paths
had carried hold buffers for registers 66 ps after the mean.

The run's verdict line::

    SIGNOFF FAIL bcc_channel (not signed off): 26 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

It fails only on the rows for clocks and electrical that signoff/pending
still held when it started, under which nothing failed any more. The rows
are gone, and run s6b repeats the whole run with them gone.

Own checks on r4
----------------

=========================================  ==================  ==================
check                                      r3                  r4
=========================================  ==================  ==================
clock tree, skew at SS / TT / FF           154.8 / 110.1 /     139.4 / 96.7 /
                                           84.7 ps             72.3 ps
clock tree, insertion at SS                589.7 ps            572.1 ps
clock tree, worst edge at any tree pin     179.1 ps            76.5 ps
=========================================  ==================  ==================

The own limits (skew 60 ps, insertion 450 ps) are not met. What is left of
the skew is the spread inside the branches that share the builder's delay
buffers with earlier ones, and a tree 11 to 13 stages deep.
