Run 39: capture timing, current density, the kit's full rules and overflow
==========================================================================

The hand-off release needs four things that no earlier run covered: scan
capture timed and simulated, current density checked, the kit's density
deck and Magic's rules, and no global-route overflow in the full product.
This run records the builds and trials that decided them, on release 1.6's
and the derivative's release 1.1 layouts and on trial builds of main. The
releases themselves are run r40.

Capture timing on the released layouts
--------------------------------------

The new capture mode (``constraints/capture.sdc``) was first timed by
sign-off (``--only slack`` with the new configuration) on the layouts of
record.

================================= =================== ===================
Capture mode, worst slack (ns)    Release 1.6         512 release 1.1
================================= =================== ===================
setup, slow (``scan_en`` to SCE)  +10.19              +8.37
setup, fast                       +18.82              +18.51
hold, fast                        +0.128 (SI path)    +0.124 (SI path)
removal, slow                     -0.086              over +0.44
removal, typical / fast           -0.047 / -0.047     met
================================= =================== ===================

::

    fail removal/capture/ss_100C_1v60: -0.085719 ns (at least 0), core_rst_n to
      u_core_reset.meta$_DFF_PN0_/RESET_B; 1 of 6646 endpoints miss

The one miss is the core reset's synchronizer, whose first stage takes the
pin directly: in capture the tester may release the reset 0 ns after the
clock's mean arrival, and that register's clock arrives late in the tree.
Every other reset path runs through the test multiplexer and the reset
tree, about 7.5 ns at the slow corner, well inside the 23.7 ns that the
40 ns period leaves. ``scan_en`` reaches its 14,000 sinks through a chain of
the repairs' inverters and buffers, 11 ns at the slow corner, which the
capture budget also takes with 10 ns to spare.

Capture in the flow
-------------------

The flow gained a capture session after its hold rounds (``CAPTURE_SDC``):
a hold repair of the capture mode at the fast corner and a report at the
slow one that fails the stage under the setup margin.

============ ============================= =========================================
Build        Setting                       Outcome
============ ============================= =========================================
t1           margin 0.15 ns                full product: 2 cells, capture hold -0.043
                                           to +0.150 ns fast (+0.398 slow), the
                                           functional reports unchanged
t1 (512)     margin 0.15 ns                8 buffers on the ring reset's path to its
                                           synchronizer; the functional 5 ns bound on
                                           that path left setup at +0.138 ns, and the
                                           stage failed
t4 (512)     margin 0.10 ns                the router's repair still padded the
                                           narrowly met endpoints (7 buffers), same
                                           failure
release run  0.10 ns, no repair where met  derivative unchanged, DEF ``b0c11221...b51d``
                                           (release 1.1's); full product 4 cells
============ ============================= =========================================

The capture session therefore repairs only where capture's hold is under
0.1 ns. The flow's estimate of the one reset removal (-0.043 ns) was 0.004
ns from sign-off's.

Overflow in the full product
----------------------------

Release 1.6 took 4 tracks on 4 gcell edges into detailed routing, two in
the lower inner channel's band of cells under the lower hg macro (x 1918 to
1952 um, y 538 to 552 um) and two at the upper inner channel's mouth, at
the upper hg macro's north-west corner (x 1649 to 1656 um, y 1442 to 1456
um). Both places carry a band of cells at a macro's pin edge, with the
SRAM registers fixed at the pins, and the edges lie over capacity left after
the layer cuts that model pin access. The fix pads the movable cells in a
box by some sites and legalizes again after the tree and before global
routing (``GRT_SPREAD_BOXES``), so the tree stays as it is.

======= =================================================== ========= ============== =========================
Build   Boxes (2 sites unless noted)                        Overflow  Setup at end   Where the overflow went
======= =================================================== ========= ============== =========================
1.6     none                                                4 on 4    +0.403 ns      band and upper mouth
t2      lower band, upper mouth                             2 on 2    +0.340 ns      lower mouth, logic at
                                                                                     x 1470 um
t3      t2's and the lower mouth, the logic at x 1470 um    1 on 1    +0.404 ns      over the upper hg macro's
                                                                                     address pins
t5      t3's and the corner at 4 sites                      6 on 6    +0.375 ns      along the macro's west
                                                                                     edge
