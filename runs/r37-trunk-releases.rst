Run 37: one trunk for both products, release 1.6 and Pasig-RXC-512 1.1
=======================================================================

Every flow change since release 1.4 became a setting of each product's
configuration, main's flow was shown to build each product's last release
byte for byte, and then each product took a new release by settings of its
own: release 1.6 for the full product and release 1.1 for the derivative.

Settings by product
-------------------

The Makefile reads the settings from the product's configuration as the
flow reads them (a value given to make overrides it), and each stage's
digest takes those that it runs with.

====================== ============================ ============= ============= ============= =============
Setting                What it does                 Release 1.4   Release 1.6   512 1.0       512 1.1
====================== ============================ ============= ============= ============= =============
WORKLOAD_POWER         workload pricing in repairs  0             1             1             1
ESTIMATE_BEFORE_SDC    wires before the SDC         0             1             1             1
GRT_POWER_METHOD       power session                recover       unbuffer      unbuffer      unbuffer
UNBUFFER_SLACK         buffers out above (ns)       --            1.0           1.0           0.8
POWER_SETUP_MARGIN     power session's setup (ns)   --            0.4           0.4           0.4
GRT_HOLD_ROUNDS        hold rounds                  1             3             3             3
GRT_CHECK_KEEP_SLACK   check gives no slack back    0             1             1             1
GRT_CHECK_KEEP_TREE    check leaves the tree        0             1             1             1
GRT_REQUIRE_MARGINS    stage fails under a margin   0             1             1             1
KEEP_PORT_BUFFERS      repairs keep port buffers    0             1             1             1
HOLD_PORT_BUFFERS      port buffers held            0             1             1             1
HOLD_DELAY_GATES       delay gates in repairs       1             0             0             0
LAYER_RC               placement and tree values    run r10       run r10       run r10       own (r36)
PLACE_DENSITY_BOXES    partial blockages            none          none          none          one
HOLD_INPUT_CHAINS      rebuilt ADC input chains     none          none          none          ``adc_*``
====================== ============================ ============= ============= ============= =============

Each product's DEF after each change
------------------------------------

====================================================== =========== ========================= =========================
Change                                                 Commit      Full product              Derivative
====================================================== =========== ========================= =========================
flow changes since release 1.4 made settings           ``f33b380`` ``00715163...5f05`` (1.4) ``9ae91615...efbf`` (1.0)
LAYER_RC and PLACE_DENSITY_BOXES                       ``492bfc0`` ``00715163...5f05``       ``9ae91615...efbf``
HOLD_DELAY_GATES                                       ``8bccb96`` ``00715163...5f05``       ``9ae91615...efbf``
HOLD_INPUT_CHAINS, blockages out of the final database ``268d521`` ``00715163...5f05``       --
full product takes release 1.6's settings              ``66783fd`` ``7f29991f...b1ae`` (1.6) ``9ae91615...efbf``
derivative takes release 1.1's settings                ``8b2ba1d`` ``7f29991f...b1ae``       ``b0c11221...b51d`` (1.1)
====================================================== =========== ========================= =========================

The full product with the derivative's settings for the workload pricing,
the estimate order, the power session, the hold rounds, the check session
and the margins gave run r33's candidate again (``f4766b4c...536c``), and
so did release 1.6's configuration with ``KEEP_PORT_BUFFERS=0
HOLD_DELAY_GATES=1 GRT_CHECK_KEEP_TREE=0``, so that candidate stays
reproducible from main. Release 1.4's flow with its port buffers kept by setting gave
``d82e8ce6...a325`` and global-route slack of +0.062 ns setup and +0.035 ns
hold, and with the buffers kept but not held ``298a8462...9d71`` (+0.119,
+0.049): the setting steers placement's first repair, and the 1.4 flow then
misses both margins, so a new layout was needed to keep the port buffers by
setting.

CI's layout step now builds each product's DEF and fails unless it is the
release that main signs off; given a wrong digest it failed as it must.

Main signing off release 1.4
----------------------------

