Warp row built ahead, partition placement a0 and a1
===================================================

The RTL that builds the warp row ahead (two banks of nodes, no stored
slopes) was placed with the partition flow as it stands, and so was the RTL
of release 1.1 (commit 62abfbc) beside it as a0, so that both come from the
same scripts and thread count. Both give 51.8% starting utilization, so the
floorplan check passes with the outline unchanged. Timing does not.

.. list-table::
   :header-rows: 1

   * - placement, slow corner
     - a0, release 1.1
     - a1, row built ahead
   * - standard-cell area, scan flops
     - 6,031.3 um2
     - 6,034.9 um2
   * - starting utilization
     - 51.8%
     - 51.8%
   * - ``u_warp_row`` flops / area
     - 1,528 / 838.7 um2
     - 1,521 / 819.7 um2
   * - ``u_warp`` flops / area
     - 421 / 675.1 um2
     - 421 / 683.0 um2
   * - WNS / TNS
     - -3.4 ps / -0.013 ns
     - -127.9 ps / -12.0 ns
   * - warp stage 1, worst into ``slope_d*_s2``
     - +128.2 ps
     - -124.1 ps
   * - warp stage 2, worst into ``high_d*_s3``, ``low_d*_s3``
     - +47.0 ps
     - -127.9 ps
   * - warp stage 3, worst into ``d*_s4``
     - +6.3 ps
     - -44.0 ps

In a1 the slope is formed after the row pick in the warp's first stage. The
path from ``pos_x_s1`` passes 262 ps of select buffers, 233 ps of the 16:1
pick and 426 ps of the 17-bit subtraction, which ABC mapped to ten levels::

    u_warp.slope_dy_s2[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  938.57 1062.70 -124.12 (VIOLATED)

Stages 2 and 3 have the same RTL in both runs. In a0 the repair moved the
product's final adder to SLVT cells (five levels, 809 ps), and in a1 the
same adder stayed RVT at seven levels (1,057 ps), so it is likely that the
four repair passes were spent on the new stage 1 paths. That is not proven by
these two runs.

The subtraction has to leave the first stage. Keeping both nodes to stage 2
would put it in front of the products, which have only 47 ps there in a0.
Subtracting before the pick would need 15 subtractors per component on the
front bank, which changes only at a swap, at about 285 um2 (est.) or 1.2% of
utilization. Neither has been tried.

Later runs
----------

Subtracting before the pick was tried as a2 on the outline fixed at RTL
freeze: the 30 subtractors mapped to ripple chains of 280 um2 (53.2%
starting utilization) and the first stage read -34.3 ps, so it was taken
back. With the subtraction after the pick, the same stage has +24.7 ps at
placement in run r6 on the fixed outline, and r6 and r7 close setup after
the tree stage's repair (runs/channel_r6.rst, runs/signoff_c1.rst). a1's
-124 ps was its own placement's, not the stage's structure.
