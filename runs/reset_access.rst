Probe rs1: a partition access at the end of a core reset
=========================================================

*Catshark-BCC interface*, section Clocks and resets, gives the cycle at which
the outcome of a partition access is set. The text said 2 ``clk`` cycles after
the access's AR handshake, or the later of its AW and W handshakes. Counted
against the edges at which the internal core reset acts (R + 2 to H + 1, with
R the first ``clk`` edge that samples ``rst_n`` low and H the first that
samples it high), that predicts SLVERR for an access taken at H - 1. Release
1.4 serves that access with OKAY.

The text counted to the wrong edge. The AXI side raises the bridge request at
the ``clk_axi`` edge after the handshake, and the first ``clk`` edge that
samples it is h + 3. The bridge's response registers take the core reset at
that edge, as every core register does, so an access answers SLVERR when
h + 3 falls within R + 2 to H + 1. The sentence now says 3 cycles. Nothing
else in the interface or the integration notes gives the cycle.

Probe rs1 ran ``runs/reset_access_probe.sv`` on release 1.4's patched sources
(``make eco-src``), built with Verilator 5.046 as the bench is, once with each
phase of ``axi_clken`` (``+phase=0`` and ``+phase=1``), 730 trials a phase.
Each trial pulses ``rst_n`` low for L cycles, L from 16 to 25, with one map write
or map read taken at edge h = R + k, k from -6 to L + 9. Every trial met its
target h and L. The write's effect was read back after the reset, and a read
was judged by its data. ``core_rst low 2..17`` gives the edges, counted from
R, that sampled the internal reset low, and ``bridge_req at h + 3`` the first
edge that sampled the request, the same in all 1,460 trials.

.. list-table::
   :header-rows: 1

   * - L
     - last SLVERR
     - first OKAY
     - trials
   * - 16 to 25, each
     - h = H - 2
     - h = H - 1
     - 1,460 in all, reads and writes, both phases

Lines from the log::

    phase 0 L 16 op write k 14 : h 5827 R 5813 H 5829 core_rst low 2..17 : bridge_req at h + 3 : resp SLVERR effect 0
    phase 0 L 16 op write k 15 : h 6103 R 6088 H 6104 core_rst low 2..17 : bridge_req at h + 3 : resp   OKAY effect 1
    phase 1 L 25 op write k 23 : h 100508 R 100485 H 100510 core_rst low 2..26 : bridge_req at h + 3 : resp SLVERR effect 0
    phase 1 L 25 op write k 24 : h 100784 R 100760 H 100785 core_rst low 2..26 : bridge_req at h + 3 : resp   OKAY effect 1

Every SLVERR left the map word as it was, and every OKAY write took effect.
The outcome changed once in each sweep, at the same place for reads and
writes and for both phases. Every access from k = -6 to L - 2 ended with SLVERR,
so the probe says nothing new about accesses acknowledged before the reset
starts. The probe ran only with no other AXI access in progress and on the
RTL, not on a netlist. It is a record, not a test, and CI does not run it.

Build and run, from ``build/eco/src``::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module tb_rst -o sim --Mdir OBJ \
      tb/models/*.sv rtl/bcc_pkg.sv rtl/lib/*.sv rtl/channel/*.sv rtl/top/*.sv \
      rtl/bcc_channel.sv rtl/bcc_top.sv CHECKOUT/runs/reset_access_probe.sv
    OBJ/sim +phase=0
