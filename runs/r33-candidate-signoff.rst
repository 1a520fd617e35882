Run 33: whole sign-off of main's candidate layout
=================================================

Run r32 chose the flow of build u and judged it on part of sign-off. This
run signs off the layout that main's flow builds, from a fresh clone of
commit ``cb08cd6`` (the flow of ``355b6db`` with the new goals and pending
rows) and an empty build folder, with ``make signoff`` (no ``--record``,
since it is not a release). Its final DEF has SHA-256
``f4766b4c34d5bf4f2dd312236a7ab5070a85c553f83bf95079265bd0da32536c``, that
of build u, so the flow repeated exactly from synthesis on. A first attempt
stopped when the disk filled during the mutants, power and gate-level runs
(``No space left on device``); it was run again whole after space was freed,
and the figures below are the second run's.

.. image:: r33-layout.png
   :width: 560

Sign-off
--------

::

    OPEN  rebuilt      0 of 3 items passed
    PASS  design, bench, size, coverage, structure, crossings, placement,
          equiv, grid, antenna, macros, gatesim, parasitics, electrical,
          slack, corners, mutants, power, rtl, exceptions, clocks,
          constrained, sdc, ir, routing, lvs, drc, record
    OPEN  goals        5 of 7 items passed
          fail cell_area_um2: 1.2682e+06 (at most 1.26e+06) [open: ...]
          fail ir_drop_pct: 0.741 (at most 0.74) [open: ...]
    SIGNOFF OPEN pasig_rxc (not signed off): 28 passed; open: rebuilt,
          goals; not applicable: lock, frozen, levels, faults

The lock check has nothing to compare in a clone outside the project's
folder; at main it passes (``signoff run --only lock``: 3 of 3). The two
goals and the views are the rows of ``signoff/pending`` that run r32 wrote:
the candidate has 8,179 um2 more placed cells than release 1.4 and 0.002%
more IR drop on VDD, and its views are not committed, since release 1.4
stays the release.

======================================= ================ ================
Figure                                  Release 1.4, r29 Candidate, r33
======================================= ================ ================
setup at ss_100C_1v60                   +0.338 ns        +0.355 ns
hold at ff_n40C_1v95                    +0.045 ns        +0.126 ns
workload power at 8 ns, energy          337.31 mW,       335.73 mW,
                                        2,058.5 pJ       2,045.8 pJ
placed cells, cell area                 1,260,011 um2    1,268,190 um2
IR drop, VDD                            0.739% (13.3 mV) 0.741% (13.3 mV)
core_clk mean insertion, ss             3.692 ns         3.681 ns
clock skew, port skew                   0.858, 0.455 ns  0.846, 0.195 ns
worst clock slew, typical corner        130 ps           120 ps
wire length                             6.613 m          6.603 m
global-route WNS against sign-off       0.012 ns         0.003 ns
line and branch coverage                99.8%, 99.2%     99.8%, 99.2%
mutants caught                          28 of 30         28 of 30
DRC, router violations                  0, 0             0, 0
======================================= ================ ================

The project's own checks
------------------------

- Scan: 14,078 scan flops, all in chains; 16 of 16 chains shift as
  stitched.
- Four-state: no control output unknown from reset on the RTL, the
  synthesized and the layout netlist.
- Equivalence of the layout netlist with the RTL: exit 0.
- SRAM clock groups: every macro within its bounds at both corners (20
  lines ``ok``).
- The 8 ns case set: 12 BENCH PASS lines.
- Wire capacitance within 10% of extraction for the nets over 200 um:
  82.1% at the slow corner and 81.1% at the fast corner, against 90%
  (``rc_correlation`` in ``signoff/pending``); ``make signoff`` exits 2 on
  this check alone, as for release 1.4.
- Global-route WNS against sign-off: +0.358 against +0.355 ns.

The open items measured again on this layout: global routing leaves 2
tracks of overflow on 2 gcell edges (``runs/r33-congestion.png``); the
router's density scaling still leaves the estimate under the rules byte for
byte the same (+0.323 ns with factors 1 and 2 as without), while the
layer-value estimate moves from -0.365 to -1.576 ns (``make
crowding-probe``); both timers still refuse a slew limit on an SRAM pin
(``STA-0100`` in openroad, "unsupported object type Pin" in sta); the same
two tap-bank mutants survive, since the RTL is release 1.4's.
