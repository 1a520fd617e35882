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
route       0.0    0.02  Each corner extracted with its own rules, as sign-off does.
                         The router's minimum-rules extraction reads 0.020 ns more
                         hold than sign-off's (run r17), so a final report that
                         shows hold under 0.02 ns misses sign-off. The routed stage
                         makes no repair; the margin is a reading rule for its report.
sign-off    0.0    0.0   The constraints hold every budget.
=========== ====== ===== ==============================================================

Both margins are settings of the flow (``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN`` in ``flow/config.mk``). The setup and hold repairs
after the tree and after global routing aim at them. The setup margin stays
at 0.3 ns, although the global route read less slack than sign-off in every
layout so far (0.151 ns less in the release run r16). A smaller figure would rest on
the one path that happened to be worst, and the repair reaches 0.3 ns for
about 4% more cell area (run r13). Run r36 compared each near-critical
endpoint's slack on a fresh global route of both released layouts with its
sign-off slack: the global route read setup 0.12 ns lower on average and at
most 0.077 ns (release 1.4) and 0.094 ns (derivative) higher on any
endpoint. The margin may be restated only from such figures on a layout
that a new wire estimate was not fitted on, and no new estimate was taken,
so 0.3 ns stands, and with it the power session's figures derived from it.

Wire estimates
--------------

Placement and the clock tree estimate wires from the placed pins with
per-um values fitted to this block's extraction, for each corner
(``flow/layer_rc.tcl``, from ``make layer-rc``): one horizontal and one
vertical value, against the kit's maximum rules at the slow corner and
minimum rules at the fast one. On the release 1.0 layout this estimate put
56.4% of the nets over 200 um within 10% of extraction (run r16); with the
kit's values the placement estimate of run r10 placed 35.7% (run r12).

From global routing on, each corner is timed and repaired in a session of
its own (``flow/grt_corner.tcl``), with its wires priced from its own
extraction rules (``tools/grt_estimate.tcl``): the slow corner from the
maximum rules for setup, the fast corner from the minimum rules for hold.
The per-layer values had priced the global routes of nets under 5 um at
2.4 times their extraction, and the global route read 0.306 ns less setup
slack than sign-off, over the 0.3 ns limit (run r15). From the rules the
estimate is within 3% of extraction in the median at every net length. With
both corners in one session, as in release 1.0, the router read the
maximum rules for both, and the fast corner's estimate lay 25% over its
extraction; in a session of its own it lies 1% under it (run r17). On the
release 1.1 layout 82.5% of the long nets are within 10% at the slow corner
and 81.6% at the fast corner (run r20).

The final report extracts each corner with its own rules
(``flow/final_corners.tcl``). In release 1.0 it read one maximum-rules
extraction for both corners, and hold fell from +0.130 ns there to +0.100
ns at sign-off; now it falls from +0.137 to +0.116 ns, and the remaining
0.020 ns is the difference between the router's extraction and sign-off's
on the same layout (run r17).

Global routing
--------------

A session loads one corner, so no session sees both margins. The global
route is repaired in this order: setup at the slow corner (with antennas and
limits), then the power session at the slow corner, which takes out the
repairs' buffers on paths with over 1.0 ns of setup slack and repairs setup
to 0.4 ns, then rounds of hold at the fast corner, a setup check at the slow
corner that removes no buffer, makes no cell smaller and gives no slack
back, and a hold report at the fast corner, until both margins hold (three
rounds at most). A last report at each corner fails the stage under its
margin. The 0.1 ns that the power session leaves over the setup margin is
what the hold session spends: on the layout of run r32, build u, it took
hold from +0.024 to +0.150 ns with 232 cells and setup from +0.429 to
+0.358 ns, and the check had nothing to repair.

The window is narrowest on the ADC chirp-start input. Its eight capture
registers have 2.5 ns inside their pin, need 0.69 ns of setup for a falling
input at the slow corner, and on some layouts are clocked 0.45 ns before the
mean at the slow corner and 0.10 ns after it at the fast one. Hold padding
there costs about three times as much setup at the slow corner as it gains
at the fast one, so the path needs its setup slack plus three times its hold
slack to reach 0.78 ns to keep both margins. Release 1.4's check session
gave slack back and left hold at +0.075 ns on this path; with the check
that only repairs, builds a and c of run r32 could not reach both margins.
The SDC is read after the wires are estimated, in the repair after the tree
and in every global-route session, so that the register taken as the mean
reference is the one nearest the mean with its wires, as in sign-off; read
before them it stood off the mean, and the chirp-start path read 0.052 ns
less setup.

After the hold rounds the capture mode is timed in a session of each
corner: hold at the fast corner is repaired to 0.1 ns where it is under
that, and setup at the slow corner fails the stage under 0.3 ns. Capture's
paths are the functional mode's but for those of ``scan_en`` and the
resets, and on release 1.6's layout the flow's estimate of the one reset
removal that missed was 0.004 ns from sign-off's (run r39). The session
repairs nothing where capture's hold meets its margin, since the router's
repair also pads endpoints that meet it narrowly, which on the derivative
lengthened the ring reset's path past its functional 5 ns bound.

