Run 42: release 1.8 and Pasig-RXC-512 release 1.3, the mended RTL laid out
==========================================================================

The RTL of run r41, with its five mends, was laid out anew for both
products with main's flow and settings unchanged, and each layout was
signed off from a clean clone built from an empty build folder, the full
product's of commit ``858f23d`` and the derivative's of ``6a1268c``, which
builds the same layout. The flow gives release 1.8's DEF ``79919cd6...00fc`` and
release 1.3's ``b93a2428...d9a`` at every build (three builds each: main,
the clean clone and ``make release-1.8`` / ``make release-512-1.3``).

Layouts
-------

A first build of the full product with only the FIR and chirp-start mends
stopped at global routing with +0.245 ns of setup against the stage's
0.3 ns: the clock tree put the chirp-start input's registers 0.55 ns ahead
of the mean arrival, so the input's window closed. With all five mends
(``6a6ddd0``), the tree came out otherwise and both products met every
stage margin, so no setting was changed.

================================ ======================= =======================
Figure                           Release 1.8             512 release 1.3
================================ ======================= =======================
synthesis, worst slack           -2.240 ns               -1.863 ns
tree, after repair               +0.31, +0.15 ns         +0.40, +0.15 ns
global route, before repair      +0.263, +0.052 ns       +0.309, +0.015 ns
global route, after repair       +0.310, +0.150 ns       +0.343, +0.150 ns
final report                     +0.345, +0.117 ns       +0.215, +0.142 ns
global-route overflow            4 tracks on 4 edges     1 track on 1 edge
placed cells, cell area          136,334, 1,277,866 um2  141,734, 1,321,575 um2
layout flow's buffers            29,302, 44.96 mW        33,325, 49.08 mW
hold buffers                     526, 0.27 mW            349, 0.11 mW
clock tree cells, power          1,963, 14.54 mW         1,737, 14.70 mW
================================ ======================= =======================

Both layouts grew by about 2% in placed cells over the last releases,
which the flow's settings were tuned on. The full product's synthesis grew
by 3,801 um2 and the derivative's shrank by 8,006 um2, so most of the
growth comes from the layout's repairs: on the derivative, the setup repair
after the tree started from a like state (about 6,700 endpoints failing
either way) and ended at +2.3% of area against +1.6% on release 1.1's
netlist, with 11,212 um2 more of rebuffering and 8,188 um2 more of
remapped logic; on the full product the remapped and upsized logic grew by
15,100 um2 net and the buffers by 17,200 um2, and the clock tree took 246
cells more (1,963 against 1,717). The workload power follows: 337.06 mW
(332.34 in release 1.6, 337.31 in release 1.4) and 327.23 mW (321.76 in
release 1.1, 324.93 in release 1.0). The IR drop follows the power. No flow
change was tried for these figures, and the goals of no growth that the
configurations hold are listed as missed in ``signoff/pending``.

.. image:: r42-layout-1.8.png
   :width: 560

.. image:: r42-congestion-1.8.png
   :width: 560

.. image:: r42-layout-512-1.3.png
   :width: 560

.. image:: r42-congestion-512-1.3.png
   :width: 560

Sign-off
--------

Each clone built its layout from an empty build folder, the views with
``make handoff``, and then ran ``make signoff SIGNOFF_ARGS=--record``:
the full product at commit ``858f23d`` from 20:24, the derivative at
commit ``6a1268c`` (documents and pending rows changed since) from 21:35,
one after the other. Each clone's views equal the committed ones byte for
byte.

======================= ============================================ ==========================================
Product                 Verdict                                      Open
======================= ============================================ ==========================================
Release 1.8             SIGNOFF OPEN pasig_rxc: 28 passed; open:     Magic's run (``tool:``); placed cells,
                        drc, goals (4 of 7)                          energy and the VDD share (pending rows)
512 release 1.3         SIGNOFF OPEN pasig_rxc_512: 28 passed;       Magic's run (``tool:``); placed cells,
                        open: drc, goals (5 of 8)                    energy and both IR shares (pending rows)
