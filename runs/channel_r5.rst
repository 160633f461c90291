Partition runs r5a and r5, sign-off run s8
==========================================

Run r5 is the partition of the freeze's RTL rebuilt from global route on,
with r4's placement and tree, and a hold margin of 15 ps in the global-route
repair. Run r5a, before it, tried post-route hold buffers on r4's routes.
Eight threads from the tree stage on, as before.

Post-route hold buffers (r5a)
-----------------------------

r4 missed hold by 2.5 ps at FF on one scan input
(``u_filter.high_a_s11[56]/QN`` into ``u_coef.vertical_coef[86]/SI``). On
r4's ECO database 1 endpoint lay below 2 ps, 3 below 4 ps, 7 below 5 ps and
42 below the stage's default 8 ps. The hold stage was given a margin of 5 ps
at the partition, so that 7 BUFx2 buffers went in, and two changes against
what r4's trial showed: the nets of every cell within 1 um of a new buffer in
its row and the two rows it abuts are routed again (161 nets in all), and
a stop on DRT-1231 destroys the named pin's net and starts the router again.

::

    [INFO DRT-0199]   Number of violations = 2163.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1877.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_filter.high_a_s11\[7\]$_DFF_P_/D does not have access point
    eco: route attempt 1 stopped on 1 pins without access point, their nets lose their wires too
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 70% with 3174 violations.

With 7 buffers the router found as many violations as with r4's 42 (1,877
against 1,863 after the second pass), so they do not come from the buffers.
The router reads the routed partition and routes every wire again, pass by
pass over the whole die, and the same untouched flop input lost its access
point in the third pass both times. The restart began from the full die
again and was stopped after 62 minutes in all. A post-route hold buffer in
the partition costs a full detailed route that does not converge, so the
partition keeps its routes after the ECO.

Hold margin at global route (r5)
--------------------------------

The miss came from routing. At global route r4 read the path at +8.2 ps and
routed at -2.5 ps, 10.7 ps lower, while the earlier stages' margin was 10 ps.
The partition's global-route repair now keeps 15 ps. A trial from r4's tree
at four threads gave the same figures as r5 at eight:

=======================================  ==========  ==========
after repair at global route             r4          r5
=======================================  ==========  ==========
setup at SS, ps                          -1.1        +0.1
hold at SS, ps                           +17.2       +22.5
hold at FF, ps                           +8.2        +14.7
hold buffers in the stage                293         283
=======================================  ==========  ==========

The rest of r5 follows r4's flow. The ECO swapped 156 cells one flavour
faster for setup and 13 one slower for hold, and the hold stage found one
endpoint within its 5 ps margin and left it, as the partition keeps its
routes.

.. list-table::
   :header-rows: 1

   * - step (r5)
     - slow setup WNS ps
     - slow hold ps
     - fast hold ps
     - note
   * - after repair at global route
     - +0.1
     - +22.5
     - +14.7
     - overflow 0
   * - detailed route, extracted
     - +2.8
     - +4.5
     - +4.1
     - 0 router violations
   * - post-route ECO and final
     - +10.6
     - +18.9
     - +4.1
     - 156 cells one flavour faster, 13 one slower

The worst fast-corner hold fell from +14.7 ps at global route to +4.1 ps
routed, as r4's fell from +8.2 to -2.5 ps, so the 15 ps margin leaves 4.1 ps
after routing.

``make signoff`` from a clean checkout
--------------------------------------

The same commit (6b2c1d0) was checked out afresh and built with
``make -j3 signoff SIGNOFF_JOBS=4``, which builds the partition from its RTL
and runs its whole sign-off with ``--record`` (run s8) while the top is
built. The partition came out the same as in the working build: both
``final.v`` files are identical, and every stage's timing summary repeats
exactly. The
top did not finish in that run, see below.

Sign-off s8
-----------

=============================  ==========================================  ==========================================
check                          s6b (r4)                                    s8 (r5, clean checkout)
=============================  ==========================================  ==========================================
setup, worst                   +10.5 ps                                    +15.3 ps at SS (``feed_valid``)
hold, worst                    -2.5 ps at FF on one scan input             +1.6 ps at FF (``feed_valid`` into
                                                                           ``u_writer.head_sof``)
port skew                      30.4 ps                                     30.7 ps at SS (limit 50)
clock slew at TT               57.1 ps                                     58.1 ps (limit 60)
IR drop, VDD / VSS             0.61% / 0.54%                               0.59% / 0.54% (limit 1.0%)
mutants                        one survivor (``map_done``)                 one survivor (``map_done``)
DRC, LVS, routing, grid        pass                                        pass
verdict                        SIGNOFF OPEN (slack)                        SIGNOFF PASS
=============================  ==========================================  ==========================================

The verdict line::

    SIGNOFF PASS bcc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run --release`` on the working build's r5 (same netlist, its own
``--out``) passes too::

    SIGNOFF PASS bcc_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks on r5
----------------

=========================================  ==================  ==================
check                                      r4                  r5
=========================================  ==================  ==================
clock tree, skew at SS                     139.4 ps            137.4 ps
clock tree, insertion at SS                572.1 ps            569.7 ps
idle power, blanked frame                  10.4%               10.4%
idle power, flyback                        22.6%               22.7%
scan shift simulation                      pass                pass, 2 chains of 5,641 flops
floorplan                                  pass                pass
=========================================  ==================  ==================

The tree figures of r5 come from ``make clock-breakdown BREAKDOWN_RUN=r5``,
which reads the same arrivals as the own clock-tree check. That check
itself needs the top's build and was not run on r5. The tree is r4's, so the
own limits (skew 60 ps, insertion 450 ps) stay missed.

A third attempt at the partition's tree
---------------------------------------

r4's tree puts 10 to 13 stages between the clock port and a register, 90% of
it cell delay: a trunk of six to eight BUFx12 ahead of the first clock
gates, then the gate and one or two more buffers. The latest registers are
the ring's line addresses behind their gates (13 stages), the earliest the
filter's horizontal pipeline (10 stages). Two trials on r4's placement built
the tree only and read it with placement parasitics (trials c4 and c5): the
same tree again, and the same tree with every clock buffer, pad buffer and
clock gate in LVT.

==================================  ==================  ==================
tree stage, placement parasitics    c4 (r4's tree)      c5 (LVT tree)
==================================  ==================  ==================
skew at SS                          131.9 ps            119.4 ps
insertion at SS                     606.2 ps            492.6 ps
skew at FF                          69.6 ps             77.8 ps
insertion at FF                     311.5 ps            287.6 ps
==================================  ==================  ==================

LVT takes a fifth off every stage, so insertion falls by 114 ps, but the
skew falls by only 12 ps at SS and rises at FF, and both own limits stay
missed (routed r4 read 34 ps less insertion than its tree stage). The
flyback's power, already over its limit, would also carry the LVT cells'
leakage, which was not measured, so the trial was not adopted. What is left of the skew is the
number of stages, which only a tree built without the builder's shared
delay-buffer trunk can reduce.

Not run
-------

The own clock-tree, flat timing and bus plan checks need a top built on
r5's views, which this session did not complete (runs/top_t8.rst). The
hand-off views were not rewritten from r5.
