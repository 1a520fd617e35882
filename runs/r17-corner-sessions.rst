Run 17: each corner timed and repaired in a session of its own
==============================================================

Cause
-----

Release 1.0 (run r16) priced the global routes of both corners from the
kit's maximum extraction rules, since the router reads one rules file a
session for every corner in it, and the flow loaded both corners in each
session. At the fast corner that estimate lay 25% over the minimum-rules
extraction in the median and put 4.8% of the long nets within 10% of it.
Hold was repaired at global route on more wire than sign-off extracts, and
the router's final report, which reads one maximum-rules extraction for
both corners, read +0.130 ns of hold where sign-off read +0.100 ns.

Fix
---

From global routing on, each corner is timed in a session that loads that
corner alone and prices its wires from its own rules
(``tools/grt_estimate.tcl`` picks them by the session's corner and stops
in a session of both):

- The stock global-route step only routes (``SKIP_INCREMENTAL_REPAIR =
  1``), in a session of the slow corner.
- ``flow/grt_corner.tcl`` then runs four sessions, each reading the
  database of the one before and routing its changes incrementally:
  ``5_1_2_setup`` (slow corner, maximum rules) repairs setup to the 0.3 ns
  margin, then antennas and the slew and load limits
  (``flow/post_global_route.tcl``); ``5_1_3_hold`` (fast corner, minimum
  rules) repairs hold to the 0.15 ns margin; ``5_1_4_check`` (slow) times
  setup again and repairs what the hold repair took; ``5_1_5_report``
  (fast) reads hold once more and changes nothing. Each writes its slack
  before and after to the flow's reports (``5_1_*.txt``). Only the last
  step writes ``5_1_grt.odb``. The constraints are read again in each
  session, as after the tree, so that port budgets count from that
  corner's clock arrival, as sign-off counts them.
