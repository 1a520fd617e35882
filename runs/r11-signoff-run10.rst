Run 11: whole sign-off of the run 10 layout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``2dc329f`` on the
layout of run 10, whose inputs are unchanged since ``1cbffad``. The flow's
results were up to date, so the target went straight to the sign-off
command (8 cores, 75 minutes, about 30 GB at its peak) and then to the
project's own checks. The figures are in ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 840 s
    PASS  slack        42 of 42 items passed, 846 s
    PASS  ir           2 of 2 items passed, 1800 s
    PASS  lvs          11 of 11 items passed, 2547 s
    PASS  drc          3 of 3 items passed, 4480 s
            note: density was not checked
    figures: ... power_mw=299.12 period_ns=10 setup_slack_ns=0.28203 hold_slack_ns=0.10393 ...
    SIGNOFF PASS pasig_rxc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================ ===================== ======================
Figure                       run 8                 run 11
============================ ===================== ======================
verdict                      SIGNOFF FAIL          SIGNOFF PASS
checks passed                28                    29
setup slack, func ss (ns)    +0.458                +0.282
hold slack, ff (ns)          +0.111                +0.104
shift mode, setup and hold   --                    +7.278, +0.104
worst slew, ss (ns)          0.857 (limit 0.75)    0.410
IR drop VDD, VSS             0.054% (all straps)   0.709%, 0.688% (strap ends)
power (mW)                   301.7                 299.1
cell area (um2)              1,259,880             1,242,125
utilization, routed          61.3%                 61.1%
wire length (m)              --                    5.787
router violations, DRC       0, 0                  0, 0
============================ ===================== ======================

The worst setup path runs from the core reset synchronizer to the enable of
an NLMS tap's clock gate. The worst IR drop sits at the tap store macros,
about 1,360 um from the west edge and 1,880 um from the east edge, where the
straps are fed.

Project's own checks
--------------------

``make verify check-sram-clock-routed`` then ran on the same layout, the
equivalence check again after its fix:

- Scan shift: 16 of 16 chains shift as stitched (14,059 scan flops, chains
  of 895 and 896 flops on ``core_clk`` and 620 on ``ring_clk``).
- Control outputs after reset: no unknown value in 1,500 cycles on the RTL,
  the synthesized netlist and the routed netlist.
- Equivalence of the routed netlist with the RTL, scan held off: it first
  failed to run, because hold buffers now drive two ``scan_out`` pins
  directly and the netlist no longer parsed once the port was taken out.
  With the port kept as an unread wire (commit ``0e8881d``) it is proven
  equivalent.
- SRAM clocks: no capture register later and no write or address register
  earlier than its macro by over 0.1 ns, at both corners (capture at most
  0.053 ns after its macro, write and address registers at least 0.053 ns
  after it).
- Global-route WNS against sign-off: 0.123 ns against 0.282 ns, 0.159 ns
  apart, inside 0.3 ns.
- Wire correlation: 74.0% of the long nets within 10%, against 90%. This is
  the one failure of ``make signoff``, and it is listed in
  ``signoff/pending``.

Not checked
-----------

- The DRC ran the kit's KLayout deck (236 rules) without its density rules,
  since the block carries no metal fill; the chip's fill and density check
  cover it. Magic's rules were not run.
- The SRAMs are black boxes to DRC and LVS, and their timing rests on the
  typical view, derated by 10%.
- Power and IR drop take 8 mW for every SRAM, as the specification states,
  and leave out glitches.
- Current density on the supply straps is not judged.
