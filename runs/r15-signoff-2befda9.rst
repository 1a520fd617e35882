Run 15: whole sign-off of the layout of commit 2befda9, and a channel-mouth trial
=================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
``2befda9`` with an empty build folder, so the flow built the layout from
synthesis on (the layout of runs r13 and r14's kept fixes). Sign-off and
the flow took 47 minutes together on 8 cores.

::

    PASS  lvs          11 of 11 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 2339 s
            note: density was not checked
    figures: ... synth_cells=89016 die_area_um2=6.5783e+06 core_area_um2=6.4863e+06
             cell_area_um2=1.2782e+06 wire_length_um=6.1262e+06 power_mw=305.83 period_ns=10
             setup_slack_ns=0.70347 hold_slack_ns=0.11452 timed_endpoints=70774 ...
    SIGNOFF PASS pasig_rxc: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks then ran on the same layout. Scan shift (16 of 16
chains), unknown control outputs after reset (RTL, synthesized and routed
netlists), the equivalence of the routed netlist with the RTL, the SRAM
clock check, the hand-off views and their cross-check passed. Two failed:

::

    global-route estimate, slow corner
    within 10%: 3951 (58.2%), under 1789, over 1047, target 90%
    FAIL: 58.2% within 10%, below the target of 90%

    global route WNS 0.397 ns (.../5_1_grt.json)
    sign-off WNS 0.703 ns (build/signoff/full/report.json)
    difference -0.306 ns, limit 0.30 ns
    FAIL

The first is the known miss in ``signoff/pending``. The second is new: the
global route read 0.306 ns less setup slack than sign-off, 6 ps over the
0.3 ns limit of the specification, although sign-off passed. ``make
signoff`` stopped its own checks at the first failure, so the slack
correlation only ran when called by hand; it now runs them all (``make
-k``).

Cause of the slack difference
-----------------------------

Each endpoint's slack was read at global route (the flow's estimate on a
fresh global route of ``5_1_grt.odb``, worst slack +0.419 ns) and at
sign-off (its own extraction, +0.703 ns). Of the 3,915 endpoints under
1 ns at global route, sign-off reads a median of 0.45 ns more, with the
data arriving 0.75 ns later at global route and the capture clock 0.27 ns
later. On the worst path the clock reaches the launching register 0.39 ns
later and each of 22 stages takes 0.02 to 0.05 ns more, with pin loads up
to 60% higher on nets of a few um.

The capacitance estimate of the global routes against extraction (slow
corner, median of each net's ratio) shows why:

================ ======== ========================= ========================
Net length       Nets     global-route estimate     placement estimate
================ ======== ========================= ========================
under 5 um       31,192   2.419                     0.879
5 to 10 um       23,876   1.653                     0.954
10 to 20 um      24,154   1.394                     1.020
20 to 50 um      20,371   1.182                     1.036
50 to 100 um     11,176   1.087                     1.013
100 to 200 um    11,893   1.023                     0.995
over 200 um      6,787    0.964                     0.992
================ ======== ========================= ========================

A global route runs from gcell to gcell (6.9 um), so a net of a few um is
priced as a whole gcell or more. The correlation target judges only the
nets over 200 um, where the estimate is close in the median, so the fit of
one value a layer never saw the short nets. The same routes priced from the
kit's maximum extraction rules gave medians of 0.975, 0.978, 0.992, 1.008,
1.020, 1.011 and 0.995 in the same rows, a worst slack of +0.519 ns and a
median of 0.15 ns between the two readings of the near-critical endpoints.
Run r16 takes that estimate into the flow from global routing on.

Trial: the channel mouths kept free of logic
--------------------------------------------

All 6 tracks of overflow of this layout lie on vertical gcell edges at the
west mouth of channel 1's inner channel, x 1594 to 1656 um, y 400 to
573 um, where the wires into the channel turn beside the SRAM column::

    violation type: Vertical congestion
        srcs: net:_007064_ ... net:u_channel1.u_nlms.error\[12\]
        comment: capacity:17 usage:18 congestion:1
        bbox = (1642.2000, 414.0000) - (1649.1000, 420.9000) on Layer -

455 cells of the channel's NLMS datapath stood in that strip. A build with a
soft blockage 60 um wide beside the column, 30 um past each corner of both
channels' mouths, moved that logic out and the overflow with it: 26 tracks
on 26 edges, now in the strip north of channel 0's mouth beside the tap
store, -4.70 ns at detailed placement, +0.034 ns at global route and
-0.136 ns at the router's final report. It was dropped. The demand in the
mouth is the wiring into the channel, which no placement change there
removes.

Not checked
-----------

- The DRC ran the kit's KLayout deck without its density rules; the block
  carries no metal fill. The SRAMs are black boxes to DRC and LVS.
- The trial build went no further than the router's final report.