- The routed stage makes no timing repair in this flow (detailed routing,
  fill and the final report). The final report now reads the
  maximum-rules extraction for the slow corner alone and extracts the fast
  corner with the minimum rules (``flow/final_corners.tcl``, which wraps
  the report's one ``read_spef``). It first checks that the report's rules
  file is the maximum rules: the platform names them
  ``rcx_patterns.rules`` (``flow/platform.py``), and the check stopped the
  first build on that name before it compared the contents.
- The route check and the SRAM clock check extract each corner with its
  own rules (``scripts/extract_corners.tcl``).
- ``make rc-correlation`` makes each corner's global-route estimate in a
  session of that corner (``scripts/route_estimate.tcl``) and judges both
  against their own extraction.

Builds
------

The stages up to the clock tree are those of release 1.0; each build
reran global routing and all after it in ``build/flow``.

===== ============================================================== =========================================
Build Flow                                                           Result at global route
===== ============================================================== =========================================
a     antennas and limits repaired after hold, in the check session  hold 0.152 after its repair, 0.122 after
                                                                     the check session's limit repair
b     antennas and limits before hold; sessions kept the placement   setup 0.470 (no repair:
      step's MATCH_CELL_FOOTPRINT, which the stock step clears       ``repair_timing ... -match_cell_footprint``)
c     as b, with the stock step's settings cleared                   setup 0.642, hold 0.153 (commit 23c84a0)
      (``erase_non_stage_variables grt``)
===== ============================================================== =========================================

Build a's final report did not run (the rules-name check above). Build c is
the flow as committed; ``make final`` on commit ``e9a0933``, which only
changes the SRAM Liberty copy (run r19), gave the same final DEF
(``6f90726a...``).

The sessions of build c::

    5_1_2_setup  slow  setup 0.472 -> 0.561   hold 0.458   +110 cells
    5_1_3_hold   fast  hold  0.101 -> 0.153   setup 3.081  +209 cells
    5_1_4_check  slow  setup 0.561 -> 0.642                 +15 cells
    5_1_5_report fast  hold  0.153, setup 3.108

The final report::

    final report: slow corner from .../6_final.spef, fast corner from 6_final_fast.spef
    finish__timing__setup__ws 0.594   finish__timing__hold__ws 0.137

Sign-off's slack and electrical checks on build c
(``signoff run --only slack,electrical``, 6.5 minutes)::

    PASS  electrical   19 of 19 items passed, 388 s
    PASS  slack        42 of 42 items passed, 389 s
    figures: period_ns=10 setup_slack_ns=0.76059 hold_slack_ns=0.11641

``make rc-correlation`` on build c::

    global-route estimate, slow corner
    within 10%: 5492 (82.5%), under 616, over 547, target 90%
    FAIL: 82.5% within 10%, below the target of 90%
    global-route estimate, fast corner
    estimate / extraction of wire capacitance: median 0.989, 10% 0.898, 90% 1.089
    within 10%: 5433 (81.6%), under 694, over 528, target 90%
    FAIL: 81.6% within 10%, below the target of 90%

Before and after
----------------

Slack in ns, setup at the slow corner and hold at the fast corner.

===================================== ===================== =====================
Figure                                run r16 (release 1.0)  run r17, build c
===================================== ===================== =====================
global route, setup                   +0.628                +0.642
global route, hold                    +0.150                +0.153
final report, setup and hold          +0.659, +0.130        +0.594, +0.137
route check, setup and hold           --                    +0.594, +0.121
sign-off setup, hold                  +0.779, +0.100        +0.761, +0.116
global route against sign-off (setup) 0.151                 0.119
long nets within 10%, slow corner     82.4%                 82.5%
long nets within 10%, fast corner     4.8%                  81.6%
fast corner, estimate / extraction    1.252 (median)        0.989 (median)
overflow into detailed routing        4 tracks on 4 edges   10 tracks on 10 edges
router DRC                            0                     0
cell area, router (um2)               1,321,780             1,319,134
===================================== ===================== =====================

We read the following:

- Each corner is now priced from its own rules, and the fast corner's
  estimate moved from 25% over its extraction to 1% under it in the median.
- Hold at global route now reads about what detailed routing keeps: 0.153
  ns at global route, 0.137 ns at the final report and 0.116 ns at
  sign-off. The fall from the final report to sign-off is 0.020 ns (0.030
  in r16). On the worst endpoint of sign-off
  (``u_channel1.u_hg_buffer.word_q[26]``), a session of the fast corner
  reads 0.141 ns with the router's own minimum-rules extraction and 0.116
  ns with sign-off's SPEF of the same layout, so the rest is the difference
  between the two extractions, not the session. ``doc/margins.rst`` now
  gives the routed stage a measured hold margin of 0.02 ns.
- The route check reads 0.121 ns. It re-reads the constraints in a session
  of both corners, where the final report reads the flow's written copy;
  the 0.016 ns between the two was not traced further.
- The global route stands 0.119 ns under sign-off's setup slack, inside the
  0.3 ns limit.
- The hold repair at global route costs no setup at the slow corner here:
  the check session found the slow corner at +0.561 ns after it, as before
  it, and its repair then resized for slack and area.
- The slow corner's figure is unchanged (82.5% against 82.4%), and the fast
  corner is now as good as the slow one. Both miss 90%; run r18 tried the
  router's density scaling, which it ignores under the rules.
- Overflow rose from 4 to 10 tracks, all on edges with free physical
  tracks. The incremental routing of the four sessions reroutes only
  changed nets; a full global route in the check session (tried on build
  c's hold database, not kept) left 7. Detailed routing ends clean.

Not checked
-----------

- Builds a and b were judged at global route and the final report only,
  not by sign-off.
- The full sign-off of this layout is run r20 (release 1.1); here only the
  slack and electrical checks ran.
- The sessions time the functional mode with ``scan_en`` free, as before;
  shift mode is timed only by sign-off.