Before the full product moved on, main's ``make signoff
SIGNOFF_ARGS=--record`` signed off its build of release 1.4 with the new
goals (commit ``7d2ed50``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 2841 s
   FAIL  goals        6 of 7 items passed, 0 s
   SIGNOFF FAIL pasig_rxc (not signed off): 29 passed; failed: goals

Every check passed but the goal on IR drop: release 1.4 itself drops
0.7416% on VDD (13.3 mV) and 0.7277% on VSS, and the integration notes had
left the chip what remains after 0.74% and 0.73%. Its energy equals its own
goal (2,058.49 pJ against 2,058.5). A new layout that keeps the port
buffers had to beat release 1.4 in any case.

Release 1.6 builds
------------------

Each build is main's flow with the settings named, judged at global route;
area is placed cells without fill, decap and taps (the same count gives
1,260,011 um2 on release 1.4's DEF).

===== ============================================== ================ ================ ======== =========== ====== ==========================
Build Change                                         Global route     Chirp start      Overflow Area um2    Tree   Outcome
===== ============================================== ================ ================ ======== =========== ====== ==========================
c0    release 1.4's settings, to the tree            --               --               --       1,291,601   1,521  release 1.4's database
cE    ESTIMATE_BEFORE_SDC alone                      --               --               --       1,291,601   1,521  same as c0
cW    WORKLOAD_POWER alone                           --               --               --       1,285,328   1,730  tree +209
cK    KEEP_PORT_BUFFERS alone                        --               --               --       1,279,316   2,611  tree +1,090
cWE   both of the first two                          --               --               --       1,285,328   1,730  same as cW
A     the derivative's settings                      +0.301, +0.151   +0.301, +0.161   1        1,266,467   1,710  area over 1.4's
B     A, own layer values                            +0.004, -0.020   +0.231, +0.064   2        1,270,898   2,298  ADC inputs fail
A2    A, check without workload pricing              +0.301, +0.151   +0.301, +0.161   3        1,262,605   1,710  area over 1.4's
D     A2, buffers out from 0.8 ns                    +0.291, --       +0.291, +0.165   0        1,262,620   1,710  setup under margin
C     A without delay gates                          +0.403, +0.150   +0.429, +0.166   2        1,252,480   1,716  kept
===== ============================================== ================ ================ ======== =========== ====== ==========================

The builds to the tree stopped there; slack is setup at the slow corner and
hold at the fast one. Build C's chirp-start input keeps its window for a
reason that does not depend on the placement: a delay gate's slow-corner
delay is 2.8 to 3.2 times its fast-corner delay against 2.5 for
``clkdlybuf4s50``, so the hold that the fast corner asks costs the slow
corner's setup less without them. In build A the chirp start's input buffer
had become a delay gate, and the setup check then added 528 cells; in C the
check found +0.40 ns and added none, and the setup and power sessions ended
smaller (1,260,329 and 1,251,973 um2 against 1,269,043 and 1,262,134).

The clock-tree growth of run r33 (223 cells, 2.3 mW) comes from the workload
pricing (build cW: 1,521 to 1,730 cells, 20,632 to 23,188 um2). It acts
through placement, not the tree builder: core_clk gets fewer leaf buffers
(1,023 against 1,103) but twice the branch buffers (539 against 273) and
260 mm of wire against 255 mm, and ring_clk 85 buffers against 50. The
remaining 15 cells of run r33 came from the setup checks after global
routing, which now leave the tree (GRT_CHECK_KEEP_TREE). The pricing is
kept, because the layout that it steers draws less power as a whole: build
C keeps 194 more tree cells than release 1.4 and still saves 40 pJ a cycle.
The derivative's own layer values are not taken for release 1.6, since
they lost the ADC inputs' window (build B).

Release 1.1 builds
------------------

Each build is main's derivative flow with its own layer values and the
settings named.

===== ============================================== ================ ================ ======== =========== ==========================
Build Change                                         Global route     Chirp start      Overflow Area um2    Outcome
===== ============================================== ================ ================ ======== =========== ==========================
d1    box 1030,1120-1190,1300 at 60%                 --               --               45       --          box emptied to 14%
d2    box 1000,1100-1220,1320 at 20%                 +0.122, +0.152   --               9        --          chirp start under margin
b0    d2 again                                       +0.122, +0.152   +0.122, +0.273   9        1,308,009   the same
b1    ADC input chains, timed on unrouted nets       +0.288, +0.141   +0.390, +0.141   8        --          0.03 ns optimistic
b2    chains timed on routed nets                    +0.306, +0.141   +0.389, +0.141   6        --          check resized the chain
b3    chains held                                    +0.307, +0.152   +0.330, +0.190   7        1,305,690   area over 1.0's
b4    b3, power session's setup 0.35 ns              +0.292, +0.150   --               6        1,298,927   setup under margin
b5    b3, buffers out from 0.8 ns                    +0.307, +0.150   +0.329, +0.190   5        1,292,163   kept
b6    b5, box at 10%                                 +0.199, +0.150   +0.20, --        9        --          box emptied to 6%
b7    b5, box over the strip alone                   +0.384, +0.151   --               22       1,302,382   overflow and area
b8    b5, buffers out from 0.7 ns                    +0.327, +0.150   --               9        1,300,981   worse than b5
===== ============================================== ================ ================ ======== =========== ==========================

Release 1.0's overflow sat in the strip where the ring node's register file,
its read multiplexer and the configuration copies meet. A partial blockage
over it does not cap the density at its share as the setting suggests: the
placer empties the box to 6 to 14% of cells, whatever the share, and the
overflow moves to the box's edges (d1, b7). Over a wider box at 20% the
strip spreads out and five tracks are left (b5), four of them just west of
the box.

With the box, the chirp-start input needed only 0.04 ns more hold at the
fast corner after the power session, but the hold repair grew its delay
cell to ``clkdlybuf4s50_1`` (0.19 ns at the fast corner, 0.41 at the slow
one) and the setup check then grew the port's buffer. HOLD_INPUT_CHAINS
(``flow/input_chains.tcl``) rebuilds the chain of each named input that
misses the hold margin before each hold round: a session of the fast corner
times every chain of one to three cells from ``clkbuf_1`` and the
``clkdlybuf4s*_1`` cells on the routed nets, and a session of the slow
corner builds the one that meets hold with the most setup slack and holds
it. A weak buffer driving its load buys hold most cheaply, and the chirp
start gets ``clkdlybuf4s25_1`` and ``clkbuf_1`` before its eight registers.
Moving the capture registers' clock was no help, since it trades setup
against hold at about the ratio that the delay cells do.

The partial blockages guide the placer alone and are taken out of the final
database, since a DEF blockage may not be both soft and partial and
sign-off's DEF reader stops on one.

Release 1.6 sign-off
--------------------

A clean clone of commit ``fe50847`` beside the lock, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff
check-views``. The flow gave build C's DEF again (``7f29991f...b1ae``), and
sign-off passed every check, the lock and the goals at release 1.4's
figures included:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 486 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  lvs          11 of 11 items passed, 1439 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pasig_rxc: 30 passed; not applicable: frozen, levels, faults, record

   energy_pj_per_cycle 2018.7 (at most 2058.5)
   cell_area_um2 1.2526e+06 (at most 1.26e+06)
   ir_drop_pct 0.73228 (at most 0.74)
   drop/VSS 0.715 % (at most 2), 12.9 mV

The project's own checks on the same layout: 16 of 16 scan chains shift as
stitched (14,078 scan flops), no control output is unknown after reset, the
routed netlist equals the RTL (exit 0), the SRAM clock groups hold their
bounds, the locked testbench passes the 8 ns case set at 8 ns, and the
global route's WNS is 0.010 ns over sign-off's. The wire-capacitance
correlation fails as before (83.1% slow, 81.2% fast), so ``make signoff``
ends with that check failed. The views: 247 ports agree in the LEF, both
Liberty models, the netlist and the four SDC files, the models are within
0.008 ns (ss) and 0.002 ns (ff) of flat timing, and the abstract equals
release 1.4's in outline, pins, pin order, shapes and obstructions (216 of
249 pins with other antenna figures).

.. image:: r37-layout-1.6.png
   :width: 560

.. image:: r37-congestion-1.6.png
   :width: 560

====================================== ==================== ====================
Figure                                 Release 1.4 (r29)    Release 1.6
====================================== ==================== ====================
setup at ss_100C_1v60, sign-off        +0.338 ns            +0.393 ns
hold at ff_n40C_1v95, sign-off         +0.045 ns            +0.128 ns
global route, setup and hold           +0.326, +0.075 ns    +0.403, +0.150 ns
placed cells, cell area                135,813, 1,260,011   131,262, 1,252,626
layout flow's buffers                  29,022, 49.97 mW     26,995, 44.25 mW
hold buffers                           472, 0.25 mW         309, 0.16 mW
clock tree cells, power                1,523, 12.68 mW      1,717, 13.21 mW
workload power at 8 ns                 337.31 mW            332.34 mW
energy a cycle                         2,058.5 pJ           2,018.7 pJ
IR drop, VDD and VSS                   0.742%, 0.728%       0.732%, 0.715%
core_clk mean insertion, ss, tt, ff    3.692, 2.068, 1.372  3.685, 2.084, 1.398
clock skew, port skew                  0.858, 0.455 ns      0.790, 0.308 ns
worst clock slew, typical              130 ps               126 ps
wire length                            6.61 m               6.59 m
global-route overflow                  4 tracks             4 tracks
wire capacitance within 10%, ss, ff    81.7%, 80.0%         83.1%, 81.2%
====================================== ==================== ====================

Release 1.4's IR drop and its cells by group (``make power-breakdown``) are
those of this run's sign-off of its DEF (run r29 recorded 0.739% and
0.73%). The correlation is the rules-based estimate's, which no fit sets.