t6      t3's and the channel side of the corner at 3 sites  3 on 3    —              the corner, the logic at
                                                                                     (1470, 1007) and (738, 807)
======= =================================================== ========= ============== =========================

Build t3's boxes were first made the full product's setting. Its remaining track lies
on the gcell edge at x 1656 to 1663 um, y 1456 to 1463 um, over the upper hg
macro's address pins, where six of the address registers are fixed at the
pins; more padding there pushed the movable cells against the macro's west
edge or into the logic, and moved the overflow with them. Detailed routing
of every build ended with no violation.

The boxes were then dropped. Built through detailed routing with the
capture session, build t3's boxes gave DEF ``01b146ff...07ea`` with
1,253,093 um2 of placed cells and 252.357 mW of workload power outside the
SRAM allowance, 467 um2 and 0.022 mW (0.18 pJ a cycle) over release 1.6:
the repairs after the padding sized up 452 um2 of logic and 244 um2 of
remapped gates and took out 442 um2 of load buffers. The release's goals
allow no growth in either, so the full product keeps no boxes and its 4
tracks stay listed (``signoff/pending``, ``grt_overflow``). A sign-off of
that candidate was started and stopped once the goals were known to fail;
its timing had passed in all three modes (66 of 66 items).

Capture's reset budget
----------------------

Without the boxes, build t7 (DEF ``529ddc12...60da``) was release 1.6's
layout with the capture session's 2 hold buffers on the core reset's path
to its synchronizer's first stage, 20 um2 over release 1.6's placed cells.
That register takes the pin directly, and with the reset released 0 ns after
the clock's mean arrival it races the clock. The protocol now has the
tester change the resets 2 to 16 ns after its clock edge (``scan_en`` stays
at 0 to 16 ns), which meets that removal with 1.9 ns to spare, and the
capture session then changes nothing: both products' layouts are their last
releases' (run r40).

Two sign-off runs were lost on the way. Both products' sign-offs side by
side at 8 jobs each reached 44.5 GB, and the kernel stopped the
derivative's; and the goals, rounded below the last releases' own figures
(1,252,626.368 and 1,292,318.186 um2), would have failed a layout equal to
the last release, so they now hold those figures to the report's precision.

Current density
---------------

``make current-density`` was written and first run on the sign-off output of
main's layout at the start of this work (release 1.4's DEF). Its DC half
found 25 single via4 cuts over the 100 C limit where met5 straps meet the
SRAMs' met4 supply stripes (168.4% on VDD and 248.1% on VSS of 1.694 mA a
cut). Sign-off's solve draws each macro's current at one node of its pins,
so the cut nearest that node carries two thirds of it, while the macro
draws its current around its ring through 28 to 30 via4s a net. The
check holds those cuts to a stand-in (26.9% and 25.1%) and lists sign-off's
figure in the pending row ``current_density_macro_vias``. Clock segments
reached 78.2% of the RMS limit, on the met1 stub at a tree driver, and
signal segments 44.2%.

Scan capture simulation
-----------------------

``make scan-capture`` loads every chain of the routed netlist, gives one or
two pulses of one clock and unloads, against the synthesized netlist loaded
through multiplexers. On release 1.6 and the derivative's release 1.1 it
passed four patterns each with no mismatch (13,774 and 13,756 registers
compared after one pulse, 304 unknown, 1,878 after two), and it failed on a
netlist with the gate before ``u_channel0.clear_pad_1`` inverted.

The kit's full rules
--------------------

The density deck and Magic's rules were run on release 1.6's GDS streamed
with the kit's cells (``--only drc`` with ``decks.density`` and
``decks.magic``). The density deck passed in about 3 minutes: over the whole
die met1 covers 24.8%, met2 13.7%, met3 9.3%, met4 11.7% and met5 11.6%,
against its bound of 60% (a clear area of at least 40%). Magic had not finished reading the flat GDS
that sign-off writes for it (1.8 GB) when sign-off's time-out of 60 minutes
stopped it::

    ERROR drc          2 of 3 items passed, 4051 s
      run: magic had not finished after 60 minutes (patience = 3 triples every time-out)

Both products' configurations were then given ``patience = 6``, which
served nothing (run r40) and was taken out again. The KLayout deck took 47
minutes beside it, as in run r37.
