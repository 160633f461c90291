Idle power of run r3 by unit
============================

The idle-power check puts the routed partition of run r3 into the
testbench's sustained workload and measures its standard-cell power at the
typical corner in three windows. The flyback window (cycles 25,856 to 25,945
of the run, one line flyback with the warp row's build and the feed running)
draws 2.948 mW against 12.505 mW at full load, which is 23.6% against the
specification's 15%. The blanked frame draws 1.356 mW (10.8%). To meet the
limit the flyback must lose at least 1.07 mW.

We split each window's power cell by cell from the same activity. A
register or macro belongs to the unit of its first level of hierarchy
(``u_warp_row``, ``u_ring`` and so on, and ``bcc_channel`` for the
partition's own registers). Logic cells carry no hierarchy after synthesis,
so each one goes to the unit that most of its loads belong to, followed
through logic up to registers, macros, clock gates and ports. A clock tree
cell goes to the unit of the registers and macros below it, or to the trunk
when more than one unit lies below it.

Each cell's power falls into one of four classes:

* tree buffers: clock buffers and inverters, delay buffers and dummy loads,
* clock gates: the ICGs, with the clock pins of gates below them counted as
  tree load,
* clock pins: the internal power of each register's CLK pin, taken with
  every other register pin held at its state, and the share of each leaf
  net's switching power that charges register and macro clock pins (by
  capacitance),
* data: everything else, that is logic, the rest of each register and every
  cell's leakage outside the clock network.

The cells add up to the design's own total without macros in every window.

Flyback by unit
---------------

Power in mW, flyback window, run r3.

===========  =====  =====  ==========  =====  ==========  =====  ======
unit         tree   gates  clock pins  data   of it       total  share
                                              leakage
===========  =====  =====  ==========  =====  ==========  =====  ======
u_warp_row   0.251  0.025  0.207       0.509  0.009       0.991  33.6%
u_ring       0.221  0.019  0.085       0.363  0.003       0.689  23.4%
trunk        0.652  0.000  0.023       0.000  0.000       0.675  22.9%
u_writer     0.059  0.005  0.087       0.114  0.001       0.265  9.0%
bcc_channel  0.078  0.011  0.083       0.005  0.001       0.178  6.0%
u_filter     0.000  0.003  0.000       0.052  0.052       0.055  1.9%
u_config     0.010  0.001  0.040       0.003  0.001       0.053  1.8%
u_warp       0.000  0.002  0.000       0.028  0.013       0.030  1.0%
u_align      0.007  0.001  0.000       0.001  0.001       0.009  0.3%
u_coef       0.001  0.001  0.000       0.001  0.002       0.003  0.1%
all          1.280  0.067  0.526       1.075  0.083       2.948  100.0%
===========  =====  =====  ==========  =====  ==========  =====  ======

The classes in all three windows, in mW:

=======  =====  =====  ==========  =====  ======
window   tree   gates  clock pins  data   total
=======  =====  =====  ==========  =====  ======
full     2.923  0.111  2.749       6.723  12.505
blank    0.978  0.043  0.253       0.082  1.356
flyback  1.280  0.067  0.526       1.075  2.948
=======  =====  =====  ==========  =====  ======

The ten largest consumers of the flyback, as groups of one unit and one
class:

==  =========================  =====  =====
#   group                      mW     share
==  =========================  =====  =====
1   trunk, tree buffers        0.652  22.1%
2   u_warp_row, logic          0.310  10.5%
3   u_ring, logic              0.296  10.0%
4   u_warp_row, tree buffers   0.251  8.5%
5   u_ring, tree buffers       0.221  7.5%
6   u_warp_row, clock pins     0.207  7.0%
7   u_warp_row, register data  0.199  6.7%
8   u_writer, clock pins       0.087  3.0%
9   u_ring, clock pins         0.085  2.9%
10  u_writer, logic            0.084  2.8%
==  =========================  =====  =====

No single cell draws more than 1.1% (``delaybuf_38_clk``, 33 uW). The
largest cells are the tree stage's delay buffers and the upper
``clk_regs`` buffers, all BUFx12.

Where the flyback goes
----------------------

Three things make up almost all of the flyback, and only the last two are
particular to it.

The tree runs 0.675 mW in every window (the trunk), the same at full load,
in the blanked frame and in the flyback, since no gate stands above it. Of
that, 0.360 mW are 46 of the 61 delay buffers that the tree builder put on
its branches in r3. All 61 draw 0.515 mW, which is 17.5% of the flyback on
their own. The trunk feeds the first-level gates of every unit directly
(for example the 9 stage gates of ``u_filter``, the 5 of ``u_warp`` and the
3 of ``u_align``) and the ungated control registers. The datapath units
themselves are already quiet in the flyback: filter, warp, tap alignment and
coefficients draw 0.097 mW together, of which 0.068 mW is leakage. The tree
stage's branch balance, changed since r3, takes out only 6 of them when the
frozen RTL is built through the tree stage again, so most of them stay.

The warp row's build draws 0.991 mW against 0.081 mW in the blanked frame.
For 32 of the window's 89 cycles it clocks the map word registers and the
five stages of its multiply pipeline (about 320 flops, whose gated branches
draw 0.191 mW) and the row clock's subtree (``u_row_gate``, 79 uW), and every node write drives the
new value onto the data pins of all 990 row and slope flops. Each stage
alternates between a dx and a dy product, so the two 17 x 8 multipliers,
the 34-bit sum and the registers behind them switch on almost every bit in
every cycle.

The ring's refill draws 0.954 mW in ``u_ring`` and ``u_writer`` against
0.300 mW in the blanked frame. Each feed beat moves ``head_data`` onto the
data pins of all eight lines' ``write_data_q`` registers (512 flops over the
height of the macro columns), through 898 placement buffers and 2,694 hold
buffers, which alone draw 0.274 mW. The writer's skid registers
(``head_data``, 36 uW of clock pins) and the gate of the written line's
``write_data_q`` (43 uW of tree) follow.

The register groups with the most clock pin power in the flyback are
``u_ring.u_line.write_data_q`` and ``u_writer.head_data`` (36 uW each), then
the partition's ungated ``stage_valid``, ``token_line`` and ``token_end``
shift registers (17 to 18 uW each), which are clocked in every cycle of
every window.

How it was made
---------------

::

    make idle-power-breakdown CHANNEL_FINAL_DIR=/var/cache/catshark-keep/bcc_channel_r3

The target runs the idle-power check on that folder to dump the windows'
activity (its verdict for r3 is the same FAIL at 23.6%, which the target
does not count as an error), then ``scripts/power/window_breakdown.tcl`` in
OpenROAD on the same database, constraints and typical SPEF. Its output
lies in ``build/idle_breakdown/bcc_channel_r3``: a breakdown and a table of
every cell for each window, and the clock tree with the units below each
cell. The Verilator model of the check is kept in
``build/idle_power/model/bcc_channel_r3``.

What was not measured
---------------------

* Glitches. The activity comes from a zero-delay simulation, so logic power
  at full load is low and the idle shares err high, as in the check itself.
* The macros. Their own power lies outside the standard-cell figure. Only
  the switching of their clock nets is counted, as clock pins.
* Other corners, the top's own cells and any other flyback. The window
  holds one line flyback of one seed.
* The unit of a logic cell rests on its loads, so a cell that feeds two
  units counts once, for the one with more loads.
