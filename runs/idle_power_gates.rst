Idle power with gates near the root, estimate at the tree stage
================================================================

Run r3 draws 23.6% of full load in the line flyback against the
specification's 15%. Its breakdown by unit showed three parts: a trunk of
the clock tree that runs in every window (most of it the tree builder's
delay buffers), the warp row's build, and the ring's refill. The RTL now
puts the warp, the sample path (alignment and filter), the ring's read
side and the partition's own control registers on gates near the root,
and the warp row's build moves fewer registers and data pins in each cycle.

The RTL change is a trial and is not on the frozen RTL: it is kept as
``runs/idle_power_gates.patch`` (RTL and plan, against the freeze's RTL),
and none of the routed runs uses it. No routed run was made of this RTL. Both it and the frozen RTL were built
through the tree stage with the same flow, and the idle-power check ran on
each database with placement parasitics (``scripts/power/placed_views.tcl``),
so every figure below is an estimate. On the frozen RTL the estimate gives
22.7% in the flyback where the routed run r3 gives 23.6%.

==========================  ===========  ===========
tree stage, typical corner  frozen RTL   gated RTL
==========================  ===========  ===========
full load                   12.498 mW    12.872 mW
blanked frame               1.314 mW     1.143 mW
                            (10.5%)      (8.9%)
flyback                     2.832 mW     2.554 mW
                            (22.7%)      (19.8%)
builder's delay buffers     55           93
setup at SS after repair    -2.0 ps      -11.8 ps
hold at SS / FF             +19.5 ps /   +13.9 ps /
                            +5.0 ps      +9.8 ps
==========================  ===========  ===========

The flyback falls by 0.28 mW, in the partition's control registers (0.21 to
0.07 mW), the warp row (0.98 to 0.81 mW) and the trunk (0.65 to 0.56 mW).
Full load rises by 0.37 mW, because the builder balances the new two-level
branches with 38 more delay buffers. Against the frozen RTL's full load the
flyback would be 20.4%, so part of the lower share comes from the higher
full load.

A first try gave each component of the warp row a lane with one 17 x 8
multiply-add over two cycles. It missed setup at SS by 279 ps after the
tree stage (a byte multiply and a 34-bit add in one cycle), and the warp
row's flyback power stayed at 0.84 mW, because its logic rose by as much as
its clock fell. It was taken back.

What is still open:

* The flyback stays over the limit, by about 0.6 mW at this full load.
* The builder's latency balancing puts 93 delay buffers on the tree, which
  draw about 0.42 mW in each idle window. With ``-no_insertion_delay`` on
  the builder, the tree stage's own branch balance added 338 buffers behind
  the gates and moved the registers' mean arrival to 775 ps, so that option
  needs a tree stage of its own before it can serve.
* The ring's refill (``u_ring`` and ``u_writer``, 0.94 mW in the flyback)
  is unchanged. In run r3, 0.27 mW of it were the buffers that carry the
  write data to all eight lines' registers.
* Setup at SS is 9.8 ps worse than the frozen RTL's after the tree stage.
  Routing, the post-route ECO and sign-off timing were not run.

The trial's bench, design, coverage and mutant runs passed at both levels
(mutants 28 of 30 at the partition, with a new survivor: the -32768 clamp of
a warp-row node, which no bench case reaches). Equivalence was not run,
since it needs a final layout. The trial was not adopted: it leaves the
flyback over its limit, costs full-load power and setup, and would need a
routed run and sign-off after the freeze.
