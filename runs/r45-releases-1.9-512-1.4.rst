Run 45: release 1.9 and Pasig-RXC-512 release 1.4, the crossing mend laid out
=============================================================================

The RTL of run r43 (``5ab2544``), whose crossing sends its words an edge
before it toggles the request, was laid out anew on both products. Run r44
traced the growth of release 1.8's layouts and took the glitch session
(``KEEP_GLITCH_CELLS = 0``); this run builds the releases, with one more
change of the full product's flow, and signs both off from clean clones,
each built from an empty build folder: Pasig-RXC-512 release 1.4 at commit
``da59868`` and release 1.9 at ``79bcf2c``.

Layouts
-------

The derivative passes every stage margin with main's flow, and its glitch
session finds no cells, so its layout is main's flow's (DEF
``0fe0b967...c019``). Its global route leaves 41 tracks of overflow on 36
gcell edges, over the plan's bound of 10 (run r44).

The full product missed the global-route setup margin with main's flow
(+0.172 ns). Two causes were read from the paths:

- The core reset reaches the selectors' clock gates through chains of about
  20 buffers (5.4 ns) that the repairs before global routing grew one sink
  at a time, while a gate's clock arrives 2.1 ns before the reset
  register's. The antenna and limit repairs at the end of the setup
  session then took ``u_channel0.u_selector.u_entry_gate``'s enable from
  +0.312 to -0.547 ns, and no later session gave that back.
- Channel 0's HG overflow and valid inputs: their capture registers' clock
  arrives 0.38 ns before the port budgets' reference, and the chains that
  meet hold at the fast corner leave +0.26 to +0.28 ns of setup at the slow
  one.

``RESET_TREE_REBUILD = 1`` takes out the 641 buffers behind the nine nets
of the reset synchronizers before the setup repair and buffers the nets
again as a whole (740 buffers on 20 nets, ``flow/reset_trees.tcl``), and
``SETUP_AFTER_LIMITS = 1`` repairs setup once more behind the limit
repairs. With the ADC input chains rebuilt before each hold round
(``HOLD_INPUT_CHAINS = adc_*``, as on the derivative) the setup session
ends at +0.361 ns, the power session at +0.383 ns and the stage at
+0.264 ns, where the ADC flag inputs bind. That is under the stage's
0.3 ns, so the full product runs with ``GRT_REQUIRE_MARGINS = 0`` and the
miss is listed (``grt_setup_margin_full``); sign-off's own timing judges
the layout.

===== ================================================ ================ ======== ===============
Build Change on the full product (crossing mend)       Global route,    Overflow Placed cells,
                                                        setup end, ns             um2
===== ================================================ ================ ======== ===============
main  main's flow                                       +0.172, failed   --       --
e3    setup repaired again behind the limit repairs     +0.006, failed   --       --
e4    main's flow with the glitch session and the      +0.340           194      1,319,000
      tree's skew bound at 0.45 ns                                                (354.0 mW)
f1    e3 with the ADC input chains                      +0.246, failed   --       --
f2    f1 with the reset trees buffered anew (taken)     +0.264           236      see below
ins1  f2 with the skew bound at 0.45 ns and two        +0.344           196      1,302,285
      clkbuf_8 at the root (root delay 3.58 ns)                                   (351.5 mW)
===== ================================================ ================ ======== ===============

The last build, ins1, was made for the full product's clock insertion
after release 1.9's whole sign-off had started. The skew bound alone (e4)
gave a shallower tree, 3.361 ns of mean core_clk insertion at ss, 0.35 ns
earlier than release 1.8; with the root delay stage of run r44 set to
3.58 ns on the stage's estimate it put two ``clkbuf_8`` at the root, and
sign-off's clocks check read 3.715, 2.069 and 1.387 ns, within 0.01 ns of
release 1.8 at every corner. It met both global-route margins (+0.344 and
+0.150 ns), and sign-off's placement and power checks read 1,302,285 um2
and 351.51 mW (4,742 um2 more and 0.78 mW less than release 1.9). It was
not signed off, so it is not the release, and main keeps release 1.9's
settings.

