Run 24: power recovery on revision 2
====================================

Each measure below comes from the breakdown of run r23. Every build is a
full layout of revision 2 from synthesis to the final report, in a build
folder of its own, judged by sign-off's ``power`` check alone
(``signoff run --only power``: the workload on the final netlist, with
extraction), so that every figure is sign-off's ``power_mw`` with the
80 mW SRAM allowance. Builds take 6 minutes, the power check 13.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - power_mw
     - Clock network
     - Registers
     - Logic
     - Macros
   * - release 1.2
     - run r22, for reference
     - 303.62
     - 39.85
     - 69.94
     - 87.66
     - 106.17
   * - 0
     - revision 2 in release 1.2's flow, each clock gate at the centre of
       its registers
     - 298.17
     - 35.66
     - 70.04
     - 86.30
     - 106.17
   * - 1
     - revision 2 in release 1.2's flow, power recovery after global
       routing, no gate moved
     - 299.70
     - 38.47
     - 70.00
     - 85.07
     - 106.17
   * - 3
     - 1 with the leaves aiming at 0.2 ns, up to 32 registers within 160 um
     - 297.45
     - 34.29
     - 70.05
     - 86.94
     - 106.17
   * - 4
     - 3, gates at their registers, 34 new clock gates over 1,571 registers,
       5,284 FIR pipeline registers without reset (first attempt)
     - 277.77
     - 31.33
     - 58.99
     - 81.29
     - 106.17
   * - 5
     - 4 with the repair giving slack beyond its target for area
     - 279.45
     - 32.13
     - 59.19
     - 81.96
     - 106.17
   * - 6
     - 5 with the tap store's SRAM clocks gated, each gate the leaf of its
       SRAM group
     - 283.67
     - 36.72
     - 59.56
     - 85.01
     - 102.38
   * - 7
     - 4 with the tap store's SRAM clocks gated, each gate at its macro's pin
       in the main tree (second attempt)
     - 274.74
     - 31.19
     - 58.99
     - 82.18
     - 102.39
   * - 8
     - 7 with 2,148 more pipeline registers without reset in the NLMS,
       selector, chirp buffers and input stage (third attempt)
     - 272.36
     - 30.26
     - 57.29
     - 82.43
     - 102.38
   * - 9
     - 8 with the leaves aiming at 0.22 ns, up to 40 registers within 200 um
     - 273.20
     - 30.97
     - 57.32
     - 82.52
     - 102.38

Builds 10 to 12 mend what the whole sign-off of build 8's layout found
(below); build 12 is the release 1.3 layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - power_mw
     - Global-route overflow, tracks
     - Pins over slew or load limits at the final report
   * - 8
     - as above
     - 272.36
     - 106
     - 26 (29 in the router's extraction)
   * - 10
     - 8 with a soft blockage in the channel between each tap-store SRAM
       and its chirp-buffer neighbour, and the slew and load repair in the
       last setup session
     - not measured
     - 3
     - 0
   * - 11
     - 10 with a hold session after that repair
     - 277.27
     - 3
     - 0
   * - 12
     - 8 with the router's repair of slew and load after detailed routing
     - 272.36
     - 106
     - 0
   * - 13
     - 12 with 129 spare clusters in place of the flow's 125
     - 273.81
     - not counted
     - 0

The groups are sign-off's own (``clock_``, ``sequential_``,
``combinational_`` and ``macro_power_mw``; macros include the allowance).

What each measure gave
----------------------

* Clock gates at their registers: before the tree, each gate moves to the
  centre of the registers that it clocks. Builds 0 and 1 differ in this and
  in the recovery, and their clock networks by 2.8 mW; the 36 NLMS tap gates
  had stood up to 190 um from their 48 registers.
* Power recovery after global routing: 7,696 cells resized, 5,640 of them
  down, setup from +0.670 to +0.352 ns at the global route, against its
  0.3 ns margin. Logic fell by 1.2 mW (builds 0 and 1).