======================= ============================================ ==========================================

::

    OPEN  drc          2 of 3 items passed, 4173 s
            error run: magic had not finished after 60 minutes (patience = 3 triples every time-out)
    OPEN  goals        4 of 7 items passed, 0 s
            fail energy_pj_per_cycle: 2056.5 (at most 2018.7)
            fail cell_area_um2: 1.2779e+06 (at most 1.2526e+06)
            fail ir_drop_pct: 0.74056 (at most 0.74)
    SIGNOFF OPEN pasig_rxc (not signed off): 28 passed; open: drc, goals; not applicable: frozen, levels, faults, record

::

    OPEN  drc          2 of 3 items passed, 4230 s
    OPEN  goals        5 of 8 items passed, 0 s
            fail energy_pj_per_cycle: 1977.9 (at most 1934.1)
            fail cell_area_um2: 1.3216e+06 (at most 1.2923e+06)
            fail ir_drop_pct: 0.78156 (at most 0.78)
    SIGNOFF OPEN pasig_rxc_512 (not signed off): 28 passed; open: drc, goals; not applicable: frozen, levels, faults, record

The KLayout deck and the density deck marked nothing on either GDS (26
minutes and 3 minutes on the full product). Sign-off's RTL check passed on
both, with a note that 104 of 42,612 compare points (the FIR's imaginary
tap sums, which the mend holds as a complement) rest on 20,000 random
cycles rather than a proof; the project's equivalence check proves the
routed netlist equal to the RTL on both.

====================================== ==================== ====================
Figure                                 Release 1.7          Release 1.8
====================================== ==================== ====================
setup at ss_100C_1v60, sign-off        +0.393 ns            +0.288 ns
hold at ff_n40C_1v95, sign-off         +0.128 ns            +0.107 ns
capture, setup and hold                +10.192, +0.128 ns   +8.381, +0.107 ns
capture, reset removal                 +1.914 ns            +2.112 ns
placed cells, cell area                131,262, 1,252,626   136,334, 1,277,866
workload power at 8 ns                 332.34 mW            337.06 mW
energy a cycle                         2,018.7 pJ           2,056.5 pJ
IR drop, VDD and VSS                   0.732%, 0.715%       0.741%, 0.716%
core_clk mean insertion, ss, tt, ff    3.685, 2.084, 1.398  3.708, 2.076, 1.385
ring_clk mean insertion, ss, tt, ff    2.211, 1.237, 0.827  2.363, 1.312, 0.873
clock skew, port skew                  0.790, 0.481 ns      0.806, 0.440 ns
worst clock slew, typical              126 ps               127 ps
wire length                            6.59 m               6.78 m
global-route overflow                  4 tracks             4 tracks
wire capacitance within 10%, ss, ff    83.1%, 81.2%         83.8%, 82.1%
====================================== ==================== ====================

====================================== ==================== ====================
Figure                                 512 release 1.2      512 release 1.3
====================================== ==================== ====================
setup at ss_100C_1v60, sign-off        +0.312 ns            +0.331 ns
hold at ff_n40C_1v95, sign-off         +0.124 ns            +0.120 ns
capture, setup and hold                +8.371, +0.124 ns    +10.830, +0.120 ns
capture, reset removal                 +2.198 ns            +2.358 ns
placed cells, cell area                140,021, 1,292,318   141,734, 1,321,575
workload power at 8 ns                 321.76 mW            327.23 mW
energy a cycle                         1,934.1 pJ           1,977.9 pJ
IR drop, VDD and VSS                   0.769%, 0.753%       0.782%, 0.768%
core_clk mean insertion, ss, tt, ff    4.022, 2.240, 1.488  3.441, 1.910, 1.265
ring_clk mean insertion, ss, tt, ff    2.183, 1.221, 0.815  2.436, 1.370, 0.920
clock skew, port skew                  0.782, 0.394 ns      0.785, 0.473 ns
wire length                            7.12 m               7.04 m
global-route overflow                  5 tracks             1 track
wire capacitance within 10%, ss, ff    84.6%, 83.2%         84.6%, 82.6%
====================================== ==================== ====================