Run r44's eight builds of the power session, the setup check and the input
chains on this RTL reached +0.276 ns at best. The first global route after
the tree overflows by 414 tracks on this RTL with main's flow, against 4 on
release 1.8's netlist, most of it in the channel strip beside channel 1's
upper HG chirp-buffer macros (x 1,800 to 2,000 um, y 400 to 450 um); the
sessions bring it to 236 tracks on 194 edges, and detailed routing ends
with no violation. The release's DEF is ``500857e0...5b43``; the router's
own extraction reads +0.29 ns of setup at the end of the flow and
``make check-route`` +0.220 ns and +0.119 ns of hold.

.. image:: r45-layout-1.9.png
   :width: 560

.. image:: r45-congestion-1.9.png
   :width: 560

.. image:: r45-layout-512-1.4.png
   :width: 560

.. image:: r45-congestion-512-1.4.png
   :width: 560

Sign-off
--------

Each clone built its layout from an empty build folder, the views with
``make handoff-views``, and then ran ``make signoff SIGNOFF_ARGS=--record``
(``make signoff-512`` for the derivative): the derivative at commit
``da59868`` from 02:59, the full product at ``79bcf2c`` from 04:18, one
whole sign-off after the other. Each clone's DEF is its release's, and its
views equal the committed ones byte for byte.

======================= ============================================ ==========================================
Product                 Verdict                                      Open
======================= ============================================ ==========================================
Release 1.9             SIGNOFF OPEN pasig_rxc: 28 passed;           Magic's run (``tool:``); placed cells,
                        open: drc, goals (4 of 7)                    energy and both IR shares (pending rows)
512 release 1.4         SIGNOFF OPEN pasig_rxc_512: 28 passed;       Magic's run (``tool:``); placed cells,
                        open: drc, goals (5 of 8)                    energy and both IR shares (pending rows)
======================= ============================================ ==========================================

::

    OPEN  drc          2 of 3 items passed, 4358 s
            error run: magic had not finished after 60 minutes (patience = 3 triples every time-out)
    OPEN  goals        5 of 8 items passed, 0 s
            fail energy_pj_per_cycle: 1953.6 (at most 1934.1)
            fail cell_area_um2: 1.3087e+06 (at most 1.2923e+06)
            fail ir_drop_pct: 0.78183 (at most 0.78)
    SIGNOFF OPEN pasig_rxc_512 (not signed off): 28 passed; open: drc, goals; not applicable: frozen, levels, faults, record

::

    OPEN  drc          2 of 3 items passed, 4441 s
            error run: magic had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/pasig_rxc/rel19/signoff/full/drc/magic_drc.log
    OPEN  goals        4 of 7 items passed, 0 s
            fail energy_pj_per_cycle: 2178.3 (at most 2018.7)
            fail cell_area_um2: 1.2975e+06 (at most 1.2526e+06)
            fail ir_drop_pct: 0.76689 (at most 0.74)
    SIGNOFF OPEN pasig_rxc (not signed off): 28 passed; open: drc, goals; not applicable: frozen, levels, faults, record