Reached
-------

The figures come from run r32, build u, the flow of commit ``355b6db``
(main's candidate, not a release), at the 8 ns grade.
Synthesis is timed at the slow corner. Up to the clock tree the figures are
the worst slack in ns over both corners, from the flow's metrics of each
stage; from global routing on, setup is the slow corner's session and hold
the fast corner's. Sign-off is its timing, power, placement, IR-drop and
goals checks on the same layout (run r32); the whole sign-off of main's
candidate is run r33.

=========================== ======= ====== ==================================================
Stage                       Setup   Hold   Source
=========================== ======= ====== ==================================================
synthesis                   -2.15   --     synthesis report ``wns.txt``
CTS, after repair           0.404   0.150  ``4_1_cts.log`` (repair tables)
global route, routed only   0.231   0.024  ``5_1_2_setup.txt``, ``5_1_3_hold_1.txt`` (before)
global route, after power   0.429   --     ``5_1_2_power.txt``
global route, after repair  0.358   0.150  ``5_1_6_setup_end.txt``, ``5_1_6_hold_end.txt``
sign-off (timing run)       0.355   0.126  ``signoff run --only timing,...`` ``report.json``
=========================== ======= ====== ==================================================

Reached in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Run r29, commit ``a9aa9fb``, built from an empty build folder with ``make
signoff``:

=========================== ======= ====== ==================================================
Stage                       Setup   Hold   Source
=========================== ======= ====== ==================================================
synthesis                   -2.15   --     synthesis report ``wns.txt``
global placement            -7.241  0.039  ``3_3_place_gp.json``
placement repair            -3.857  0.039  ``3_4_place_resized.json``
detailed placement          -2.599  0.042  ``3_5_place_dp.json``
CTS, after repair           0.32    0.15   ``4_1_cts.log`` (worst slack lines)
global route, routed only   0.290   0.070  ``5_1_2_setup.txt``, ``5_1_3_hold.txt`` (before)
global route, after repair  0.326   0.075  ``5_1_4_check.txt``, ``5_1_5_report.txt``
final report                0.232   0.056  ``6_report.json``
sign-off                    0.338   0.045  sign-off ``report.json``, func and shift
=========================== ======= ====== ==================================================

We read the following from this run:

- Placement ends 2.6 ns short at 8 ns. No setup repair runs before the
  tree, and a repair on the placed design with the placement's own clocks
  and wires reaches -0.14 ns (run r27), so the figure measures unsized
  drivers, not the logic.
- CTS and global route keep their 0.3 ns setup margin. The hold repair at
  the fast corner took hold from +0.070 to +0.150 ns with 120 cells, and
  the last setup session at the slow corner, which cannot see the fast
  corner, then took it back to +0.075 ns while it gave slack beyond its
  target back as smaller cells (1,890 cells fewer). So global route ends
  under its 0.15 ns hold margin, and hold reaches sign-off with +0.045 ns.
- The power session found no path beyond the margin to give back, since
  the repairs already give such slack back for area (``tools/README.rst``).
- Sign-off reads 0.012 ns more setup slack than the global route, inside
  the 0.3 ns limit.

Reached in release 1.10 and Pasig-RXC-512 release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r46, the crossing mend's RTL with each channel's HG delay line held in
place through global placement, each product from an empty build folder in
a clean clone (commits ``77941a0`` and ``69aded3``). The full product's flow
builds its tree with a skew bound of 0.45 ns and two buffers at the clock
root, and routes every net anew after the power session; both require the
stage margins (``GRT_REQUIRE_MARGINS = 1``).

=========================== ============== ============== ==================================================
Stage                       Full           Derivative     Source
=========================== ============== ============== ==================================================
synthesis                   -2.28, --      -2.33, --      synthesis report ``wns.txt``
CTS, after repair           0.39, 0.15     0.36, 0.15     ``4_1_cts.log`` (worst slack lines)
global route, routed only   0.202, 0.054   0.326, 0.060   ``5_1_2_setup.txt``, ``5_1_3_hold_1.txt`` (before)
global route, after repair  0.354, 0.150   0.349, 0.150   ``5_1_6_setup_end.txt``, ``5_1_6_hold_end.txt``
final report                0.310, 0.138   0.323, 0.127   ``6_report.json``
sign-off                    0.338, 0.125   0.398, 0.106   sign-off ``report.json``, all three modes
=========================== ============== ============== ==================================================

Each pair is setup, then hold. Every stage kept its margin. Sign-off reads
0.016 ns less setup than the global route on the full product and 0.050 ns
more on the derivative, inside the 0.3 ns limit.

Reached in release 1.9 and Pasig-RXC-512 release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r45, the crossing mend's RTL, each product from an empty build folder
in a clean clone (commits ``79bcf2c`` and ``da59868``). The derivative runs
main's flow; the full product's buffers its reset nets anew and repairs
setup again behind the limit repairs at global routing.

=========================== ============== ============== ==================================================
Stage                       Full           Derivative     Source
=========================== ============== ============== ==================================================
synthesis                   -2.28, --      -2.33, --      synthesis report ``wns.txt``
CTS, after repair           0.31, 0.11     0.37, 0.15     ``4_1_cts.log`` (worst slack lines)
global route, routed only   0.206, 0.035   0.277, 0.059   ``5_1_2_setup.txt``, ``5_1_3_hold_1.txt`` (before)
global route, after repair  0.264, 0.150   0.364, 0.150   ``5_1_6_setup_end.txt``, ``5_1_6_hold_end.txt``
final report                0.286, 0.119   0.265, 0.145   ``6_report.json``
sign-off                    0.248, 0.044   0.410, 0.129   sign-off ``report.json``, all three modes
=========================== ============== ============== ==================================================

Each pair is setup, then hold. The full product ends the tree stage with
0.11 ns of hold, under its 0.15 ns, which the hold rounds at global routing
repair, and global routing with 0.264 ns of setup, under its 0.3 ns, on
channel 0's HG flag inputs (``signoff/pending``). Sign-off reads 0.016 ns
less setup than the global route on the full product and 0.046 ns more on the
derivative, inside the 0.3 ns limit.

Reached in release 1.8 and Pasig-RXC-512 release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r42, the mended RTL laid out with main's flow and its settings, each
product from an empty build folder in a clean clone (commits ``858f23d`` and
``6a1268c``, which build the same layouts).

=========================== ============== ============== ==================================================
Stage                       Full           Derivative     Source
=========================== ============== ============== ==================================================
synthesis                   -2.24, --      -1.86, --      synthesis report ``wns.txt``
CTS, after repair           0.31, 0.15     0.40, 0.15     ``4_1_cts.log`` (worst slack lines)
global route, routed only   0.263, 0.052   0.309, 0.015   ``5_1_2_setup.txt``, ``5_1_3_hold_1.txt`` (before)
global route, after repair  0.310, 0.150   0.343, 0.150   ``5_1_6_setup_end.txt``, ``5_1_6_hold_end.txt``
final report                0.345, 0.117   0.215, 0.142   ``6_report.json``
sign-off                    0.288, 0.107   0.331, 0.120   sign-off ``report.json``, all three modes
=========================== ============== ============== ==================================================

Each pair is setup, then hold. Every stage kept its margin. Sign-off reads
0.022 ns (full) and 0.012 ns (derivative) less setup slack than the global
route, inside the 0.3 ns limit. The ADC inputs set the full product's worst
setup path at sign-off, and the tap-set select into the FIR the
derivative's. A first build of the full product with two of the
five mends had ended global routing at +0.245 ns, since its tree put the
chirp-start registers 0.55 ns ahead of the mean arrival, and was not kept.

Reached in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative Pasig-RXC-512 takes the same margins at 8 ns. The figures
come from run r35, build k70f, the layout of its release 1.0, whose flow
is that of run r34 with every port's buffer held.

=========================== ======= ====== ==================================================
Stage                       Setup   Hold   Source
=========================== ======= ====== ==================================================
synthesis                   -1.93   --     synthesis report ``wns.txt``
CTS, after repair           0.40    0.15   ``4_1_cts.log`` (worst slack lines)
global route, routed only   0.181   0.021  ``5_1_2_setup.txt``, ``5_1_3_hold_1.txt`` (before)
global route, after power   0.422   --     ``5_1_2_power.txt``
global route, after repair  0.338   0.150  ``5_1_6_setup_end.txt``, ``5_1_6_hold_end.txt``
final report                0.300   0.133  ``6_report.json``
sign-off                    0.356   0.118  sign-off ``report.json``, func and shift
=========================== ======= ====== ==================================================

The ADC inputs set both global-route figures: their window between setup at
the slow corner and hold at the fast corner is narrow, and three flow
settings of the derivative keep it open (run r34). Sign-off reads 0.018 ns
more setup slack than the global route, inside the 0.3 ns limit.

Reached in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Run r25, commit ``54f55d3``, at 10 ns: CTS +0.54 and +0.15 ns, global route
+0.503 and +0.150 ns after repair, final report +0.495 and +0.126 ns,
sign-off +0.597 and +0.122 ns.

Reached in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Run r20, commit ``0014aab``: CTS +0.48 and +0.15 ns, global route +0.642
and +0.153 ns after repair, final report +0.594 and +0.137 ns, sign-off
+0.761 and +0.116 ns. Release 1.2 keeps that layout but for its spares.

Open
----

- The wire-capacitance estimate at global route is within 10% of extraction
  for 84.6% of the nets over 200 um at the slow corner and 81.7% at the fast
  corner, against a target of 90% (run r25; 82.5% and 81.6% in run r20; 81.7% and 80.0% in run r29). The router's scaling between a
  lone and a crowded wire does not act on the estimate from the rules (run
  r18). The route stage's margin rests on extraction and is not affected.
