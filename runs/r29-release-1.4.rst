Run 29: release 1.4
===================

Release 1.4 is the 125 MHz grade of revision 2, the layout of run r28's
build 9. ``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit ``a9aa9fb`` with an empty build folder, followed by ``make handoff``,
``make check-views``, ``make check-views-selftest``, ``make check-route``,
``make verify-selftest``, ``make power-breakdown`` and ``make
power-selftest``. The clone lay beside the project's checkout, so the lock
check ran in it. Synthesis, the layout, the sign-off and the project's
checks after it took 56 minutes, the sign-off 44 of them and its DRC most
of that. The DEF has the SHA-256 of build 9 (``00715163...5f05``).

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 615 s
    PASS  electrical   19 of 19 items passed, 648 s
    PASS  slack        42 of 42 items passed, 659 s
    PASS  mutants      2 of 2 items passed, 726 s
    PASS  power        4 of 4 items passed, 827 s
    PASS  clocks       16 of 16 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1133 s
    PASS  lvs          11 of 11 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 2617 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_cycles=14780 bench_latency_extra_cycles=16 bench_channel_msps=100 synth_cells=97795
             die_area_um2=6.5783e+06 core_area_um2=6.4863e+06 cell_area_um2=1.26e+06
             wire_length_um=6.6133e+06 power_mw=337.31 period_ns=8 setup_slack_ns=0.33829
             hold_slack_ns=0.045034 energy_pj_per_cycle=2058.5
    SIGNOFF PASS pasig_rxc: 30 passed; not applicable: frozen, levels, faults, record

The goals include the energy a cycle, at most 2,100 pJ. The bench runs the
locked cases at 10 ns (``bench_channel_msps=100``); the power run took the
workload at 8 ns and printed ``FIGURE channel_msps 125.0``. Sign-off's
equivalence notes that 179 of its 42,909 compare points rest on 20,000
random cycles rather than a proof; the project's own equivalence check
(``make equiv``) proves the routed netlist equal to the RTL with exit 0.
The mutant check caught 28 of 30 drawn mutants and every one of the 20 in
control logic; the two survivors are release 1.3's, in the tap bank.

After sign-off
--------------

``make signoff`` went on to the project's checks: 16 of 16 scan chains
shift as stitched (897 or 898 flops on ``core_clk``, 620 on ``ring_clk``,
14,078 scan flops, 75 clock gates); no control output is unknown after
reset on the RTL, the synthesized and the routed netlist; the routed
netlist is equivalent to the RTL; the SRAM clock bounds hold at both
corners; the global-route WNS is 0.012 ns from sign-off's; and the locked
testbench passes the 8 ns case set at 8 ns::

    workload: BENCH PASS            ...
    resets_core: BENCH PASS         resets_alone: BENCH PASS
    PASS: 12 bench runs on tests/cases/period_8ns at 8 ns

It exited 2 on the wire-capacitance correlation alone (81.7% slow, 80.0%
fast, against 90%), which ``signoff/pending`` lists. Then ``make handoff``
built the views, and ``make check-views`` passed::

    ss_100C_1v60: 175 ports timed, model within 0.0091 ns of flat timing
    ff_n40C_1v95: 175 ports timed, model within 0.0021 ns of flat timing
    PASS: 247 ports agree in 4 views, 4 SDC files, pin sides and 2 timing corners
    249 pins; 227 with other antenna figures
    PASS: outline, pins, pin order, shapes and obstructions are equal

against release 1.3's abstract. Its self-test, ``make check-route``
(setup 0.218 ns and hold 0.045 ns on the router's own extraction, every
SRAM input within 0.15 ns of slew), ``make verify-selftest``, ``make
power-breakdown`` (sign-off's 337.31 mW recomputed exactly) and ``make
power-selftest`` passed.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r25)
     - Release 1.4 (r29)
   * - core_clk period
     - 10 ns
     - 8 ns
   * - setup slack, ss_100C_1v60
     - +0.597 ns
     - +0.338 ns
   * - hold slack, ff_n40C_1v95
     - +0.122 ns
     - +0.045 ns
   * - workload power at tt_025C_1v80, 10 ns
     - 272.36 mW
     - 286.06 mW (run r30)
   * - workload power at tt_025C_1v80, 8 ns
     - --
     - 337.31 mW
   * - energy a cycle outside the SRAM allowance
     - 1,924 pJ
     - 2,059 pJ (8 ns), 2,061 pJ (10 ns)
   * - synthesized cells
     - 87,547
     - 97,795
   * - placed cells, cell area
     - 114,638, 1,183,214 um2
     - 135,813, 1,260,011 um2
   * - utilization with taps
     - 60.2%
     - 61.3%
   * - wire length
     - 5.650 m
     - 6.613 m
   * - buffers and inverters of the layout flow
     - 26,234
     - 30,986
   * - hold buffers
     - 470, 0.14 mW
     - 472, 0.25 mW
   * - core_clk mean insertion, ss (tt, ff)
     - 3.685 ns (2.063, 1.377)
     - 3.692 ns (2.068, 1.372)
   * - clock skew (sign-off's), port skew
     - 0.766, 0.283 ns
     - 0.858, 0.455 ns
   * - worst clock slew, typical corner
     - 124 ps
     - 130 ps
   * - global-route overflow into detailed routing
     - 92 tracks on 56 edges
     - 4 tracks on 4 edges
   * - global-route WNS against sign-off
     - 0.094 ns
     - 0.012 ns
   * - IR drop, VDD and VSS
     - 0.64%, 0.62%
     - 0.74%, 0.73%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - mutants caught
     - 28 of 30
     - 28 of 30
   * - wire capacitance within 10%, slow and fast
     - 84.6%, 81.7%
     - 81.7%, 80.0%
   * - spare clusters
     - 125
     - 141

Power by group and by unit at both clocks is in the README (``make
power-breakdown`` on this run and on run r30). The 8 ns figures equal those
of run r28's build 9.

Buffers by cause
----------------

``make buffer-classes`` on the release layout, against release 1.3 (run
r27):

=========================== =========== ===========
Class                       Release 1.3 Release 1.4
=========================== =========== ===========
timing repair               9,418       12,670
fanout splits               9,623       10,227
long-wire repeaters         2,164       3,003
scan enable and test mode   1,561       1,631
clock tree                  1,569       1,522
distribution nets           789         864
SRAM input pins             420         420
hold repair                 404         394
output ports                161         100
ports                       107         134
antenna repair              18          21
added by the layout flow    26,234      30,986
=========================== =========== ===========

With the ADC registers at their pins, at most one buffer stands between an
ADC pin and its register (48 of the 105 ADC pins have one). The other large classes stay, and they grow with the 8 ns
repair: the fanout splits are led by the FIR's delay-line words (1,642
buffers on 244 nets), the NLMS gradient (654) and the tap-set selects
(347 on 18 nets), which the RTL's multiplier structure and select copies
cause and which this release did not change; the long-wire repeaters are
the FIR outputs to the LG chirp-buffer SRAMs in the east, up to 2,250 um,
which the fixed macro placement keeps.

IR drop
-------

The worst drop, 0.74% (13.3 mV) on VDD at x 1329, y 1553 and 0.73%
(13.1 mV) on VSS at x 1365, y 1588, lies just south of the tap store's north
SRAM, near release 1.3's worst point, on the power of the 8 ns workload.

Not run
-------

As before: density DRC, the SRAMs' insides, non-typical SRAM views, current
density and the timing of scan capture. The release 1.1 sign-off from its
folder was not run again; release 1.3's layout was built again from its
commit once (``make release-1.3``) and not signed off again.
