=======================
Tile Vt Recovery, Run 1
=======================

The routed tile of tile-route-1 met its Vt limits before recovery (LVT 14.7%,
RVT 68.1%, SLVT 17.2%), but SLVT cells drew 83% of its TT leakage. The new
``tile-recover`` stage (``flow/common/vt_recover.tcl``) runs after the hold
ECO on ``5_4_eco.odb``. It extracts the routed database, reads the
functional SDC with the tree built and swaps logic cells to a higher Vt in
falling slack steps, taking back every swap on a path that falls below 5 ps
of setup at SS. Registers, clock gates and clock-network cells are left
alone. The run used 8 threads and the RTL frozen at 2575b64.

The steps read as follows in ``5_5_recover.log``::

    Before recovery: setup at slow 9.53 ps, hold at fast 1.27 ps
    4811 LVT and SLVT logic cells are candidates
    recover: step 80 ps swapped 4511 cells, took back 1140, 3371 cells swapped in all
    recover: step 50 ps swapped 976 cells, took back 899, 3448 cells swapped in all
    recover: step 35 ps swapped 947 cells, took back 957, 3438 cells swapped in all
    recover: step 25 ps swapped 1043 cells, took back 1041, 3440 cells swapped in all
    recover: step 15 ps swapped 1322 cells, took back 1116, 3646 cells swapped in all
    After recovery: setup at slow 5.28 ps, hold at fast 1.27 ps

The Vt shares and TT leakage of the tile, from ``scripts/vt_mix.tcl`` on
the databases before and after the stage, are listed in the following table.

==========  ===============  ===============  ===============  ================
Database    LVT              RVT              SLVT             TT leakage (uW)
==========  ===============  ===============  ===============  ================
Before      2,937 (14.7%)    13,593 (68.1%)   3,422 (17.2%)    38.483
After       1,682 (8.4%)     17,239 (86.4%)   1,031 (5.2%)     15.820
==========  ===============  ===============  ===============  ================

TT leakage falls by 59%. The swaps keep every footprint and wire, so the
stage needs only a new final report and GDS. The sign-off run on the
recovered tile gives SIGNOFF PASS with 27 checks passed::

    setup_slack_ns=0.004649 hold_slack_ns=0.002089 power_mw=8.8885

Setup at SS fell from +10.5 ps to +4.6 ps, hold at FF stayed at +2.1 ps, and
power at the workload fell from 9.165 to 8.889 mW. The record check failed
once on the old power figure and passed after ``runs/signoff.csv`` took the
new figures. The views written from the recovered database are the ones
that the top reads from this run on.

The final report of the flow reads setup +1.7 ps where sign-off reads
+4.6 ps, since the two extract differently. The margin of the stage is kept
at 5 ps, so a change of extraction can take the tile's setup slack close
to zero. The top-level flat timing with the recovered tile has not been run.

The project checks of the tile were run again on the recovered final
database (``make scan-flush-tile vt-mix-tile xsim-tile``) and pass::

    PASS scan_flush: 4 chains of dfe_tile shift intact
    PASS vt_mix: LVT 8.4%, RVT 86.4%, SLVT 5.2%, SLVT at most 35.0%, RVT at least 30.0%
    PASS xsim: no unknown output of dfe_tile in 287 cycles after reset
