Run 40: release 1.7 and Pasig-RXC-512 release 1.2, the hand-off release
========================================================================

Both products were signed off from clean clones of commit ``91d7e27`` with
the capture mode, the density deck and Magic's rules. Neither layout
changed: ``make signoff`` built release 1.6's DEF (``7f29991f...b1ae``) and
``make signoff-512`` release 1.1's (``b0c11221...b51d``), since the capture
session of the flow found capture's hold met and changed nothing, and the
full product keeps no spread boxes (run r39). Their GDS is streamed with
the kit's cells.

How the runs went
-----------------

Each clone built its layout from an empty build folder at commit
``91d7e27``. The sign-off ran at commit ``a013a74`` in the same clones,
whose changes from ``91d7e27`` are the sign-off configuration's time-out
(back to sign-off's own) and the pending rows, and documents: the
derivative's from 05:08 at 8 jobs and the full product's from 05:30 at 4
jobs. Earlier starts were stopped: at 2 jobs each, Magic held one of the two
slots and left one to every other check; with six times the time-outs,
Magic would have held the run for hours without finishing; and the first
sign-offs of commits ``0b19327`` and ``5be3dea`` were overtaken by the
changes of run r39. When the full product's run started beside the
derivative's, memory reached 48.2 GB and the kernel stopped the
derivative's sign-off, after 25 of its checks had passed; it is to be run
again alone.

======================= ============================================ ==========================================
Product                 Verdict                                      Open
======================= ============================================ ==========================================
Release 1.7             SIGNOFF OPEN pasig_rxc: 29 passed; open:     Magic's run (``pasig_rxc*:drc:run``,
                        drc; goals 7 of 7                            ``tool:``)
512 release 1.2         stopped after 25 checks passed (all but      the run, to be repeated alone
                        mutants, routing, LVS, DRC and the goals)
======================= ============================================ ==========================================

