Run 31: where release 1.4's area and energy go
==============================================

Release 1.4 closes revision 2 at 8.0 ns with 1,260,011 um2 of placed cells
and 2,059 pJ a cycle (run r29). Its synthesis accounts for 963,474 um2; the
layout flow adds 296,537 um2, against 264,158 um2 in release 1.3. Before any
change for release 1.5 we split both figures by unit and by cell class, and
priced each cause of the layout flow's buffers that release 1.4 named.

The layout is the release 1.4 DEF (SHA-256 ``00715163...5f05``), signed off
again for timing, power and placement alone (``signoff run --only
timing,power,placement``), which gives run r29's figures exactly: setup
+0.338 ns, hold +0.045 ns, 337.311 mW, 1,260,011 um2. The tables come from:

- ``make power-breakdown`` on that sign-off folder (instance powers),
- ``make buffer-classes`` (buffers and inverters of each flow stage, traced
  to the root net of their tree),
- ``make area-classes`` (``scripts/area_classes.py``): cell area from the
  typical Liberty and power by unit and class, for the layout and for the
  synthesized netlist. It fails unless the layout's area equals sign-off's
  ``cell_area_um2`` within 0.01% and its power the breakdown's sum; with a
  report whose area was raised by 5% it failed as it should,
- ``make buffer-causes`` (``scripts/buffer_causes.py`` with
  ``scripts/buffer_slack.tcl``): the trees of the named causes, and the setup
  slack through every buffer that the layout flow added, timed on sign-off's
  slow-corner extraction (worst +0.338 ns, as sign-off).

The census had missed the delay cells (``clkdlybuf4s*``, ``dlygate4sd*``),
137 cells. With its pattern corrected, the layout flow added 31,123 buffers
and inverters, not 30,986, and 472 hold buffers, not 394 (run r29's table
counted the same layout without them).

Cell area by class
------------------

Multipliers are found in the flat netlist as the fan-in cones of the
registers after each multiplier. Digit selects are the gates fed by the Booth
operand alone, partial products the gates that join them with the other
operand, and the carry-save tree the rest of the cone (the script's
docstring gives the rule; the tap-set multiplexers in front of the FIR stay
in the rest of the logic).

================================== ======= ========= ========= =========
Class                                cells    layout synthesis  layout
                                              um2       um2       adds
================================== ======= ========= ========= =========
registers as synthesized            14,078   317,560   315,915    +1,644
scan overhead of the registers           0    88,201         0   +88,201
clock gates                             75     1,505     1,408       +98
multiplier digit selects             3,669    20,566    26,135    -5,569
multiplier partial products         26,570   178,110   175,682    +2,427
multiplier carry-save trees         27,006   220,674   205,319   +15,355
rest of the logic                   29,393   226,086   219,096    +6,989
buffers of synthesis                 2,180    10,530    19,910    -9,380
tie, spare and antenna cells         1,719    12,067         8   +12,059
clock tree                           1,522    20,636         0   +20,636
hold buffers                           472     2,360         0    +2,360
timing repair                       12,670    58,267         0   +58,267
fanout splits                       10,227    61,759         0   +61,759
long-wire repeaters                  3,003    19,536         0   +19,536
scan enable and test mode            1,631    10,295         0   +10,295
distribution nets                      864     6,420         0    +6,420
SRAM input pins, ports, antennas       734     5,440         0    +5,440
total                              135,823 1,260,011   963,474  +296,537
================================== ======= ========= ========= =========

So the layout flow's buffers (184,713 um2) and the scan twins (88,201 um2)
make 92% of its additions. By unit, the FIR takes 641,944 um2 of the layout
(51%), 112,447 um2 of it added by the flow (70,471 um2 of buffers, 35,460 um2
of scan); the NLMS 355,940 um2, 78,006 um2 added. The FIR's product
registers ``rows_q`` alone are 4,120 scan flops, 106,525 um2, a twelfth of
the placed area: every tap's four products stand there in carry-save form,
8 rows of 28 bits a tap, although the next stage only adds the four rows of
each component.

Workload power at 8 ns
----------------------

Sign-off's 337.311 mW is 257.311 mW of cells and macros and the 80 mW SRAM
allowance. By class (mW, tt_025C_1v80):

================================== ======= ========= ======= =====================
Class                                cells  total mW   share  of the flow's buffers
================================== ======= ========= ======= =====================
registers (54.08 mW clock pins)     14,078    71.24    27.7%
clock gates                             75     0.29     0.1%
multiplier digit selects             3,669     5.42     2.1%
multiplier partial products         26,570    16.92     6.6%
multiplier carry-save trees         27,006    28.69    11.2%
rest of the logic, its buffers      31,573    20.16     7.8%
clock tree                           1,522    36.03    14.0%  41.6%
timing repair                       12,670    19.58     7.6%  22.6%
fanout splits                       10,227    20.56     8.0%  23.7%
long-wire repeaters                  3,003     9.25     3.6%  10.7%
hold, SRAM inputs, ports, scan en.   3,701     1.21     0.5%   1.4%
tie, spare and antenna cells         1,719     0.00     0.0%
SRAM macros by their Liberty            10    27.95    10.9%
================================== ======= ========= ======= =====================

