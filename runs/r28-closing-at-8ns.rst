Run 28: closing revision 2 at 8 ns
==================================

Every build is a full layout from synthesis to the final report at 8.0 ns,
in a build folder of its own, judged by sign-off's timing and power checks
(``signoff run --only timing,power``). The changes follow run r27. Overflow
is what goes into detailed routing (``make grt-overflow``), energy is
``(power_mw - 80) * 8`` in pJ a cycle, and the goals are 2,100 pJ and 10
tracks. Builds 0 to 2 ran at 6 router threads, the rest at 5, which the
release keeps, since a layout repeats exactly only at one thread count.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Setup, ss
     - Hold, ff
     - power_mw
     - Energy
     - Overflow
   * - 0
     - release 1.3's RTL and flow, synthesis and SDC at 8 ns
     - -0.183
     - +0.035
     - 334.11
     - 2,033
     - 164
   * - 1
     - 0, chirp start to flops only (RTL), every ADC register placed at its
       pin, the tap-store channels blocked
     - +0.041
     - +0.055
     - 343.41
     - 2,107
     - 13
   * - 2
     - 1 without the ADC registers at their pins
     - +0.038
     - +0.074
     - 352.61
     - 2,181
     - 28
   * - 3
     - 2, repairs give slack beyond their target back for area
     - +0.261
     - +0.072
     - 339.07
     - 2,073
     - 11
   * - 4
     - 2 without the tap-store blockage
     - -0.988 at global route
     - --
     - --
     - --
     - 542
   * - 5
     - 3, every net routed again after the last setup session
     - +0.253 at global route
     - --
     - --
     - --
     - 13
   * - 6
     - 3, the west SRAM column's corners by the inner channels blocked
     - +0.168 at global route
     - -0.017 at global route
     - --
     - --
     - 12
   * - 7
     - 3, the placer's routability target at 80% of capacity
     - +0.067 at global route
     - -0.019 at global route
     - --
     - --
     - 11
   * - 8
     - 3 with both 6 and 7
     - +0.166
     - +0.014
     - 340.42
     - 2,083
     - 8
   * - 9
     - 8 with every ADC register at its pin again, the release layout
     - +0.338
     - +0.045
     - 337.31
     - 2,059
     - 4

Builds 4 to 7 stopped at the flow's own reports, where they already missed
a goal that their predecessor had met.

What we read from the builds:

- Sizing alone closes the datapath at 8 ns: build 0 misses only on
  ``adc_chirp_start``, by 0.183 ns, through the and-or gate of the old
  input stage. With the pin on flops only, no port misses.
- Placing every ADC register at its pin (build 1) meets timing but moves
  the hold repair onto those short paths (911 hold buffers against 364).
  It was dropped after a comparison with build 0, which drew 9.3 mW less
  but also lacked the RTL change and the blockage. Against build 2, which
  differs from it in that placement alone, build 1 drew 9.2 mW less, so
  the comparison that dropped it was the wrong one, and build 9 took it
  back.
- The tap-store channels hold the overflow: without their blockage, 542
  tracks and -0.988 ns at global route (build 4); with it, the rest lies at
  the corners of the west SRAM column beside the inner channels.
- Build 2 met timing but spent 18 mW more than build 0 on sizing, most of
  it in the FIR (60 mW a channel against 55). The repairs then gave slack
  beyond their target back (build 3), which took 13.5 mW off.
- Three attempts at the last tracks of overflow: a fresh route of every
  net after the repairs (13), blockages at the SRAM corners (12), and a
  routability target of 80% for the placer (11). The last two together
  left 8 tracks and kept timing and energy (build 8), with hold at
  +0.014 ns.
- With the ADC registers at their pins again on those settings (build 9),
  every figure improved: setup +0.338 ns, hold +0.045 ns, 2,059 pJ and 4
  tracks. The chirp start's eight flops then stand at its pin between the
  two channels' pins, and the and-or after them drives the word gates up to
  750 um away, inside a full stage. Build 9 is the release layout, and it
  follows the plan's input flops at the west edge.

Hold buffers: 472 in build 9, at 0.248 mW, against 470 and 0.14 mW in
release 1.3 (run r25). Build 0 had 364 at 0.180 mW, build 1 911 at
0.508 mW and build 8 437 at 0.647 mW, with more of them on busy data nets.
Why build 9 needs far fewer than build 1 with the same register placement
was not traced.

Power by group (mW, sign-off's workload at 8 ns, ``make power-breakdown``):

============================ ======= ======= ======= ======= =======
Group                        Build 0 Build 2 Build 3 Build 8 Build 9
============================ ======= ======= ======= ======= =======
clock tree cells             13.68   16.04   15.82   15.99   12.68
clock wires                  11.37   11.68   12.96   12.59   11.94
register and macro pins      65.54   66.12   66.09   66.02   65.50
registers (data)             17.50   18.15   17.43   17.31   17.16
logic: gates                 69.66   79.85   69.51   69.99   71.58
logic: layout-flow buffers   47.96   52.23   48.76   49.65   49.97
hold buffers                 0.18    0.32    0.27    0.65    0.25
SRAM macros and allowance    107.95  107.95  107.95  107.95  107.95
============================ ======= ======= ======= ======= =======

Not run on these builds: DRC, LVS, IR drop, the bench and gate-level runs;
the release run r29 runs them on build 9's layout.