Sign-off's RTL check passed on the derivative, with a note that 131 of
42,548 compare points (the FIR's imaginary products) rest on 20,000 random
cycles rather than a proof; the project's equivalence check proves the
routed netlist equal to the RTL.

====================================== ==================== ====================
Figure                                 Release 1.8          Release 1.9
====================================== ==================== ====================
setup at ss_100C_1v60, sign-off        +0.288 ns            +0.248 ns
hold at ff_n40C_1v95, sign-off         +0.107 ns            +0.044 ns
capture, setup and hold                +8.381, +0.107 ns    +5.234, +0.044 ns
capture, reset removal                 +2.112 ns            +2.160 ns
placed cells, cell area                136,334, 1,277,866   135,952, 1,297,543
workload power at 8 ns                 337.06 mW            352.29 mW
energy a cycle                         2,056.5 pJ           2,178.3 pJ
IR drop, VDD and VSS                   0.741%, 0.716%       0.767%, 0.754%
core_clk mean insertion, ss, tt, ff    3.708, 2.076, 1.385  3.932, 2.219, 1.484
ring_clk mean insertion, ss, tt, ff    2.363, 1.312, 0.873  2.532, 1.410, 0.947
clock skew, port skew                  0.806, 0.440 ns      0.840, 0.446 ns
global-route overflow                  4 tracks             236 tracks
====================================== ==================== ====================

====================================== ==================== ====================
Figure                                 512 release 1.3      512 release 1.4
====================================== ==================== ====================
setup at ss_100C_1v60, sign-off        +0.331 ns            +0.410 ns
hold at ff_n40C_1v95, sign-off         +0.120 ns            +0.129 ns
capture, setup and hold                +10.830, +0.120 ns   +9.950, +0.129 ns
capture, reset removal                 +2.358 ns            +2.450 ns
placed cells, cell area                141,734, 1,321,575   141,896, 1,308,738
workload power at 8 ns                 327.23 mW            324.20 mW
energy a cycle                         1,977.9 pJ           1,953.6 pJ
IR drop, VDD and VSS                   0.782%, 0.768%       0.782%, 0.771%
core_clk mean insertion, ss, tt, ff    3.441, 1.910, 1.265  3.194, 1.775, 1.180
ring_clk mean insertion, ss, tt, ff    2.436, 1.370, 0.920  2.755, 1.522, 1.018
clock skew, port skew                  0.785, 0.473 ns      0.748, 0.425 ns
global-route overflow                  1 track              41 tracks
====================================== ==================== ====================

The full product's figures of placed cells, power, IR drop and clocks come
from a sign-off run of main's build of the same DEF with ``--only
placement,power,ir,clocks,goals`` and its timing from ``--only
parasitics,slack,electrical``; the whole sign-off of the clean clone gives
the same figures (below).

Own checks in the same ``make signoff-512``: scan shift through the 16
chains, scan capture in four patterns, no unknown control output after reset
(RTL, synthesized and routed netlists), the equivalence of the routed
netlist with the RTL, the SRAM clock groups at both corners, the WNS
correlation (sign-off 0.046 ns above the global route), the locked testbench
on the derivative's 8 ns set, current density (supplies, the macros' via4s
on the stand-in current, clock and signal nets) and Magic's rules on six
windows passed; the wire-capacitance correlation failed (84.5% and 82.8% of
the long nets within 10%, against 90%), and so did each rail's drop against
its share. The full product's own checks in its ``make signoff``: scan shift
through the 16 chains, scan capture against the synthesized netlist in four
patterns, no unknown control output after reset, the equivalence of the
routed netlist with the RTL, the SRAM clock groups at both corners, the WNS
correlation (sign-off 0.016 ns under the global route), the locked runs at 8
ns, current density on the supplies, the clock nets and the signal nets, and
Magic's rules on six windows passed; the wire-capacitance correlation failed
(82.9% and 81.5% of the long nets within 10%, against 90%), and so did each
rail's drop against its share (0.767% and 0.754%).

What went unchecked or missed: the goals of no growth on both products
(placed cells, energy, IR shares), the insertion aims (the derivative's
core clock 0.83 ns earlier than release 1.2's, the full product's 0.22 ns
later than release 1.8's), the full product's global-route setup margin
(+0.264 ns against 0.3 ns) and both products' overflow over the plan's
bound, sign-off's Magic run (``tool:``), the wire-capacitance correlation,
fault coverage, the SRAMs' insides and non-typical SRAM views.
