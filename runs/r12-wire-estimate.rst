Run 12: a wire estimate from the extraction rules
=================================================

Run 10 left the wire-capacitance target at 74.0% of the nets over 200 um
within 10% of extraction, against 90%. The flow's estimate had one figure a
layer, and the extracted capacitance per um of the same wire changes with its
neighbours. The router can instead foretell extraction from the kit's
extraction rules (its estimate model), at placement and at global route. We
put that into the flow, built the block with it and measured it as the flow
times with it. We also refitted the layer values at both corners and for the
placement wires.

Builds
------

The working tree held other changes to the flow at the time, so each build
was made from a clean copy of commit ``0607619`` with only the files named
here changed, in ``build/rc/``:

====== ========================== =====================================================
Build  Folder                     Content
====== ========================== =====================================================
A      ``build/rc/src0/build/rc`` the committed flow; its routed database is bit for bit
                                  that of ``build/flow`` (runs r10 and r11)
B      ``build/rc/src/build/rc``  A with the estimate model read at the end of the
                                  platform's ``setRC.tcl``, old fitted layer values
C      ``build/rc/src1/build/rc`` A with the new values of ``flow/layer_rc.tcl`` (both
                                  corners, placement wires), without the estimate model
D      ``build/rc/src2/build/rc`` the files as handed over: the estimate model and the
                                  new ``flow/layer_rc.tcl``
====== ========================== =====================================================

Each was built with ``make BUILD=build/rc final`` and measured with
``make BUILD=build/rc VERIFY_DIR=build/rc/checks RC_DIR=build/rc/checks/rc
rc-correlation`` on its own routed database. Sign-off's slack check ran on
B, C and D with ``--only slack -D flow=FOLDER``.

The check measured another estimate
-----------------------------------

The flow loads the slow and the fast corner in one session. The correlation
check and the layer fit loaded the slow corner alone, and the router prices
the same global routes differently with one corner than with two. We wrote
the flow's own estimate from inside its global-route step (build A's step
rerun on a copy, with the SPEF written right after the flow's last estimate)
and compared it with the same database estimated again:

========================== =================== ================== ==========
Session                    C against the flow  R against the flow WNS (ns)
                           (10%, 50%, 90%)     (median)
========================== =================== ================== ==========
the flow's own             1                   1                  +0.1233
two corners, read again    1.000, 1.000, 1.000 1.000              +0.1233
slow corner alone          0.862, 1.040, 1.186 0.778              +0.2139
========================== =================== ================== ==========

So the 74.0% of run 10 belongs to a session of one corner. On the same layout
the flow's estimate places 42.4% of the long nets within 10%, with a median
of 0.908. The values of ``flow/layer_rc.tcl`` were fitted in the same kind of
session and carry that error. The checks and the fit now load both corners,
as the flow does, and fail when the fast corner's libraries are not given.

The router can also scale a layer's value between a lone and a crowded
wire. That changes the estimate of a session of one corner only. With two
corners it had no effect at any factors we tried, and none either once the
rules were read.

The estimate model
------------------

For builds B and D the platform's ``setRC.tcl`` ended with the estimate
model, which reads the kit's maximum rules. Layer or wire values given
after the rules end the model, so it comes last. It prices placement as well
as global routes. On the routed database of build A, the placement estimate
places 35.7% of the long nets within 10% with the kit's wire values and
76.4% with the model.

``make rc-correlation`` on build D::

    global-route estimate, slow corner
    estimate / extraction of wire capacitance: median 0.989, 10% 0.904, 90% 1.089
    within 10%: 5320 (82.7%), under 593, over 520, target 90%
    FAIL: 82.7% within 10%, below the target of 90%

The model follows the wiring density in part. We split the long nets into
quarters by their extracted capacitance per routed um, from the sparsest to
the densest. Each cell gives the median of estimate over extraction and the
share within 10%:

============================== ============= ============= ============= =============
C per routed um (fF)           0.10-0.19     0.19-0.20     0.20-0.22     0.22-0.27
============================== ============= ============= ============= =============
build A, fitted layers         1.067, 58.8%  0.926, 66.9%  0.863, 27.7%  0.823, 16.1%
build B, estimate model        1.039, 73.8%  0.996, 88.2%  0.979, 88.6%  0.951, 79.1%
============================== ============= ============= ============= =============

The model still prices the sparsest nets high and the densest low, and these
two quarters hold most of the misses, so it stops near 83%.

The router reads one rules file a session, for every corner, so with the
model the fast corner is priced from the maximum rules too. Against an
extraction with the minimum rules its estimate has a median of 1.252 and
places 4.5% of the long nets within 10%, where the kit's fast values placed
59.2%. Layer values given for the fast corner alone end the model at both
corners, and values marked as fitted are ignored while it holds, so the fast
corner cannot be priced apart. Hold is timed at the fast corner with more
wire than extraction will find.

The layer values still count under the model, though not in any estimate.
Builds B and D differ only in ``flow/layer_rc.tcl``, and their databases are
identical up to global route. Detailed routing then differs (3,573 and 3,644
violations in its first pass, 0 at the end of both), and D ends 0.043 ns
lower at the router's final report. A second detailed route of B's global
route reproduced B bit for bit, so this is not noise of the router.

