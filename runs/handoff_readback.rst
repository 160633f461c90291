Hand-off constraints read back on r9 and t14
============================================

The hand-off SDC files had never been read back on the views of a release
build. We read the hand-off of partition run r9 and top run t14 (the clean
build of commit 96ee9a1) with ``make handoff-readback``, in one plain
``sta`` session for each level, mode and corner, from the hand-off folder
alone, and set the worst setup and hold against the sign-off runs of the
same build (s19 and s20). The twelve sessions took 2 min 54 s, two threads each and two at
a time, beside the build's own flat timing run. The manifest of that
hand-off flags local changes, which are the pictures and records that the
build rewrites under ``runs/``, not sources. ``BUILD`` below is that
build's folder.

::

    make handoff-readback HANDOFF_DIR=$BUILD/handoff HANDOFF_SIGNOFF_DIR=$BUILD/signoff

    hand-off of runs r9 and t14, slack in ps (hand-off, sign-off, difference)
    level        mode   corner     setup  sign-off    diff     hold  sign-off    diff  unconstrained
    bcc_channel  func   SS         5.657     6.022  -0.365   32.724    32.990  -0.266              0
    bcc_top      func   SS        29.084    29.084  +0.000   60.699    64.314  -3.615              4
    bcc_top      func   TT       166.449   167.008  -0.559   42.517    42.517  +0.000              4
    note bcc_channel shift SS: 512 case values set against the propagated value
    note bcc_top func SS: unconstrained u_clock_control.u_axi_reset_sync.stage1$_DFF_P_/D u_clock_control.u_core_reset_sync.stage1$_DFF_P_/D u_sweep_gen.u_hsync_sync.stage1$_DFF_P_/D u_sweep_gen.u_vsync_sync.stage1$_DFF_P_/D
    handoff_readback: 12 sessions read

Every difference sits on a path from or to a port, and the only one over
1 ps is the top's hold at SS from ``feed_valid[2]``. The hand-off SDC counts
that input's delay from ``g_feed_spine[2].u_station.skid_beat[2]/CLK``, the
register nearest the mean over all three corners, where sign-off at SS
counts it from ``u_clock_control.u_core_reset_sync.stage1$_DFF_P_/CLK``,
nearest the mean at SS alone::

    hand-off SDC     561.81 ^ g_feed_spine[2].u_station.skid_beat[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     733.09   data arrival time
                      60.70   slack (MET)
    sign-off's pin   565.43 ^ u_clock_control.u_core_reset_sync.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     736.71   data arrival time
                      64.31   slack (MET)

To confirm it, we ran the twelve sessions again with one change, each
clock's reference pin replaced by the one in sign-off's own constraints of
that corner and mode (``--signoff-reference-pins``). Every figure then
equals sign-off's.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup difference, hand-off SDC
     - setup difference, sign-off's pins
     - hold difference, hand-off SDC
     - hold difference, sign-off's pins
   * - ``bcc_channel``, func and shift, SS
     - -0.365 ps
     - 0.000 ps
     - -0.266 ps
     - 0.000 ps
   * - ``bcc_channel``, func and shift, TT
     - -0.112 ps
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps
   * - ``bcc_channel``, func and shift, FF
     - -0.214 ps
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps
   * - ``bcc_top``, func and shift, SS
     - 0.000 ps
     - 0.000 ps
     - -3.615 ps
     - 0.000 ps
   * - ``bcc_top``, func, TT
     - -0.559 ps
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps
   * - ``bcc_top``, func, FF
     - -0.184 ps
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps

The top's shift rows at TT and FF match without the change, because their
worst setup is an asynchronous input under ``set_max_delay``, which has no
reference pin, and their worst hold lies between registers. The SPEF files of both levels equal sign-off's own
extraction line for line (only the header's date differs), so the
parasitics were not a cause. The four unconstrained endpoints at the top
are the first synchroniser stages behind the asynchronous inputs. A session
with ``set_input_delay 0 -clock clk`` added for ``rst_n``, ``axi_aresetn``,
``mirror_hsync`` and ``mirror_vsync`` listed none. Dropping the hold false
path instead left all four, so they come from the missing input delay.

Before the release build we tried the tool on the hand-off of r8 and t13
against sign-off runs s15 and s16. The differences were up to 2.8 ps (setup
at the top at TT and 2.1 ps at FF, both from ``feed_valid[3]`` into its
clock gate) and the same swap of reference pins removed all of them.

``make fault-handoff-readback`` on the same hand-off failed as it should,
on a top SDC cut inside a command and on one that names ``feed_valid[4]``::

    FAIL handoff_readback bcc_top func slow: sta exit 1: Error: read_sdc: Error 341: bcc_top.func.cut.sdc line 371, incomplete command at end of file.
    FAIL handoff_readback bcc_top func slow: constraint warning: Warning 366: bcc_top.func.port.sdc line 552, port 'feed_valid[4]' not found.

Not checked: only the worst setup and hold of each session are compared,
not every endpoint, and pulse width, minimum period and the electrical
limits are left to sign-off. On r8 and t13 we also tried reading the mode
constraints themselves in a plain ``sta`` session. That does not reproduce
sign-off, because the helper that picks the reference register leaves
macros out only where an OpenDB database is loaded. In plain ``sta`` the 17
SRAM clock pins of the partition and the four partition clock pins at the
top count among the registers, and another pin is picked (up to 0.5 ps
apart from sign-off), so the confirmation swaps the pins instead.
