Catshark-BCC design review
==========================

The plan was reviewed before design work by working concrete cases through it,
and the architecture changes that followed were reviewed again in the same way,
the change that moves the warp row's build out of the flyback (rows C1 to
C6), and last the channel blank of release 1.3, made as an ECO (rows E1 to
E4).
Each row gives the case that failed, its severity, the fix now in the design
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix as built
     - covered by
   * - R1
     - serious
     - At y = 100.5 a dy of +2.75 needs rows 103 and 104, and 104 is the slot
       the writer is filling. A fractional y spans more lines than the ring
       holds, and a y step of 1.5 lines moves two lines while one is written.
     - The source y is clamped to floor(y) - 3 to floor(y) + 2 on its whole
       fixed-point value, and the y step acts as at most one line.
     - ``r1_reach``, ``release_clamp``
   * - R2
     - serious
     - At x0 = 14.25 the taps 13 to 16 lie in word 3 (odd macro, row 1) and
       word 4 (even macro, row 2). One address for both macros of a line
       reads row 1 twice and loses sample 16 on 3 of every 8 positions.
     - Every macro has its own address register, the even macro at
       (w + 1) / 2 and the odd one at w / 2.
     - ``r2_word_phase``, ``model_vectors``
   * - R3
     - serious
     - The partition saw a line's y only with its first position, so the first
       positions were warped with the previous line's row while the 32 map
       reads were still running.
     - The generator sends a line token with the line's y 64 cycles before
       the first position, and the row is built in that gap.
     - ``r3_short_flyback``
   * - R4
     - serious
     - The phase of ``clk_axi`` was undefined at the boundary, so a master one
       ``clk`` cycle off left 100 ps of a 900 ps budget, a core reset could
       move the divider, and a partition could take a held strobe twice or
       miss a one-cycle response.
     - ``axi_clken`` sets the phase and no reset moves it. Each partition
       access is one single-cycle request on ``clk``, and the response is held
       until the ``clk_axi`` side takes it.
     - ``r4_axi_phase``, ``resets``, timing with ``axi_clken`` constrained
   * - R5
     - serious
     - Sixteen nodes at a 64-pixel pitch end at x = 960. At x = 1000 a 4-bit
       cell index wraps to node 0, so the last 64 columns take the left edge's
       offset, and the same happens in the bottom cell.
     - The cell index is clamped to 14 in x and y, and the last cell is
       extrapolated up to twice its width.
     - ``r5_mesh_edges``, ``tests/test_model.py``
   * - R6
     - serious
     - At x' = 0.5 tap -1 reads sample 1023, at x' = 1022.5 tap 1024 wraps to
       sample 0, a dx of -20 at x = 8 wraps the source point to the far end,
       and a dy of -2.5 at y = 1 reads the previous frame's bottom lines.
     - The source x is clamped to the line, and taps and rows outside the
       image repeat the edge sample or line.
     - ``r6_image_edges``, ``tests/test_model.py``
   * - R7
     - serious
     - Separately synchronised syncs that rise together can resolve a cycle
       apart, so a frame's first line is swept at the old y, and a pulse
       shorter than a cycle can be missed.
     - The generator acts on the synchronised ``mirror_hsync`` edge and takes
       a latched ``mirror_vsync`` edge there. Pulses of 4 cycles or more are
       always seen.
     - ``r7_sync``
   * - R8
     - minor
     - The latency table put the row select into the address register's
       cycle and counted 17 cycles where the pipeline has 18.
     - The table counts the macro's input register, 18 of 21 cycles.
     - ``FIGURE latency_cycles`` in ``workload``
   * - R9
     - serious
     - With free-running macro clocks, Liberty power plus the assumed figures
       gives about 81 mW of macros per partition rather than 33 mW, and a
       partition IR run fed at every M6 pin misses the drop along M6 between
       the top's M7 straps.
     - Every macro clock is gated by its access enable, both grids are sized
       at Liberty power plus the assumed figures, and the partition's drop is
       computed from sources at the planned M7 crossings.
     - sign-off IR at both levels (partition s11: 0.59% fed at the 840
       M7 crossings; top s12 with each partition's current: VDD 0.96%,
       VSS 1.78% against 2.0% on the M8 grid of 2.0 um every 10 um), strap
       sizing in the design plan
   * - R10
     - serious
     - A flyback refill drives the 64-bit write bus into all sixteen macros,
       about 2.5 mW for four lanes against an idle budget of a few mW, and
       idle was to be measured with the feed stopped.
     - Write data and address reach only the pair being written. Idle is
       measured in a blanked frame and in the workload's flybacks with the
       feed running.
     - idle power script, both windows, on the routed partition (r6):
       blanked frame 9.9% and flyback 14.9% of full load, both met, after
       the warp row's build moved into the line (r5 had 22.7% in the
       flyback, runs/channel_r6.rst)
   * - S1
     - serious
     - The first line of a frame was warped with the y of the line before it.
     - The generator sends each line's y in a token at its ``mirror_hsync``
       edge, after ``mirror_vsync`` has been sampled, and the positions start
       64 cycles later.
     - ``frames``, ``r3_short_flyback``
   * - S2
     - serious
     - A new frame could not start unless the sweep covered every source line,
       because only the feed's progress released the ring.
     - The LINES register ends the sweep frame. A frame end token after the
       last line releases the slots, and the writer drops the old frame's
       beats up to ``feed_sof`` and writes lines 0 to floor(Y_START) + 4 of
       the new source frame.
     - ``frames``
   * - S3
     - serious
     - A slot could be released and overwritten while the old line's last
       reads were still in the pipeline.
     - Tokens release slots 16 cycles after they enter the partition, after
       the last read of every earlier position.
     - ``release_clamp``, RTL assertion that the slot being written is never
       read
   * - S4
     - serious
     - A legal ``mirror_vsync`` pulse that ended before the ``mirror_hsync``
       edge was not seen, because the level was sampled at that edge.
     - The ``mirror_vsync`` edge is latched and taken at the next
       ``mirror_hsync`` edge.
     - ``r7_sync``, ``tests/test_model.py``
   * - S5
     - serious
     - Clamping only the source row made the image jump back by almost a line
       at the reach limit (y = 100.75 with dy = 2.3125 read row 102 at 4/64
       instead of 63/64).
     - The whole fixed-point y + dy is clamped, so the point stays just under
       the limit row.
     - ``release_clamp``, ``tests/test_model.py``
   * - C1
     - serious
     - A token that swapped the banks on "its y equals the hint" alone took
       the row of two lines back after a line with ACTIVE = 0, and at the
       shortest period with ACTIVE below about 34 a half-built bank.
     - The back bank keeps its built y and a built flag, and a token swaps
       only a finished bank whose y equals its own. A token that finds the
       build running stops it, and the row is built in the lead-in within
       48 cycles.
     - every run of the bench unchanged; ``bcc_warp_row_tb`` runs
       ``short_lines`` (ACTIVE = 0, 1 and 33 at the shortest period) and
       ``hint_miss``; ``fault-warp-row`` (a swap that ignores the flag fails
       all four runs)
   * - C2
     - serious
     - A map write reaching the port up to three cycles before the build
       was written after the build had read the old node, yet counted as
       acknowledged before the next token, so the next line used the old
       node.
     - A map or CH_CTRL write clears the built flag when it is written and
       acknowledged, and the clear wins over a build that ends in the same
       cycle.
     - ``bcc_warp_row_tb`` runs ``map_race`` and ``ctrl_race`` (writes
       handshaken from 15 cycles before to 82 cycles after a line's first
       edge, each next line against the model)
   * - C3
     - serious
     - 360 ps to the partitions' pins and 350 ps inside made 710 ps, and the
       ``clk_axi`` registers came 76 to 95 ps later still, against the
       top's 700 ps.
     - At most 360 ps at the top and 330 ps inside the partition at SS, and
       the AXI divider's gate is fed early from a chain of its own from the
       spine's middle.
     - own clock-tree check of the partition, now at 330 ps (run r8: 283.6
       ps, skew 47.9 ps at SS); arrival by branch kind (runs/channel_tree.rst,
       runs/signoff_c2.rst); the top's check on t13 (``clk`` 663.4 ps,
       ``clk_axi`` 652.5 ps, 9.4 ps edge at the AXI gate). The partitions'
       pins see the edge 342 to 395 ps after the port at SS, over the 360
       ps, and stay open in the release notes
   * - C4
     - serious
     - A second bank of nodes and slopes (about 1,020 flops) raised the
       fixed outline's starting utilization from 51.8% to about 54.0%, over
       the floorplan check's 53.5%.
     - Each bank holds the 16 nodes only, and the warp forms the slope from
       the two nodes that it picks.
     - floorplan check in CI (52.0% in r6 and r8); the warp's first stage at
       placement (+24.7 ps at SS in r6)
   * - C5
     - minor
     - The power table counted the warp row's share of the root gates'
       saving twice.
     - The plan's table gives 1.2 to 1.4 mW, 10 to 12% of about 12.0 mW.
     - idle-power check on the routed partition, both windows (r8: blank
       9.9%, flyback 14.97% of 11.473 mW), breakdown by unit in
       runs/channel_r6.rst and runs/signoff_c2.rst
   * - C6
     - minor
     - The position bus has four codes, all in use, so a hint in a cycle of
       its own needed a new strobe or an idle cycle that could not be told
       apart.
     - The line token carries the hint on ``pos_x``, which a token does not
       use.
     - every run of the bench unchanged; the hint's rule in the interface's
       partition ports
   * - E1
     - serious
     - With ACTIVE = 1 at the shortest line period, BLANK written between line
       n's token and line n + 1's: line n's first position enters in cycle P
       and line n + 1's token in cycle P + 5, but the position reaches the
       output stage about 14 cycles later, so a copy of the token register
       made there takes line n + 1's value. Every line with ACTIVE of 8 or
       less is hit.
     - The blank registers copy the token register when the line's first
       position enters the partition's input register. A token of a line
       with ACTIVE = 0 loads only the token register.
     - ``blank`` run of the ECO's bench (ACTIVE = 1, 8 and 24 at the shortest
       period, BLANK toggled between every two tokens, an assertion that no
       line is partly blanked), passed in sign-off runs s28 and s29 on the
       RTL and in ``gatesim`` on both netlists of s28; ``make
       fault-eco-blank``, where the copy at the output stage fails (run
       r14)
   * - E2
     - minor
     - The blank register drives 16 zeroing gates, over the fanout limit of
       8.
     - Two blank registers, one for each half of the output register, each
       through a buffer to its eight gates.
     - layout ECO run b2 in the clean build r14 (equal to b1): no new net
       over 8 loads; sign-off ``electrical`` passes on it (run s28)
   * - E3
     - minor
     - The start database is filled after routing, so the first new cell can
       only be placed by removing filler, which a freeze would count as a
       removed cell of release 1.2.1.
     - Filler is removed only where a new cell goes and the rows are filled
       again. The freeze and the goals leave filler out.
     - ``frozen`` and ``goals`` in sign-off run s28 on b2 (41 cells added,
       none moved or removed, 94 nets with new wires)
   * - E4
     - minor
     - A BLANK write is a CH_CTRL write and clears the warp row's built flag,
       so the next line builds its row in the lead-in, about 0.2 mW in that
       flyback (est.).
     - Kept, so that the frozen warp logic stays as it is. The interface
       states the cost, and the idle power is measured on the workload,
       which writes no CH_CTRL.
     - idle-power check on b2 in run r14: flyback 1.721 mW against 1.717 mW
       for release 1.2.1, 14.98% and 14.96% of full load (runs/idle_power_1.3.rst)
   * - Y1
     - serious
     - Y_START 0x07C0, LINES 3, ACTIVE 200, 48 source lines, the feed at full
       rate: Y_START written to 0x0162 after a frame's last sample. The frame
       end had released the writers to line 35, the next frame read rows 2
       to 8 from its own Y_START, and all 2,400 samples were 0 with UNDERRUN.
     - A frame starts at the y of the latest frame end token, and a frame
       end token carries Y_START as it stands when sent (release 1.4).
     - ``y_start_down`` run of the bench, passed in sign-off runs s37 and
       s38; ``make fault-eco-sweep-y`` fails it on release 1.3's generator
   * - Y2
     - serious
     - Y_START 0xFF40, LINES 10: y wrapped to 0 inside the frame while the
       writers had moved on to lines 1024 to 1027, and lines 3 to 9 (1,792
       samples) were 0 with UNDERRUN.
     - y and the hint stop at 0xFFFF (release 1.4).
     - ``y_saturate`` run of the bench, as Y1
   * - Y3
     - serious
     - Idle power was judged on one partition. Over the whole block the
       flyback takes 19.73% of full load, because the top's stations stream
       the feed there and its clock tree has no gate.
     - None in release 1.4: the stations and ``bcc_top`` are locked RTL, and
       the item stays open in signoff/pending.
     - ``make idle-power-block`` on t18 with b4 (fails), with its bad input
