Run 25: release 1.3
===================

Release 1.3 is a full new layout of revision 2 with the power measures of
run r24 (build 12). ``make signoff SIGNOFF_ARGS=--record`` ran on a fresh
clone of commit ``54f55d3`` with an empty build folder, followed by ``make
handoff``, ``make check-views``, ``make check-views-selftest``, ``make
check-route``, ``make verify-selftest``, ``make power-breakdown`` and ``make
power-selftest``. The clone lay beside the project's checkout, so the lock
check ran in it. Synthesis, the layout, the sign-off and the project's
checks after it took 48 minutes on 8 cores, the sign-off 37 of them and its
DRC most of that.

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  electrical   19 of 19 items passed, 394 s
    PASS  slack        42 of 42 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 700 s
    PASS  rtl          7 of 7 items passed, 732 s
    PASS  power        4 of 4 items passed, 755 s
    PASS  ir           2 of 2 items passed, 967 s
    PASS  lvs          11 of 11 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 2161 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_cycles=14780 bench_latency_extra_cycles=16 bench_channel_msps=100 synth_cells=87547
             die_area_um2=6.5783e+06 core_area_um2=6.4863e+06 cell_area_um2=1.1832e+06
             wire_length_um=5.6503e+06 power_mw=272.36 period_ns=10 setup_slack_ns=0.59702
             hold_slack_ns=0.12227
    SIGNOFF PASS pasig_rxc: 30 passed; not applicable: frozen, levels, faults, record

The goals include the workload power, at most 273 mW. The lock check found
the testbench, its models and the cases equal to the locked copies, and
``rebuilt`` found the committed abstract and models equal to the build.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r22)
     - Release 1.3 (r25)
   * - workload power at tt_025C_1v80
     - 303.62 mW
     - 272.36 mW
   * - setup slack, ss_100C_1v60
     - +0.761 ns
     - +0.597 ns
   * - hold slack, ff_n40C_1v95
     - +0.116 ns
     - +0.122 ns
   * - synthesized cells
     - 88,279 (layout 89,016)
     - 87,547
   * - placed cells, cell area
     - 1,258,500 um2
     - 114,638 cells, 1,183,214 um2
   * - utilization with taps
     - 61.3%
     - 60.2%
   * - wire length
     - 6.096 m
     - 5.650 m
   * - core_clk mean insertion, ss
     - 4.185 ns
     - 3.685 ns
   * - clock skew (sign-off's), port skew
     - 0.862, 0.452 ns
     - 0.766, 0.283 ns
   * - worst clock slew, typical corner
     - 103 ps
     - 124 ps
   * - IR drop, VDD and VSS
     - 0.72%, 0.68%
     - 0.64%, 0.62%
   * - global-route WNS against sign-off
     - 0.119 ns
     - 0.094 ns
   * - global-route overflow into detailed routing
     - 10 tracks
     - 92 tracks on 62 edges
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - mutants caught
     - 27 of 30
     - 28 of 30
   * - wire-capacitance correlation, slow and fast
     - 82.5%, 81.7%
     - 84.6%, 81.7%

Power by group and by unit
--------------------------

``make power-breakdown`` on this run's sign-off folder recomputed 272.362
mW, sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 mW
     - Release 1.3 mW
   * - clock tree buffers and inverters
     - 15.55 (2,778 cells)
     - 11.51 (1,569 cells)
   * - clock gates
     - 0.13 (39)
     - 0.22 (75)
   * - clock wires
     - 10.97
     - 9.08
   * - register and macro clock pins
     - 69.29
     - 52.74
   * - registers, data and outputs
     - 13.85
     - 14.00
   * - logic gates
     - 53.31
     - 50.69
   * - buffers of the layout flow
     - 34.14 (27,049)
     - 31.60 (24,218)
   * - hold buffers
     - 0.21 (431)
     - 0.14 (470)
   * - SRAM macros, by their Liberty
     - 26.17
     - 22.38
   * - SRAM allowance
     - 80.00
     - 80.00

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 mW
     - Release 1.3 mW
   * - FIR, channel 0 and 1
     - 44.39, 43.91
     - 40.75, 40.67
   * - NLMS, channel 0 and 1
     - 20.05, 20.33
     - 19.39, 18.28
   * - chirp buffers with their SRAMs, channel 0 and 1
     - 15.84, 16.11
     - 15.34, 15.36
   * - selector, channel 0 and 1
     - 3.45, 3.50
     - 2.27, 2.08
   * - channel pipeline, channel 0 and 1
     - 1.81, 2.13
     - 1.79, 1.56
   * - input stage, channel 0 and 1
     - 1.35, 1.37
     - 1.16, 1.05
   * - tap store with its SRAMs
     - 7.22
     - 1.59
   * - register ring and configuration
     - 2.06
     - 0.61
   * - top level and ports
     - 0.27
     - 0.21
   * - clock network
     - 39.85
     - 30.26

3,605 of the 13,456 ``core_clk`` sinks (26.8%) are now behind one of the
75 gates, against 2,032 of 13,449 (15.1%), and 808 registers in 189 banks
still hold their value while clocked (3.68 mW), against 2,372 (11.23 mW).
The sinks sit 11 to 14 levels down, against 13 to 17. There are 39 more
hold buffers, which draw 0.08 mW less.

Checks after sign-off
---------------------

::

    16 of 16 chains shift as stitched
    PASS: no control output unknown from reset (rtl)
    PASS: no control output unknown from reset (build/flow/synth/pasig_rxc.v)
    PASS: no control output unknown from reset (build/checks/netlist/pasig_rxc.v)
    PASS: equivalent (exit 0)
    within 10%: 5187 (84.6%), under 533, over 408, target 90%
    FAIL: 84.6% within 10%, below the target of 90%
    within 10%: 5004 (81.7%), under 698, over 426, target 90%
    FAIL: 81.7% within 10%, below the target of 90%
    difference -0.094 ns, limit 0.30 ns
    sram clock check: no capture register later and no write or address register earlier than its macro by over 0.1 ns
    check_route: pass (setup 0.4949 ns, hold 0.1244 ns)
    PASS: 247 ports agree in 4 views, 4 SDC files, pin sides and 2 timing corners
    PASS: outline, pins, pin order, shapes and obstructions are equal

``make signoff`` therefore ended with exit 2, on the wire-capacitance
correlation alone, which ``signoff/pending`` lists. The self-tests of the
views, of the project's layout checks and of the power breakdown each
failed on their bad inputs, as they must. At the tap-store SRAMs the
write and address registers now come up to 0.058 ns before their gated
macro at the slow corner, inside the 0.1 ns bound.

What is weak or was not run
---------------------------

- The power goal is met by 0.64 mW.
- The abstract is not release 1.2's byte for byte (227 pins with other
  antenna figures); ``signoff/pending`` lists it.
- The power recovery session after global routing resized no cell in this
  build (``doc/margins.rst``), so the recovery comes from the tree, the
  gates and the RTL.
- Global routing overflows by 92 tracks, most of it in one channel.
- The layout carries 125 spare clusters, four fewer than release 1.2; with
  129 the power rose over the goal (run r24, build 13).
- Not run: density DRC, the SRAMs' insides, SRAM views other than the
  typical one, current density, scan capture timing and fault coverage.