By unit, the FIR draws 111.63 mW (18.9 and 18.8 mW in registers, 19.4 and
19.1 mW in the multipliers, 12.6 and 12.3 mW in buffers), the NLMS 52.42 mW,
the chirp buffers 40.64 mW (27.86 mW of it the SRAMs), the clock network
36.32 mW. ``rows_q`` draws 25.64 mW.

The named causes
----------------

Every buffer and inverter of the cause's trees, with its area and its power at
the 8 ns workload:

====================================== ====== ====== ======= ======= ====== =====
Cause                                   nets  sinks  spread   cells    um2    mW
====================================== ====== ====== ======= ======= ====== =====
FIR delay-line words ``line``             383     20     531   1,975 10,938  8.09
FIR input registers ``pin_lg_*``           48     10     697     176    995  0.73
NLMS gradient                              84     63     495     654  3,744  1.98
NLMS shift ``amount``                      24     58     119     243  1,385  0.07
tap-set selects ``tap_set``                18     67     279     347  1,931  0.00
FIR outputs ``y`` to the LG SRAMs          64      4   2,120     377  3,070  2.80
kept from timing-driven placement       9,002      2     146  15,604 86,788 27.13
====================================== ====== ====== ======= ======= ====== =====

Sinks and spread (um) are the medians over the cause's nets.

The tap-set trees draw nothing, since the selects change only at a chirp
swap, but 207 of their 343 added cells stand on paths with under 0.5 ns of
slack: the select starts the FIR's latest path in synthesis too
(``tap_set`` to ``rows_q``, +0.05 ns by its estimate, 2.3 ns of it in the
select's five-level tree and multiplexer). The ``y`` repeaters serve the
2.1 mm to the east; none is on a path under 0.5 ns.

Which buffers 8 ns needs
------------------------

Of the 28,516 buffers that the flow added outside the clock tree, hold,
SRAM inputs and ports, by the worst setup slack through each at sign-off:

============================ ====== ======= =====
Slack                         cells     um2    mW
============================ ====== ======= =====
under 0.5 ns                  1,620  11,210  2.47
0.5 to 1.5 ns                16,074  84,388 33.05
over 1.5 ns                   9,182  51,409 14.06
untimed (scan enable trees)   1,640  10,329  0.00
============================ ====== ======= =====

The first row is what 8 ns needs. 5,718 of timing-driven placement's kept
buffers (31,662 um2, 8.13 mW) stand on paths with over 1.5 ns: placement's
model, with ideal clocks and rough wires, saw worst slacks down to -11.6 ns
in its own log, and that model is gone once the tree is built. Of the 9,182 cells
over 1.5 ns, 4,980 drive a single sink, 2,528 of them within 100 um.

Hold repair and the last setup session at global route
------------------------------------------------------

=========================== ============ ============ ============
Session                      slow setup   fast hold    cells
=========================== ============ ============ ============
after setup and power         +0.349 ns   +0.070 ns
hold, fast corner             +0.084 ns   +0.150 ns   +120 (452 um2, 0.10 mW)
setup check, slow corner      +0.326 ns   +0.075 ns   -2,873 buffers, +1,252, 2,043 cones rebuilt
=========================== ============ ============ ============

The hold session's 120 ``clkbuf_1`` cost 0.265 ns of slow-corner setup, on
the ADC chirp-start input into its eight capture registers above all. The
check session then gave slack back as it repaired (21,574 um2 of movable area
less), which took 0.075 of the 0.080 ns of hold, and global routing ended
under its 0.15 ns hold margin.

What follows
------------

- RTL: reduce each FIR component's two products in one carry-save tree and
  register two rows, not four (``rows_q`` from 8 to 4 rows a tap: about
  53,000 um2 and 12.8 mW); pay for the two tree levels that this adds in front
  of ``rows_q`` by a copy of the tap-set select for each 8-bit quarter of a
  tap word, which takes the select's tree out of that stage. The delay-line
  copies (1,761 um2, 23 pJ by the estimate), the gradient and ``amount``
  copies (a cost in area, under 2 pJ) and Booth digits from the gradient
  (33,814 um2 more) are not taken.
- Floorplan: moving the LG chirp buffers next to the FIR saves 2,549 um2 and
  18.6 pJ at most and swaps the HG words onto the same distance; the eight
  positions stay.
- Flow: global-route sessions in the order setup, power, hold, a setup
  check that removes and downsizes nothing, and a fast-corner report that
  fails the stage under 0.15 ns; trials of not keeping, or keeping later, the
  placement repairs, and of taking out the left-over buffers once the tree
  is built (run r32).
