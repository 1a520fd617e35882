Pasig-RXC timing margins by stage
=================================

Sign-off times the layout at the slow corner for setup and at the fast corner
for hold, with the constraints of the plan (0.3 ns setup and 0.05 ns hold
uncertainty, 5% derate, SRAMs derated by 10%). Every stage before sign-off
times a model of what is still to come, so it has to close with a margin
that covers the error of that model. The margin shrinks stage by stage and is
zero at sign-off, where the constraints alone count.

Margins
-------

The margin is the slack that a stage must show at its own end, in ns, at the
same corners as sign-off.

=========== ====== ===== ==============================================================
Stage       Setup  Hold  Reason
=========== ====== ===== ==============================================================
synthesis   none   none  No placement and ideal clocks. Timing-driven placement and the
                         repairs after it recover the paths, so the figure only guides
                         the RTL.
placement   0.0    none  Ideal clocks. The 0.3 ns setup uncertainty stands for skew
                         until the tree is built. Hold is repaired only after the tree.
CTS         0.3    0.15  Propagated clocks on placement wires. Global routing adds
                         detours and moves hold paths.
global      0.3    0.15  The global-route estimate against extraction. 0.3 ns is the
route                    limit on global-route WNS against sign-off WNS, so a layout
                         that keeps it passes sign-off while that limit holds. 0.15 ns
                         covers the change of short hold paths in detailed routing.
route       0.0    0.0   Extracted with the kit's calibre rules, as sign-off does. A
                         margin here is set only if the first sign-off differs.
sign-off    0.0    0.0   The constraints hold every budget.
=========== ====== ===== ==============================================================

Both margins are settings of the flow (``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN`` in ``flow/config.mk``). The setup and hold repairs
after the tree and after global routing aim at them. The setup margin stays
at 0.3 ns, although the global route read less slack than sign-off in every
layout so far (0.159 ns less in run r10). A smaller figure would rest on
the one path that happened to be worst, and the repair reaches 0.3 ns for
about 4% more cell area (run r13).

Reached
-------

The figures come from run r10, built with ``make final`` from commit
``1cbffad``. Synthesis is timed at the slow corner. The layout figures are
the worst slack in ns over both corners, from the flow's metrics of each
stage. Sign-off is its electrical and slack run on the same layout.

=========================== ======= ====== ========================================
Stage                       Setup   Hold   Source
=========================== ======= ====== ========================================
synthesis                   -2.10   --     synthesis report ``wns.txt``
global placement            -6.231  0.168  ``3_3_place_gp.json``
placement repair            -0.566  0.117  ``3_4_place_resized.json``
detailed placement          -0.179  0.121  ``3_5_place_dp.json``
CTS, after repair           0.23    0.15   ``4_1_cts.log`` (worst slack lines)
global route, after repair  0.123   0.150  ``5_1_grt.json``
final report                0.240   0.095  ``6_report.json``
sign-off                    0.282   0.104  sign-off ``report.json``, func and shift
=========================== ======= ====== ========================================

We read the following from this run:

- Detailed placement misses its setup margin by 0.179 ns. The repair after
  the tree recovers it, with the clocks propagated.
- The global route keeps 0.123 ns, short of its 0.3 ns margin. The margin
  guards against a global route that reads more slack than sign-off, and
  here it reads 0.159 ns less, so sign-off passes.
- Hold falls by 0.055 ns from global route to the final report. The 0.15 ns
  margin covers it.
- Sign-off reads 0.042 ns more setup slack than the router's final report
  and 0.009 ns more hold slack.

Open
----

- The setup margin of 0.3 ns at CTS and global route is not a setting of the
  flow, and run r10 does not keep it at global route.
- The wire-capacitance estimate at global route is within 10% of extraction
  for 74% of the nets over 200 um, against a target of 90% (run r10). The
  route stage's margin rests on extraction and is not affected.