Pasig-RXC-512 release 1.1 sign-off
----------------------------------

A clean clone of commit ``b2700c8`` beside the lock, with an empty build
folder, ran ``make signoff-512 SIGNOFF_ARGS=--record`` and then ``make
handoff-512 check-views-512``. The flow gave build b5's DEF again
(``b0c11221...b51d``), and sign-off passed every check, the lock and the
goals at release 1.0's figures included:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  ir           2 of 2 items passed, 972 s
   PASS  lvs          10 of 10 items passed, 1548 s
   SIGNOFF PASS pasig_rxc_512: 30 passed; not applicable: frozen, levels, faults, record

   energy_pj_per_cycle 1934.1 (at most 1959.5)
   cell_area_um2 1.2923e+06 (at most 1.3013e+06)
   ir_drop_pct 0.76861 (at most 0.78)
   drop/VSS 0.75261 % (at most 2), 13.5 mV

The project's own checks on the same layout: 16 of 16 scan chains shift as
stitched (14,060 scan flops), no control output is unknown after reset,
the routed netlist equals the RTL (exit 0), the SRAM clock groups hold
their bounds, the locked testbench passes the derivative's case set at
8 ns, and the global route's WNS is 0.005 ns under sign-off's. The
wire-capacitance correlation fails (84.6% slow, 83.2% fast). The views: 247
ports agree, the models are within 0.006 ns of flat timing, and the
abstract equals release 1.0's in outline, pins, pin order, shapes and
obstructions (241 of 249 pins with other antenna figures).

