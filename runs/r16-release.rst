Run 16: global-route estimate from the extraction rules, and release 1.0
=========================================================================

Run r15 found the global route 0.306 ns short of sign-off's setup slack,
over the 0.3 ns limit, because the estimate of the global routes priced
short nets at up to 2.4 times their extraction. This run prices wires from
the kit's maximum extraction rules from global routing on
(``tools/grt_estimate.tcl``, sourced by ``flow/global_route.tcl``), keeps
the fitted values for placement and the clock tree, and measures the wire
correlation with the estimate that the flow now times with
(``scripts/route_extract.tcl``). The stages up to the clock tree are
unchanged, and their databases are those of run r15.

The layout was first built in the working tree and judged at global route
and with sign-off's slack check (``signoff run --only
slack,electrical,parasitics``). It was then built again from an empty build
folder on a fresh clone of commit ``d146184`` with ``make signoff
SIGNOFF_ARGS=--record``, followed by ``make handoff``, ``make check-views``,
``make check-views-selftest`` and ``make verify-selftest``. That is release
1.0. Both builds gave the same layout: the final DEF of the release clone
has the SHA-256 sum of the working tree's, ``c9b28b98...f941c``. The flow and sign-off
took 40 minutes together on 8 cores.

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 378 s
    PASS  slack        42 of 42 items passed, 380 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  lvs          11 of 11 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1956 s
            note: density was not checked
    figures: ... synth_cells=89016 die_area_um2=6.5783e+06 core_area_um2=6.4863e+06
             cell_area_um2=1.2612e+06 wire_length_um=6.0899e+06 power_mw=303.88 period_ns=10
             setup_slack_ns=0.77876 hold_slack_ns=0.10047 timed_endpoints=70774 ...
    SIGNOFF PASS pasig_rxc: 30 passed; not applicable: frozen, levels, faults, record

    global route WNS 0.628 ns (.../5_1_grt.json)
    sign-off WNS 0.779 ns (build/signoff/full/report.json)
    difference -0.151 ns, limit 0.30 ns
    PASS

Results
-------

Slack in ns, setup at the slow corner and hold at the fast corner.

=================================== ===================== =====================
Figure                              run r15               run r16
=================================== ===================== =====================
global route, setup and hold        +0.397, +0.150        +0.628, +0.150
router's final report               +0.557, +0.102        +0.659, +0.130
sign-off setup, hold                +0.703, +0.115        +0.779, +0.100
global route against sign-off       0.306 (limit 0.3)     0.151
long nets within 10%, global route  58.2%                 82.4%
long nets within 10%, placement     54.8%                 56.4%
global-route overflow, tracks       6                     4
cell area, router (um2)             1,338,830             1,321,780
sign-off cell area (um2)            1,278,200             1,261,171
wire length (m)                     6.126                 6.090
power (mW)                          305.8                 303.9
IR drop VDD, VSS                    0.724%, 0.686%        0.72%, 0.68%
router DRC violations               0                     0
=================================== ===================== =====================

We read the following:

- The global route now reads 0.151 ns less setup slack than sign-off,
  inside the 0.3 ns limit. Its repair stops at the 0.3 ns margin with less
  work, so the layout has 17,000 um2 less cell area at the router.
- Hold falls from +0.130 ns at the router's final report to +0.100 ns at
  sign-off. The flow prices the fast corner from the maximum rules at global
  route and in its final report; sign-off extracts it with the minimum
  rules. The 0.15 ns hold margin at global route covers the difference.
- The wire-capacitance target is still missed, at 82.4%, and the fast
  corner's global-route estimate, priced from the maximum rules, places
  4.8% of the long nets within 10% of the minimum-rules extraction.
- The global router leaves 4 tracks of overflow, at the mouth of channel
  1's inner channel, each with physical tracks free; detailed routing ends
  with no violation.

Project's own checks
--------------------

``make signoff`` then ran the project's own checks on the same layout
(``make -k verify check-sram-clock-routed``); the figures of sign-off are in
``runs/signoff.csv``, which its ``--record`` option writes:

- Scan shift: 16 of 16 chains shift as stitched (14,059 scan flops, chains
  of 895 and 896 flops on ``core_clk`` and 620 on ``ring_clk``).
- Control outputs after reset: no unknown value on the RTL, the synthesized
  netlist and the routed netlist.
- Equivalence of the routed netlist with the RTL, scan held off: proven
  (exit 0).
- Global-route WNS against sign-off: 0.151 ns apart, inside 0.3 ns.
- SRAM clocks: no capture register later and no write or address register
  earlier than its macro by over 0.1 ns, at both corners.
- Wire correlation: 82.4% of the 6,666 long nets within 10%, against 90%.
  This is the one failure of ``make signoff`` (exit 2), and it is listed in
  ``signoff/pending``.

``make handoff`` built the 15 views of the manifest in under a minute of
recipe time (the two SPEF files took 7 s each, the two timing models 4 s
each). Lines of ``build/handoff/MANIFEST.csv``::

    view,file,source,bytes,sha256
    gds,pasig_rxc.gds,6_final.gds+sram_gds,210090842,a0acb42e4f80...
    lef,pasig_rxc.lef,6_final.odb,123858,7df12af07784...
    liberty_ss_100C_1v60,pasig_rxc_ss_100C_1v60.lib,6_final.odb+extraction,604514,59b01592727f...
    liberty_ff_n40C_1v95,pasig_rxc_ff_n40C_1v95.lib,6_final.odb+extraction,715501,0ae17fb76263...
    netlist,pasig_rxc.v,6_final.odb,17154226,57b320cd5d87...
    correlation,correlation.json,rc-correlation+wns-correlation,1167,98f9ff82e62f...

``make check-views`` passed (247 ports agree in 4 views, 4 SDC files, pin
sides and 2 timing corners), and ``make check-views-selftest`` failed on
each of its five bad inputs as it must (moved pin, dropped port, shifted
arc, misnamed port, missing view). ``make verify-selftest`` stopped at its
route case the first time, since that case reads the report of ``make
check-route``, which the release sequence had not run. After ``make
check-route`` (pass, setup +0.659 ns and hold +0.121 ns in the router's
timing, SRAM input slew 0.102 ns) all eleven of its cases failed as they
must: scan structure, scan shift, reset outputs, equivalence, wire
correlation, layer fit, SRAM input slew, and four of the slack
correlation. Sign-off's
``rebuilt`` check found the committed LEF and timing models equal to the
ones that this build made.

The floorplan check (``make check-floorplan``) failed in CI on the 129
spare flops, which it counted as flip-flops without a scan twin. It now
leaves out flops with every input tied and no load (commit ``6b60a07``),
and passes on this layout with 75 items; the release build itself does
not run it.

Layout
------

.. image:: ../doc/layout.png
   :width: 600

.. image:: congestion.png
   :width: 600

The congestion map draws the global router's guides as routing demand per
gcell, with its overflow marked (``make picture``).

Not checked
-----------

- The DRC ran the kit's KLayout deck without its density rules; the block
  carries no metal fill. Magic's rules were not run. The SRAMs are black
  boxes to DRC and LVS, and their timing rests on the typical view, derated
  by 10%.
- Power and IR drop take 8 mW for every SRAM and leave out glitches.
- Current density on the supply straps is not judged.
- The layout was built once, with one placement seed.
