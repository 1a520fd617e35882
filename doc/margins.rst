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
layout so far (0.151 ns less in the release run r16). A smaller figure would rest on
the one path that happened to be worst, and the repair reaches 0.3 ns for
about 4% more cell area (run r13).

Wire estimates
--------------

Placement and the clock tree estimate wires from the placed pins with
per-um values fitted to this block's extraction, for each corner
(``flow/layer_rc.tcl``, from ``make layer-rc``): one horizontal and one
vertical value, against the kit's maximum rules at the slow corner and
minimum rules at the fast one. On the release layout this estimate puts
56.4% of the nets over 200 um within 10% of extraction (run r16); with the
kit's values the placement estimate of run r10 placed 35.7% (run r12).

From global routing on, the flow prices wires from the kit's maximum
extraction rules (``tools/grt_estimate.tcl``), as the routed stage extracts
them. The per-layer values priced the global routes of nets under 5 um at
2.4 times their extraction, and the global route read 0.306 ns less setup
slack than sign-off, over the 0.3 ns limit (run r15). With the rules the
estimate is within 3% of extraction in the median at every net length, and
places 82.4% of the nets over 200 um within 10% at the slow corner
(run r16). The router reads one rules file a session, so the fast corner is
priced from the maximum rules too, 26% above its own extraction in the
median: the same as the routed stage, whose final report prices both
corners from one extraction with the maximum rules. Hold at global route is
thus read on more wire than sign-off finds; on the release layout the
router's final report read +0.130 ns and sign-off +0.100 ns, and the
0.15 ns hold margin at global route covers the difference.

Reached
-------

The figures come from the release run r16, built from an empty build folder
with ``make signoff`` at commit ``d146184``. Synthesis is timed at the slow
corner. The layout figures are the worst slack in ns over both corners, from
the flow's metrics of each stage. Sign-off is the whole run on the same
layout.

=========================== ======= ====== ========================================
Stage                       Setup   Hold   Source
=========================== ======= ====== ========================================
synthesis                   -2.10   --     synthesis report ``wns.txt``
global placement            -6.219  0.093  ``3_3_place_gp.json``
placement repair            -3.421  0.093  ``3_4_place_resized.json``
detailed placement          -1.610  0.094  ``3_5_place_dp.json``
CTS, after repair           0.48    0.15   ``4_1_cts.log`` (worst slack lines)
global route, after repair  0.628   0.150  ``5_1_grt.json``
final report                0.659   0.130  ``6_report.json``
sign-off                    0.779   0.100  sign-off ``report.json``, func and shift
=========================== ======= ====== ========================================

We read the following from this run:

- Placement ends 1.6 ns short of its margin, since the fitted wire values
  price placed wires higher than the kit's and the SRAM input buffers come
  in fixed. The repair after the tree, with the clocks propagated, recovers
  it and ends at +0.48 ns.
- CTS and global route keep their 0.3 ns setup margin and their 0.15 ns
  hold margin.
- Hold falls by 0.020 ns from global route to the final report and by
  another 0.030 ns to sign-off, which prices the fast corner from its own
  minimum rules. The 0.15 ns margin covers both. Over the builds of run r13
  the fall to the final report reached 0.135 ns.
- Sign-off reads 0.151 ns more setup slack than the global route, inside
  the 0.3 ns limit, where the layout of run r15 read 0.306 ns more.

Open
----

- The wire-capacitance estimate at global route is within 10% of extraction
  for 82.4% of the nets over 200 um, against a target of 90% (run r16). The
  route stage's margin rests on extraction and is not affected.
