Run 20: release 1.1
===================

Release 1.1 is the layout of the flow of runs r17 to r19: each corner timed
and repaired in a session of its own from global routing on, with its own
extraction rules, the final report extracting each corner with its own
rules, and the SRAM Liberty copies written as the removal of the kit's
0.04 ns limit and the addition of 0.15 ns on every input. The RTL, the
outline, the macros, the pins and the grid are those of release 1.0.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
``0014aab`` with an empty build folder, followed by ``make handoff``,
``make check-views``, ``make check-views-selftest``, ``make check-route``
and ``make verify-selftest``. The flow and sign-off took 47 minutes together
on 8 cores, DRC 38 of them. The final DEF of the clone has the SHA-256 sum
``6f90726a...26dc52``, that of the working tree's build of the same flow
(runs r17 and r19). The clone lies where the lock of the specification is
not reachable, so sign-off marked its lock check not applicable; the same
check on commit ``0014aab`` in the project's own checkout passed (``signoff
run --only lock``: ``PASS lock 2 of 2 items passed``).

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 454 s
            note: 216 listed macro pins are held to the SDC's limits in place of their own
    PASS  slack        42 of 42 items passed, 457 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  lvs          11 of 11 items passed, 1357 s
    PASS  drc          3 of 3 items passed, 2278 s
    figures: bench_cycles=14780 bench_latency_extra_cycles=16 bench_channel_msps=100 synth_cells=89016
             die_area_um2=6.5783e+06 core_area_um2=6.4863e+06 cell_area_um2=1.2585e+06
             wire_length_um=6.095e+06 power_mw=303.62 period_ns=10 setup_slack_ns=0.76059
             hold_slack_ns=0.11641 timed_endpoints=70774 exceptions=12 excepted_endpoints=1282
    SIGNOFF PASS pasig_rxc: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's own checks after it (``make -k verify check-sram-clock-routed``)::

    16 of 16 chains shift as stitched
    PASS: no control output unknown from reset (rtl, synthesized and layout netlists)
    PASS: equivalent (exit 0)
    global-route estimate, slow corner
    within 10%: 5492 (82.5%), under 616, over 547, target 90%
    FAIL: 82.5% within 10%, below the target of 90%
    global-route estimate, fast corner
    within 10%: 5433 (81.6%), under 694, over 528, target 90%
    FAIL: 81.6% within 10%, below the target of 90%
    global route WNS 0.641 ns (.../5_1_4_check.txt)
    sign-off WNS 0.761 ns (build/signoff/full/report.json)
    difference -0.119 ns, limit 0.30 ns
    PASS
    sram clock check: no capture register later and no write or address register earlier
    than its macro by over 0.1 ns

``make signoff`` therefore ends with exit 1 on the wire-correlation miss,
which ``signoff/pending`` lists. The hand-off::

    15 views in build/handoff/MANIFEST.csv
    ss_100C_1v60: 175 ports timed, model within 0.0282 ns of flat timing
    ff_n40C_1v95: 175 ports timed, model within 0.0125 ns of flat timing
    PASS: 247 ports agree in 4 views, 4 SDC files, pin sides and 2 timing corners
    check_route: pass (setup 0.5939 ns, hold 0.1208 ns)

The self-tests of the views (five bad inputs) and of the verification
targets (swapped scan links, an unreset output, a changed gate, missing
parasitics, a far, a stale and a missing sign-off report, a slew over
0.15 ns) each failed as they must.

Against release 1.0
-------------------

================================== ===================== ===================== ==========
Figure                             release 1.0 (r16)     release 1.1 (r20)     change
================================== ===================== ===================== ==========
sign-off setup slack, ss (ns)      +0.779                +0.761                -0.018
sign-off hold slack, ff (ns)       +0.100                +0.116                +0.016
global route, setup and hold (ns)  +0.628, +0.150        +0.642, +0.153
final report, setup and hold (ns)  +0.659, +0.130        +0.594, +0.137
global route against sign-off      0.151 ns              0.119 ns              better
long nets within 10%, slow corner  82.4%                 82.5%                 +0.1 pts
long nets within 10%, fast corner  4.8% (maximum rules)  81.6% (minimum rules) +76.8 pts
overflow into detailed routing     4 tracks, 4 edges     10 tracks, 10 edges   worse
router DRC                         0                     0
cell area, sign-off (um2)          1,261,171             1,258,530             -2,641
utilization after routing          61.4%                 61.3%
wire length (m)                    6.090                 6.095                 +0.1%
power, tt workload (mW)            303.9                 303.6
IR drop, VDD and VSS               0.72%, 0.68%          0.72%, 0.68%
worst clock slew, tt (ps)          102                   103
SRAM input slew, ss (ns)           0.092 sign-off,       0.092 sign-off,
                                   0.102 router          0.105 route check
================================== ===================== ===================== ==========

Figures that got worse, and why they are accepted:

- Setup slack fell by 0.018 ns. The repair at global route aims at the
  0.3 ns margin; the routed-only layout stood at +0.472 ns, over it, and
  the repair then sized for slack and area. The release keeps 0.761 ns at
  sign-off, and the global route now reads 0.119 ns from it.
- Overflow rose from 4 to 10 tracks. Each of the four repair sessions
  reroutes only the nets it changes, where release 1.0's single session
  ended with the stock passes. All ten edges have free physical tracks and
  detailed routing ends with no violation (run r17; a full global route at
  the end left 7, not kept). It stays in ``signoff/pending``.
- The final report's setup fell from 0.659 to 0.594 ns, with the same
  cause as the sign-off figure; it stays 0.167 ns under sign-off.
- Wire length rose by 0.1% and the SRAM input slew read by the route check
  by 0.003 ns; both are within the noise of a changed repair.

Clocks and ports
----------------

Clock arrival at the registers in func mode on sign-off's extraction
(minimum, mean, maximum, ns), with the helper that sign-off counts port
budgets by: core_clk 3.824, 4.185, 4.684 at ss_100C_1v60, 2.182, 2.346,
2.632 at tt_025C_1v80 and 1.468, 1.572, 1.747 at ff_n40C_1v95; ring_clk
2.237, 2.258, 2.313, then 1.232, 1.257, 1.285, then 0.819, 0.844, 0.858.
The worst port slacks (setup at ss, hold at ff) are in
``doc/integration.rst``.

The layout picture (``doc/layout.png``) and the congestion map with the
ten overflowing gcells (``runs/congestion.png``) were drawn from this
layout with ``make picture``.

Not checked
-----------

- DRC without the density rules (the block carries no fill), the SRAMs as
  black boxes in DRC and LVS, SRAM timing on the typical view only, no
  current-density check, no metal-only fix tried on the spares, as in
  release 1.0.
- The lock check inside the clone (not applicable there); it passed in the
  project's checkout.
- ``make crowding-probe`` is newer than commit ``0014aab``; it ran on the
  same layout in the working tree (run r18).
