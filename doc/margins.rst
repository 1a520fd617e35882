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

The flow repairs hold with a margin of 0.15 ns (``HOLD_SLACK_MARGIN``) after
the tree and after global routing, as above. Its setup repair runs with no
margin at every stage, so the 0.3 ns at CTS and global route is checked here
and not yet enforced by the flow.

Reached
-------

The figures come from run r05, whose final database was written at 23:09
on 23 December (``6_1_fill.odb``, SHA-256 beginning ``f983e96e``). Synthesis is
the run of 22:58 that this layout was built from, timed at the slow corner.
The layout figures are the worst slack in ns over both corners.

=========================== ======= ====== ========================================
Stage                       Setup   Hold   Source
=========================== ======= ====== ========================================
synthesis                   -2.10   --     synthesis report ``wns.txt``
global placement            0.201   0.175  ``3_3_place_gp.json``
placement repair            -0.016  0.122  ``3_4_place_resized.json``
detailed placement          0.093   0.125  ``3_5_place_dp.json``
CTS, after repair           0.43    0.15   ``4_1_cts.log`` (worst slack lines)
global route, after repair  0.336   0.150  ``5_1_grt.json``
final report                0.506   0.083  ``6_report.json``
sign-off                    0.613   0.108  sign-off timing reports ``setup.rpt`` and
                                           ``hold.rpt`` (func mode, slow and fast
                                           corner), run of 23:11
=========================== ======= ====== ========================================

We read the following from this run:

- The global route keeps 0.036 ns over the 0.3 ns setup margin.
- Hold falls by 0.067 ns from global route to the final report. The 0.15 ns
  margin covers it, and 0.083 ns stays.
- ``4_1_cts.json`` holds the slack before the repair that follows the tree
  (-1.67 ns setup, -3.82 ns hold). The log's worst slack lines are taken
  instead.
- The figures of our own global route of the same database (slow corner
  alone, platform wire values) are 0.299 ns setup, against the flow's 0.336.
- Sign-off reads 0.277 ns more setup slack than the global route, inside the
  0.3 ns limit with 0.023 ns to spare, and 0.025 ns more hold slack than the
  final report. Both figures come from the sign-off run of 23:11 on this
  layout's final DEF, read from its timing reports while the run was still
  going. Its ``report.json`` was not yet written.

Open
----

- The sign-off run had not written its ``report.json``, so ``make
  wns-correlation`` still failed on a missing figure. It is to be run again
  once the report exists.
- The setup margin of 0.3 ns at CTS and global route is not a setting of the
  flow.
- The wire-capacitance estimate at global route is within 10% of extraction
  for 64% of the nets over 200 um, against a target of 90%. The route stage's
  margin rests on extraction and is not affected. See the run record on the
  wire correlation.