* Planned leaves (build 3 against 1): the leaves aim at 0.2 ns at the slow
  corner, about 0.13 ns at the typical one, against the tree builder's own
  0.163 ns. Clock buffers fell from 1,877 to 1,435 and the clock network by
  4.2 mW; the deepest sink lies 13 levels down, against 17.
* RTL gating and FIR pipeline without reset (build 4 against 3): 20 mW
  in all, 11 of them registers and 3 the clock network.
* Slack for area (build 5): the repair after the tree resized 19,500 cells
  against 32,000, but power rose by 1.7 mW; dropped.
* Tap store SRAM clocks (builds 6 and 7): the macros fall by 3.8 mW. As the
  leaf of an SRAM group, the gate made the tree hold every other sink back
  to the group's arrival, 0.5 ns later, with 300 more buffers (build 6). At
  the pin, in the main tree, the gate costs nothing in the tree (build 7).
  The SRAM clock check passes on both (capture register 0.036 ns before
  the macro at most, write and address registers after it).
* More pipeline registers without reset (build 8 against 7): 2,148
  registers of the NLMS update operands, the selector's sample words and
  the chirp buffers' and input stage's data words, 2.4 mW, 1.7 of them
  registers and 0.9 the clock network.
* Leaves at 0.22 ns with up to 40 registers within 200 um (build 9): 1,586
  clock buffers against 1,358, and 0.84 mW more; its largest leaf slew of
  0.226 ns at the slow corner would also have come within a few ps of
  sign-off's 150 ps at the typical corner. Dropped.

* Limits after routing (builds 10 to 12): the whole sign-off of build 8's
  layout, built again from an empty folder at commit ``f6cf5a1`` (SIGNOFF
  FAIL, 29 checks passed, the power goal among them at 272.36 mW, the same
  figure), failed only its electrical check,
  22 pins over the 0.75 ns slew limit at the slow corner (worst 1.604 ns on
  ``u_channel1.u_input.pin_lg_valid``, driven by the one-drive port buffer
  ``input1393`` over 400 um) and two over their load limit. The registers
  without reset moved the placement, and the placer filled the 60 um
  channel between the tap store's north SRAM and the chirp-buffer SRAM east
  of it, whose pins face it: global routing overflowed by 106 tracks there,
  against 4, and the detours of those nets outgrew the repairs of the
  global-route sessions. Blocking the channel (build 10) cleared the
  overflow but moved the placement again and cost 4.9 mW in logic and
  clock (build 11), so it was dropped. The router's own repair on its
  extraction after detailed routing (build 12) found 29 pins over their
  limits, resized 9 cells and added 4 buffers in one round, and left none,
  with the power of build 8.

* Spare clusters (build 13): the flow places one cluster for every 1% of
  the placed cells, which gave release 1.1 its 129 and gives release 1.3
  125. Held at 129, the four more clusters moved the detailed placement
  after them, and power rose by 1.45 mW to 273.81 mW, with hold at +0.036
  ns. The router's recovery of setup slack after routing, tried on build
  13 to win it back, offered 3.2% of cell area but took setup under its
  margin, and the router took the change back, at a margin of 0.1 ns and
  at none. Release 1.3 keeps 125 clusters, and ``signoff/pending`` lists
  it.

Attempts at the target
----------------------

The target is 273 mW. Build 4 missed it by 4.8 mW and build 7 by 1.7 mW;
build 8 meets it at 272.36 mW, 0.64 mW under, and build 12, which keeps
its power, is the release 1.3 layout. Against release 1.2 it saves 31.3 mW: 9.6 in the clock network,
12.7 in the registers, 5.2 in the logic and 3.8 in the macros.

The margin is small. The builds repeat at the flow's fixed thread count
(the inputs of build 6, built a second time in another folder, gave the
same clock tree, latency and slack to the last digit), so the release
build from an empty folder is expected to reproduce it (run r25), but any
later change of the RTL or the flow has to be judged against it again.

Not run on these builds: every other sign-off check. They run on the
release layout (run r25).