::

    OPEN  drc          2 of 3 items passed, 4560 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN pasig_rxc (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

Capture mode
------------

Worst slack of the capture mode (ns), with the paths from ``scan_en`` and
the reset pins. Hold at the fast corner is the functional mode's own
worst path, a scan-in path, in both products.

=================== ============ ============ ============ ============
Capture, worst      Full, ss     Full, ff     512, ss      512, ff
=================== ============ ============ ============ ============
setup               +10.192      +18.819      +8.371       +18.510
hold                +0.481       +0.128       +0.440       +0.124
``scan_en`` setup   +10.192      +18.940      +8.371       +18.510
``scan_en`` hold    +0.984       +0.285       +0.691       +0.240
reset recovery      +14.494      +20.579      +13.708      +20.306
reset removal       +1.914       +1.953       +2.545       +2.198
=================== ============ ============ ============ ============

::

    full, ss, setup:   scan_en -> u_channel0.u_selector.entry[84]/SCE       +10.192
    full, ss, removal: core_rst_n -> u_core_reset.meta/RESET_B              +1.914
    512, ss, setup:    scan_en -> u_channel0.u_fir.line[112]/SCE            +8.371
    512, ss, removal:  ring_rst_n -> u_ring_reset.meta/RESET_B              +2.545

At the typical corner capture's worst setup is +16.346 ns (full) and
+15.602 ns (derivative), and its worst removal +1.953 and +2.301 ns.

Beside the last releases
------------------------

The layouts are the last releases', so every figure of the functional and
shift modes is theirs; sign-off measured them again here.

==================================== =============== =============== =============== ===============
Figure                               Release 1.6     Release 1.7     512 1.1         512 1.2
                                     (r37)           (r40)           (r37)           (r40)
==================================== =============== =============== =============== ===============
DEF SHA-256                          7f29991f...b1ae the same        b0c11221...b51d the same
setup at ss, func                    +0.393 ns       +0.393 ns       +0.312 ns       +0.312 ns
hold at ff, func                     +0.128 ns       +0.128 ns       +0.124 ns       +0.124 ns
setup at ss, shift                   +16.618 ns      +16.618 ns      +16.750 ns      +16.750 ns
setup at ss, capture                 not timed       +10.192 ns      not timed       +8.371 ns
hold at ff, capture                  not timed       +0.128 ns       not timed       +0.124 ns
global route, setup and hold         +0.403, +0.150  the same flow   +0.307, +0.150  the same flow
placed cells, um2                    1,252,626.37    1,252,626.37    1,292,318.19    1,292,318.19
workload power at 8 ns               332.34 mW       332.34 mW       321.76 mW       321.76 mW
energy a cycle                       2,018.68 pJ     2,018.68 pJ     1,934.08 pJ     1,934.08 pJ
IR drop, VDD and VSS                 0.732, 0.715%   0.732, 0.715%   0.769, 0.753%   0.769, 0.753%
mean core_clk insertion, ss          3.685 ns        3.685 ns        4.022 ns        the same tree
clock skew, port skew (ns)           0.790, 0.308    0.790, 0.481    0.782, 0.394    the same DEF
wire length                          6.59 m          6.59 m          7.12 m          the same DEF
global-route overflow                4 tracks        4 tracks        5 tracks        5 tracks
wire capacitance, slow, fast         83.1, 81.2%     83.1, 81.2%     84.6, 83.2%     the same DEF
==================================== =============== =============== =============== ===============

Release 1.7's port skew is 0.481 ns against 0.308 ns in release 1.6:
the capture mode adds the port paths of ``scan_en`` and the resets, whose
registers lie up to 0.481 ns from the mean arrival (the limit is 0.5 ns).
The derivative's figures are from its run's own reports (timing, the power
of ``power/instances.tsv`` and the IR solution), since its run stopped
before the report was written. Placed cells by class, the flow's buffers,
hold cells and the clock tree are those of runs r37, since the DEFs are the
same.

The kit's full rules
--------------------

Sign-off's drc check runs the KLayout deck, the density deck and Magic's
rules. On release 1.7 the KLayout deck found no marker in 41 minutes and
the density deck none in about 7 minutes (met1 24.8%, met2 13.7%, met3
9.3%, met4 11.7%, met5 11.6% of the die, against at most 60%). Sign-off
streams its own checked copy of the GDS and first holds it to the database:
no shape missing and no cell different.

Magic reads a flat copy of the GDS that sign-off writes (1.80 GB for the
full product, 1.71 GB for the derivative) and did not finish reading it in
any run::

    run          started  read after            then
    512 (8 jobs) 03:11    1,294 MB in 113 min   0.3 MB a minute
    full (4)     04:08    1,338 MB in 54 min    0.4 MB a minute
    1.6 (r39)    00:29    still reading at sign-off's time-out of 60 min

At those rates the rest would take over 18 hours, so the six-fold time-out
was taken out again and Magic's run is a ``tool:`` row
(``pasig_rxc*:drc:run``). An own Magic run on the hierarchical GDS of the
derivative read it in 62 s and was still checking after 40 minutes.
``make magic-windows`` stands in: Magic's full rules on six flat windows a
product, each 150 um square and clipped with 5 um round it, at the dense
logic, the SRAM corners and channels and the pin edges, with the kit's
SRAMs black boxes as in sign-off::

    512:  logic, sram, gap, upper, west, east     no marker, 3 to 57 s a window
    full: logic, mouth, band, west, south, store  no marker, 10 to 34 s a window
    note: window upper: 10 markers inside the kit's SRAMs, not counted

With a met1 spacing fault put in each window (``make
magic-windows-selftest``) the check fails (10 markers in the logic
window). The windows cover about 0.2 mm2 of each die, so the rest of the
block has no Magic run; the KLayout deck covers all of it.

Current density
---------------

``make current-density`` ran in release 1.7's ``make signoff`` on its
sign-off folder and passed every half (the derivative's run stopped before
its report, which the check reads). Use is the worst current over its limit
(DC at 100 C, RMS as given)::

    rail  layer  kind    worst mA  limit mA   use %  worst at (um)
    VDD   met1   wire      0.1049    0.9142    11.5  (201.25, 291.04) 0.48 um
    VDD   met4   pin       5.5360    8.0482    68.8  (3078.21, 1804.34) 1.74 um
    VDD   via4   via       1.0670    1.6937    63.0  (3104.08, 1799.28) 1 cut
    VDD   met5   wire      3.0960   11.0683    28.0  (3080.12, 1800.64) 1.6 um
    VSS   met4   pin       6.0640    8.0482    75.3  (3081.61, 1811.13) 1.74 um
    VSS   via4   via       1.3490    1.6937    79.6  (3090.51, 780.64) 1 cut
    VSS   met5   wire      4.3730   11.0683    39.5  (3086.06, 1243.04) 1.6 um
    VDD   via4 on SRAM pins, stand-in 0.4557 mA (26.9%); sign-off 2.8370 mA (167.5%), not judged
    VSS   via4 on SRAM pins, stand-in 0.4253 mA (25.1%); sign-off 4.1770 mA (246.6%), not judged
    clock  met1  0.6435 mA of 0.8540 (75.3%)  clknet_3_1_0_core_clk
    clock  met2  0.6562 mA of 0.8540 (76.8%)  clknet_2_0_0__000697_
    signal met1  0.2656 mA of 0.8540 (31.1%)  net3935
    VDD: 0.7323%, share 0.74%; VSS: 0.7150%, share 0.73%; sign-off's ir_drop_pct 0.7323%

The least supply margin is 20.4% on a VSS via4 of the core's straps,
within 26 um of a node where sign-off's solve draws an SRAM's current, and
the least clock margin 23.2% on a met2 driver stub. No segment or via is
over its limit.

Scan capture simulation
-----------------------

``make scan-capture`` passed on both layouts in CI (``4e7ee32``, the same
DEFs): four patterns each, every compared register as the reference
(13,774 and 13,756 after one pulse; 304 read-capture registers unknown,
1,878 after two pulses). It passed again in release 1.7's ``make
signoff``, and in the derivative's before its run was stopped, with the
reset check and the equivalence of the routed netlist. In the same ``make
signoff`` the wire-capacitance correlation failed as in every release (83.1%
and 81.2%, ``signoff/pending``), and the bench at 8 ns passed.

The layout pictures and congestion maps of the two layouts are those of
run r37 (``r37-layout-1.6.png``, ``r37-congestion-1.6.png`` and the
derivative's), since the DEFs are the same.

CI
--

``.ci/run`` on a clean clone of ``4e7ee32`` with an empty HOME, beside the
two sign-offs' Magic runs: 3 of 3 steps in 23 minutes, peak memory
11,489 MB. Its layout step built both DEFs of this run byte for byte, and
its checks step now runs the capture simulation of both products. Neither
Magic nor the KLayout deck (47 minutes) fits in its 30 minutes, so both stay
in the release sign-off, and CI carries no deck.