Fitted values
-------------

``make layer-rc`` now fits both corners, each against its own extraction,
and a horizontal and a vertical value for the placement estimate, all in
sessions of two corners. On build A (48,289 nets of 20 um and more):

====== ========== ========== ========== ========== ========== ========== ========== ==========
Layer  C slow     C kit      C fast     C kit      R slow     R kit      R fast     R kit
       fF/um      fF/um      fF/um      fF/um      ohm/um     ohm/um     ohm/um     ohm/um
====== ========== ========== ========== ========== ========== ========== ========== ==========
met1   0.1888     0.1903     0.1489     0.1561     1.662      1.665      0.935      0.937
met2   0.1577     0.1884     0.1238     0.1542     1.662      1.665      0.935      0.937
met3   0.2000     0.1768     0.1586     0.1550     0.2327     0.2322     0.1273     0.1270
met4   0.1780     0.1771     0.1418     0.1563     0.2325     0.2322     0.1271     0.1270
====== ========== ========== ========== ========== ========== ========== ========== ==========

The placement values are 0.2200 (horizontal) and 0.2021 (vertical) fF/um at
the slow corner and 0.1744 and 0.1592 at the fast one, where the kit gives
met1's figure in both directions (0.1903 and 0.1561). The capacitance fit has
an R2 of 0.958 at the slow corner and 0.962 at the fast one. One figure a
layer, fitted to the long nets alone, reaches 60.6% at the slow corner.
On build A itself, with these values, the flow's estimates place 54.7%
(global route, slow corner), 56.9% (fast corner) and 50.9% (placement) of
the long nets within 10%. They are written to ``flow/layer_rc.tcl``, and
build C was laid out with them.

Results
-------

Correlation is on each build's own routed database, nets over 200 um, clock
nets left out. Slack is in ns, from the flow's metrics of each stage and from
sign-off's slack check. Overflow is the global router's after its last pass,
in tracks.

==================================== ============ ============ ============ ============
Figure                               A            B            C            D
==================================== ============ ============ ============ ============
within 10%, global route, slow       42.4%        82.4%        52.9%        82.7%
median, global route, slow           0.908        0.989        0.952        0.989
within 10%, global route, fast       59.2%        4.5%         56.4%        4.5%
within 10%, placement, slow          35.7%        76.0%        49.5%        76.1%
setup slack, detailed placement      -0.179       -0.984       -0.150       -0.984
setup slack, global route            +0.123       +0.145       +0.296       +0.145
hold slack, global route             +0.150       +0.150       +0.151       +0.150
setup slack, router's final          +0.240       +0.104       +0.439       +0.061
hold slack, router's final           +0.095       +0.139       +0.121       +0.142
setup slack, sign-off                +0.282       +0.190       +0.519       +0.189
hold slack, sign-off                 +0.104       +0.120       +0.123       +0.120
global route under sign-off (setup)  0.159        0.045        0.223        0.044
overflow after global route          295          748          439          748
router DRC                           0            0            0            0
==================================== ============ ============ ============ ============

Build A's sign-off figures are run r11's, on the same layout. Sign-off's
slack check on build D::

    PASS  slack        42 of 42 items passed, 756 s
    figures: period_ns=10 setup_slack_ns=0.18939 hold_slack_ns=0.11962

We read the following:

- The estimate model is the only setting that comes near the target, at
  82.7% on its own layout. It does not reach 90%, so the item stays in
  ``signoff/pending`` with this figure.
- With the model the global route reads 0.045 ns (B) and 0.044 ns (D) less
  setup slack than sign-off, against 0.159 ns before.
- The model costs setup slack. Placement sees more wire load and starts
  0.8 ns further behind, the global router overflows 2.5 times as many tracks
  as before, and sign-off ends about 0.1 ns below build A.
- The refitted values without the model (C) give the best timing of the four
  builds and 52.9% within 10%, better than the 42.4% of the values they
  replace.
- The fast corner is priced from the maximum rules while the model is in
  place. Hold still passes at sign-off (+0.120 ns).

Decision
--------

The flow takes build C, the refitted values without the estimate model. The
model cannot be taken soundly with two corners loaded: the fast corner is
then priced from the maximum rules, 25% above its own extraction, so hold is
repaired against wire that will not be there. It also costs 0.33 ns of
sign-off setup slack against build C and 2.5 times the overflow, and the
target is missed with it too. The model's file was taken out of the flow
again. The figure of 82.7% on build D stays the best that an attempt reached,
and ``signoff/pending`` gives it with its cause.

Not checked
-----------

- The whole sign-off was not run on builds B, C or D. Only its slack check
  was. Electrical limits, IR drop, DRC and LVS of these layouts are not known.
- Each build was made once, with one placement seed.
- The clock nets were not compared, since the estimate prices the tree apart.
- The layout checks that source the platform's ``setRC.tcl`` on placement
  estimates (the SRAM clock check) were not rerun on builds B and D.