Release 1.7's and 1.2's figures are those of their layouts, release 1.6's
and 1.1's (runs r37 and r40). The derivative's core clock arrives 0.58 ns
earlier than release 1.2's, against the aim of 0.1 ns (row
``insertion_512``); the full product's is within 0.03 ns.

Own checks
----------

In the same ``make signoff``, on each product:

- Scan capture stopped: the check's reference builder knew only flops
  without a data enable, and the mended RTL's held crossing words are the
  first ``edfxtp`` registers (197), so it reported them as having no
  reference register. The check now loads them through their enable and
  follows the enable's cone for the unknown lists (``92e3550``); run again
  on the full product's routed netlist it passed four patterns (13,675 and
  12,101 registers compared, 304 and 1,878 masked), and it still fails on a
  netlist with one gate inverted (three mismatches).
- Scan shift through all 16 chains (890 or 891 flops on ``core_clk``, 622
  on ``ring_clk``), unknown control outputs after reset, the equivalence of
  the routed netlist with the RTL, the SRAM clock groups, the WNS
  correlation (global route 0.310 ns, sign-off 0.288 ns) and the locked
  runs at 8 ns: passed. On the derivative the same checks passed (scan capture 13,657 and
  12,083 registers compared, its clone having taken the check's mend
  before its own checks ran; WNS correlation +0.343 and +0.331 ns).
- Wire capacitance within 10% at global route: 83.8% slow and 82.1% fast
  on the full product (84.6% and 82.6% on the derivative), against 90%, as in every release.
- Current density: every segment and via within its limit (least margins
  20.0% supply, 19.6% clock, 68.0% signal on the full product;
  the derivative's check first stopped on four li1 segments a rail
  inside cells' supply pins, which sign-off's solve includes, the DEF has
  no special wiring for and the LEF gives no limit (at most 3.7e-15 mA);
  it now reports them as not held, and run again it gave 16.9% supply,
  18.6% clock and 68.2% signal, and ``make current-density-selftest-512``
  failed on each of its bad inputs), and the IR shares failed as the goals did.
- Magic's rules on six windows: no marker on either GDS.

CI on a clean clone of ``d5ee5b6`` with an empty HOME passed its tests and
flows steps (both DEFs the releases') and stopped in the checks step at
the route check: the timer's report lists the two link reset
synchronizers' first stages, whose D pins now take the other domain's
reset pin, as unconstrained endpoints, although the SDC bounds them with
the resets' maximum delay and sign-off times them (+2.573 and +3.249 ns
at ss). The check now takes those two as bounded and fails on any other
(``make verify-selftest`` feeds it one). Run again on the same clone, the
checks step then passed for both products (CI below).

CI
--

On a clean clone of ``0912865`` with an empty HOME, ``.ci/run`` passed its
three steps (tests of both products and the RTL proof, both flows with
each DEF its release's, both products' checks) in 18 minutes, with a peak
of 13,979 MB in its processes.

::

    3 passed, 0 failed in 18 minutes, peak memory 13979 MB

Tried again
-----------

- Sign-off's Magic run on both GDS: still reading the flat copy at its
  60-minute time-out (``pasig_rxc*:drc:run``).
- A slew limit on an SRAM address pin: the router refused it with
  ``STA-0100`` and the timer, version 3.1.0, with "unsupported object type
  Pin" (``sram_pin_slew_sdc``).
- Sign-off's via4 figures at the SRAM supply pins: 167.0% and 248.3% of the
  limit, from one-node macro currents, against the stand-in's 26.9% and
  25.1% (``current_density_macro_vias``).
- The router's crowding factors under the extraction rules (run r41).

Not run
-------

- Fault coverage, the SRAMs' insides and their non-typical views, as in
  every release.
- A flow change for the goals of no growth: the layouts are main's flow
  on the mended RTL, and the misses stand in ``signoff/pending``.
