Run 10: test_mode slew, fitted layer values, feed points
========================================================

Run 8 failed sign-off on one net, and the margin of run 9 did not move it.
We traced the net back to its driver. It is part of the ``test_mode`` tree
(port, two slew buffers, ``_092896_`` inv_1, ``_093051_`` inv_2, 550 um of
wire, ``max_cap41533`` buf_4, the select pin of a reset bypass mux). The
functional SDC holds ``test_mode`` at 0 by case analysis, and timing then
computes no slew on the nets that it holds constant. The flow's own timing of
the run 8 layout read 0.00 ns at ``_093051_/Y``. With the case analysis
lifted, the same session read the two pins that sign-off reported::

    max_cap41533/A                          0.750    0.877   -0.127 (VIOLATED)
    _093051_/Y                              0.750    0.875   -0.125 (VIOLATED)

So the flow's wire estimate was not at fault, and the slew margin of run 9
could not help. The transitions are real whenever the tester changes mode.
Freeing ``test_mode`` in the flow's SDC is no fix, since the bypass path from
``core_rst_n`` would then be timed against the 5 ns bound of the resets,
which sign-off never judges in either mode (-4.99 ns in that session). The
repair after global routing (``flow/post_global_route.tcl``) now lifts the
case analysis for ``repair_design`` alone and sets it again after. In this
run that repair resized 14 cells and added 35 buffers on 20 nets.

Two other changes went into the same build:

- ``flow/layer_rc.tcl``, the per-layer values fitted to the extraction of the
  run 8 layout, is sourced at the end of the platform's ``setRC.tcl``. It
  comes after the wire values, so placement and the tree keep the kit's
  figures. A placed database timed with and without it gave the same worst
  slack (-0.179 ns), so only the global-route estimate of the slow corner
  changes.
- Sign-off now feeds each rail at both ends of its 74 met5 straps
  (``signoff/power_sources.toml``, ``make power-sources``). met5 is the top
  metal, so a chip grid can meet the block only at the core's west and east
  edges. This changes no layout.

The layout was built from synthesis to GDS with ``make final def gds`` in
5 minutes 12 seconds on six threads.

Results
-------

Sign-off ran on electrical and slack (``--only electrical,slack``) and on IR
with the feed points, each in a folder of its own::

    FAIL  electrical   19 of 21 items passed, 737 s
            fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
            fail pending/slew/shift/ss_100C_1v60: nothing fails under the pending row ...: remove the row
    PASS  slack        42 of 42 items passed, 739 s
    figures: period_ns=10 setup_slack_ns=0.28203 hold_slack_ns=0.10393
    PASS  ir           2 of 2 items passed, 1254 s
            note: static, with ideal supplies: VDD at the 148 points of power.sources; VSS at the 148 points of power.sources

The two slew rows left ``signoff/pending``. The worst slew in func mode at
the slow corner is now an SRAM address pin at 0.410 ns.

==================================== ============== ==============
Figure                               run 8          run 10
==================================== ============== ==============
slew over the limit, pins            2 (0.857 ns)   0
setup slack, sign-off (ns)           +0.458         +0.282
hold slack, sign-off (ns)            +0.111         +0.104
setup slack, global route (ns)       --             +0.123
setup slack, router's final (ns)     --             +0.240
global-route WNS against sign-off    0.228 ns       0.159 ns
overflow after global route, tracks  166            295
router DRC                           0              0
IR drop VDD, VSS                     0.054% (all)   0.71%, 0.69%
long nets within 10% of extraction   66.1%          74.0%
==================================== ============== ==============

The IR figures of run 8 fed every strap along its whole length and are not
comparable. Setup slack fell by 0.18 ns. The worst path now runs from the
core reset synchronizer to the enable of an NLMS tap's clock gate; the fitted
values price met1, met2 and met4 lower than the kit's, so the repair after
global routing sees less load there. The global route still reads less slack
than sign-off, by 0.159 ns, inside the 0.3 ns limit.

Wire correlation
----------------

``make rc-correlation`` on this layout, with the fitted values in the flow::

    estimate / extraction of wire capacitance: median 0.987, 10% 0.892, 90% 1.127
    within 10%: 4659 (74.0%), under 763, over 878, target 90%

``make layer-rc`` fitted the values again on this layout and tried the long
nets alone::

    nets over 200 um: 6300, C per routed um [0.1663, 0.2032, 0.2328] fF (10%, 50%, 90%);
    best share within 10% with one figure a layer: 73.6% on global-route lengths, 60.4% on routed lengths

This corrects the reading of run 7, which put the spread down to the lengths
of the global route. Given the routed length of every net on every layer,
one figure a layer still places only 60% of the long nets within 10%,
because the capacitance per um of the same wire changes by 40% with its
neighbours. The global route's detours fall where the wiring is dense, so
its longer lengths partly follow that coupling, and it reaches 74%. No
choice of values for the flow's estimator, which has one figure a layer,
reaches 90%. The item stays in ``signoff/pending`` with this figure.

Not checked
-----------

- The whole sign-off was not run on this layout in this record; run r11 is.
- The fit of ``flow/layer_rc.tcl`` comes from the run 8 layout and was not
  refitted on this one (the refit gives values within 1% of it).
- Current density on the supply straps is not judged; the highest segment
  current is 5.2 mA on VDD and 5.8 mA on VSS.
