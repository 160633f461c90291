Hand-off constraints read back on release 1.3 (b2)
==================================================

The hand-off of release 1.3's build (run r14, the ECO's views of b2 under
build/bcc_channel_eco and build/bcc_top_eco) was read back with ``make
eco-handoff-readback``, one plain ``sta`` session for each level, mode and
corner, against the ECO's sign-off runs s28 and s29 of the same build. The
twelve sessions took 3 min 39 s beside the top's release run. The table is
the command's own output::

    make handoff HANDOFF_CHANNEL_DIR=build/bcc_channel_eco HANDOFF_TOP_DIR=build/bcc_top_eco CHANNEL_RUN=b2 TOP_RUN=b2
    make eco-handoff-readback

    hand-off of runs b2 and b2, slack in ps (hand-off, sign-off, difference)
    level        mode   corner     setup  sign-off    diff     hold  sign-off    diff  unconstrained
    bcc_channel  func   SS         5.856     5.986  -0.130   26.706    26.706  +0.000              0
    bcc_channel  shift  SS      3155.856  3155.986  -0.130   26.706    26.706  +0.000              0
    bcc_channel  func   TT        69.205    69.816  -0.611   16.274    16.274  +0.000              0
    bcc_channel  shift  TT      3219.205  3219.816  -0.611   16.274    16.274  +0.000              0
    bcc_channel  func   FF        98.248    98.559  -0.311    5.438     5.438  +0.000              0
    bcc_channel  shift  FF      3248.248  3248.559  -0.311    5.438     5.438  +0.000              0
    bcc_top      func   SS        29.084    29.084  +0.000   60.699    64.314  -3.615              4
    bcc_top      shift  SS       940.616   940.616  +0.000   60.699    64.314  -3.615              4
    bcc_top      func   TT       166.449   167.008  -0.559   42.517    42.517  +0.000              4
    bcc_top      shift  TT       960.273   960.273  +0.000   42.517    42.517  +0.000              4
    bcc_top      func   FF       237.164   237.348  -0.184   24.332    24.332  +0.000              4
    bcc_top      shift  FF       969.405   969.405  +0.000   24.332    24.332  +0.000              4
    handoff_readback: 12 sessions read

The top's figures equal release 1.2.1's read-back in every row that
runs/handoff_readback.rst lists, the hold at SS 3.615 ps lower than
sign-off's included,
with the same cause: the hand-off SDC counts port budgets from one
reference register for all corners. The partition's differences are on
port paths too (the hand-off's worst setup path starts at ``rst_n`` at
every corner), at most 0.611 ps at TT, and its hold equals sign-off's at
every corner. The four unconstrained pins at the top are the
first stages of the reset and mirror synchronizers, as in release 1.2.1.