.. image:: r37-layout-512-1.1.png
   :width: 560

.. image:: r37-congestion-512-1.1.png
   :width: 560

The emptied box shows west of the middle of the band's upper half.

====================================== ==================== ====================
Figure                                 512 release 1.0      512 release 1.1
====================================== ==================== ====================
setup at ss_100C_1v60, sign-off        +0.356 ns            +0.312 ns
hold at ff_n40C_1v95, sign-off         +0.118 ns            +0.124 ns
global route, setup and hold           +0.338, +0.150 ns    +0.307, +0.150 ns
placed cells, cell area                140,164, 1,301,346   140,021, 1,292,318
layout flow's buffers                  202,328 um2          198,388 um2
hold buffers                           250                  323
clock tree cells, power                1,843, 14.11 mW      1,668, 12.86 mW
clock network power                    37.69 mW             35.91 mW
workload power at 8 ns                 324.93 mW            321.76 mW
energy a cycle                         1,959.5 pJ           1,934.1 pJ
IR drop, VDD and VSS                   0.774%, 0.760%       0.769%, 0.753%
core_clk mean insertion, ss, tt, ff    3.678, 2.052, 1.363  4.022, 2.240, 1.488
clock skew, port skew                  0.802, 0.396 ns      0.782, 0.394 ns
wire length                            7.17 m               7.12 m
global-route overflow                  13 tracks            5 tracks
wire capacitance within 10%, ss, ff    83.8%, 81.6%         84.6%, 83.2%
====================================== ==================== ====================

The figures of release 1.1 come from its sign-off folder through ``make
power-breakdown-512``, ``make buffer-classes-512`` and ``make
area-classes-512``. The clock tree is 175 cells smaller but its mean
insertion 0.34 ns longer at the slow corner: the tree was built on the
derivative's own layer values, which price met3, the tree's lower layer,
6.5% higher than run r10's. Which part of the insertion that explains was
not isolated. The correlation is the rules-based estimate's, which no fit
sets.

Tool rows
---------

The two ``tool:`` rows were tried again: the router's crowding factors on
release 1.4's fresh global routes in run r36, and a slew limit on an SRAM
address pin of release 1.6's routed layout here, which both the router's
timer and OpenROAD's refused as before (``signoff/pending``).

CI
--

CI's first run on a clean clone of commit ``8569b3e`` with an empty HOME
passed its tests and both flows, each DEF its release's, and stopped in the
derivative's early check: the placed DEF still carried the partial
blockage, which sign-off's DEF reader refuses. The placed DEF is now
written without it (commit ``c159afe``). On a clean clone of that commit
with an empty HOME, ``.ci/run`` passed its three steps in 14 minutes with a
peak of 8,722 MB summed over its processes: both products' tests and the
RTL proof, both flows side by side with each DEF its release's
(``7f29991f...b1ae`` and ``b0c11221...b51d``), and each product's chain of
checks, the early check, the floorplan, the routing, the SRAM clock groups,
equivalence and the views.
