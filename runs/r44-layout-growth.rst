Run 44: why the mended RTL's layouts grew, and the flow changes tried
=====================================================================

Release 1.8 and Pasig-RXC-512 release 1.3 (run r42) place about 2% more
cells and draw about 2% more energy than release 1.7 and 512 release 1.2,
with the flow unchanged. We built both products again with main's flow at
5 threads, to the tree and to global route, and each database came out byte
for byte as run r42's. Release 1.7 and 512 release 1.2 were built by their
release targets from commit ``91d7e27``, whose flow files equal main's, so
only the netlist differs. We then compared the builds stage by stage and
tried the changes below, each from the stage that it changes. Unless stated
otherwise, every figure is for the RTL of run r42. Placed cells are
standard cells without fill, decap and taps, counted as sign-off counts
them, and the slack is the flow's (setup at the slow corner, hold at the
fast one).

Where the cells come from
-------------------------

======================== =============== =============== ===========
Placed cells (um2)       Release 1.7     Release 1.8     Change
======================== =============== =============== ===========
placement                1,233,008       1,243,141       +10,133
tree, after its repair   1,276,144       1,302,438       +26,294
global route, setup      1,260,329       1,295,366       +35,037
global route, power      1,251,973       1,276,897       +24,924
global route, end        1,252,480       1,277,760       +25,280
final                    1,252,626       1,277,866       +25,240
======================== =============== =============== ===========

======================== =============== =============== ===========
Placed cells (um2)       512 release 1.2 512 release 1.3 Change
======================== =============== =============== ===========
placement                1,245,684       1,236,843       -8,841
tree, after its repair   1,321,191       1,337,134       +15,943
global route, setup      1,309,969       1,325,723       +15,754
global route, power      1,291,867       1,302,473       +10,606
global route, end        1,292,163       1,321,360       +29,197
final                    1,292,318       1,321,575       +29,257
======================== =============== =============== ===========

We charged every cell to a unit, a layout buffer to the unit of the first
cell that it drives. On the full product the growth is the FIR's logic
(+7,324 um2 at synthesis and +15,942 at the end), the NLMS's buffers
(+3,980) and logic (+1,560), 466 glitch cells of the setup session
(+3,147, below), the selector's buffers (+1,306) and hold buffers (+1,161),
against 2,942 less in the tap store and 1,374 less in the configuration
units. On the derivative the FIR's logic is 7,268 um2 smaller at synthesis
and 10,330 larger at the end, and the NLMS's logic (+10,053) and the FIR's
buffers (+9,341) follow. The FIR mend negates three of the four products of
each tap in place of one, so its multipliers carry more logic, and the
layout's repairs answered with upsizing and rebuffering on the FIR and NLMS
paths.

The tree stage
~~~~~~~~~~~~~~

Most of the growth is in the tree stage's setup repair. We wrote the
database between the tree and its repair (the stage's own script with the
repair left out) and timed it.

================================== ============ ============ ============ ============
Tree stage                         1.7          1.8          512 1.2      512 1.3
================================== ============ ============ ============ ============
tree buffers                       1,542        1,580        1,500        1,335
leaf buffers                       1,233        1,002        1,091        964
levels of the tree                 9 to 13      11 to 15     10 to 14     11 to 15
endpoints under 0.3 ns             7,255        7,047        6,858        6,683
their slack under 0.3 ns, summed   -4,918 ns    -3,868 ns    -3,848 ns    -4,058 ns
repair's area, share of the design +0.5%        +0.8%        +1.6%        +2.3%
setup and hold after the repair    +0.31, +0.15 +0.31, +0.15 +0.30, +0.13 +0.40, +0.15
================================== ============ ============ ============ ============

On the derivative the FIR's endpoints fed from the NLMS taps lost most
(1,954 endpoints and -1,196 ns before, 2,437 and -1,649 ns now), and the
NLMS's own paths somewhat (-1,084 and -1,299 ns). On the full product both
classes start better than in release 1.7, and the repair still spent more.
The repair's result depends on its path as much as on the slack it starts
from: with the tree left exactly as built and every sink of the
derivative's core clock 0.53 ns later (build rd1 below, whose slacks before
the repair are the same to the picosecond), it ended at +2.7% in place of
+2.3%, 12,185 um2 more. A perturbation that changes no slack thus moved
the repair by about half the growth, so we read the growth as the FIR's
new logic plus an outcome of the repair that no setting steers in a known
direction.

The derivative's power session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 0.8 ns the power session took out 7,343 buffers, which left the enable of
``u_channel1.u_selector.u_product_gate`` at -0.586 ns. The session's repair
reached +0.056 ns timed in full but was taken back, and the hold rounds
and the setup check after the first of them then added 1,272 cells
(18,887 um2) to close it. In 512 release 1.2 the same session ended at +0.432 ns. The
builds below show that the check's cells only take the place of the
repair's: every other way through the session ended between 1,320,266 and
1,324,524 um2.

Glitch cells
~~~~~~~~~~~~

With the workload priced, the full product's setup session at global route
put 466 delay cells (3,147 um2) in front of early inputs of busy logic,
which the router reckoned to save 0.4% of the workload's power. Release
1.7's setup session, which ended at -0.287 ns, put none in, nor did either
derivative's. Taken out of release 1.8's global route
and routed (probe ev0), the layout drew 336.55 mW at sign-off against
337.06 mW with them, so they cost power as well as area.

The derivative's earlier clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On each layout's own slow extraction (``make clock-tree-levels-512``) the
new tree arrives at 3.356 ns against 3.910 ns. Its root is an ``inv_12``
(0.167 ns) where release 1.2 had a ``bufinv_16`` (0.469 ns), its trunk to
the second branch takes 0.607 ns against 0.939 ns, and its branches are
faster level by level, although its registers sit one level deeper
(levels 11 to 15 against 10 to 14) behind fewer leaves (964 against
1,091). As run r38 found, the builder's root cell and levels change with
small changes of its input, and this netlist gave the faster tree. The
port budgets count from the mean arrival, and the 5% derates take about
0.1 ns of a port path for each ns of insertion at the slow corner (Pasig-RXC
design plan, Clock tree at 8 ns), so the earlier tree leaves the ADC inputs about
0.06 ns more.

Builds
------

Each build is main's flow with the change named, from the stage that the
change reaches. Overflow is in tracks, after the last session that changed
the layout. Energy is (power - 80 mW) times 8 ns, from sign-off's power
check on the routed layout, where one was run.

Full product:

===== ====================================== ============ ============== ============== ======== =========== =======
Build Change                                 Tree         Global route,  Global route,  Overflow Placed      Energy
                                                          before         end                     cells, um2  pJ
===== ====================================== ============ ============== ============== ======== =========== =======
base  release 1.8 (run r42)                  +0.31, +0.15 +0.263, +0.052 +0.310, +0.150 4        1,277,760   2,056.5
pp1   workload power priced at 1% of area    +0.30, +0.10 +0.181, -0.010 stopped        --       1,315,101   --
      for 1% of power, from the floorplan                                                        at the tree
wp0   no workload pricing, from placement    +0.40, +0.15 +0.245, +0.005 +0.380, +0.150 2        1,273,778   2,102.6
ev0   probe: base's glitch cells taken out   --           --             --             --       1,274,613   2,052.4
      of its global route, routed
gl0   glitch cells out in the power session  +0.31, +0.15 +0.263, +0.052 +0.197, failed 2        --          --
gl1   gl0 with the ADC input chains rebuilt  +0.31, +0.15 +0.263, +0.060 +0.295, failed 2        --          --
gl2   glitch cells out after the hold rounds +0.31, +0.15 +0.263, +0.052 +0.310, +0.150 5        1,274,614   2,052.4
fms45 tree with a skew bound of 0.45 ns,     +0.32, +0.15 +0.104, +0.074 +0.392, +0.150 3        1,276,772   --
      with gl2's session
===== ====================================== ============ ============== ============== ======== =========== =======

Derivative:

===== ==================================== ============ ============== =============== ======== =========== =======
Build Change                               Tree         Global route,  Global route,   Overflow Placed      Energy
                                                        before         end                      cells, um2  pJ
===== ==================================== ============ ============== =============== ======== =========== =======
base  512 release 1.3 (run r42)            +0.40, +0.15 +0.309, +0.015 +0.343, +0.150  1        1,321,360   1,977.9
u10   buffers out from 1.0 ns              +0.40, +0.15 +0.309, +0.019 +0.396, +0.151  2        1,320,266   1,980.1
ud8   a buffer out only where its driver's +0.40, +0.15 +0.309, +0.015 +0.423, +0.150  5        1,321,646   --
      worst path has the slack too
rec   power recovered by the repair in     +0.40, +0.15 +0.309, +0.082 +0.348, +0.150  6        1,324,524   --
      place of the unbuffering
pm35d ud8 with the power session's setup   +0.40, +0.15 +0.309, +0.015 +0.355, +0.150  4        1,321,944   --
      at 0.35 ns
ms45  tree with a skew bound of 0.45 ns    +0.39, +0.15 +0.318, +0.058 +0.386, +0.151  9        1,325,815   --
rd1   root delay before the tree's repair  +0.36, +0.15 +0.190, +0.053 +0.280, failed  8        1,349,319   --
                                                                                                at the tree
rd2   root delay after the tree's repair   +0.38, +0.14 +0.306, +0.053 +0.280, failed  1        --          --
rd3   rd2 with buf_1 and clkbuf_2 for      +0.38, +0.14 +0.306, +0.053 +0.283, stopped 1        --          --
      the input chains
===== ==================================== ============ ============== =============== ======== =========== =======

What each build showed:

- pp1: pricing power at 1% of area for 1% of power (the router's default
  is 0.5%) doubled the tree stage's repair (+1.6%), left the tree stage's hold at
  +0.10 ns and setup at +0.050 ns after the second hold round, so it was
  stopped.
- wp0: without the workload pricing the tree grew to 2,045 buffers, and
  sign-off's power rose by 5.8 mW for 3,982 um2 less, which confirms run
  r37's choice.
- gl0, gl1: taking the glitch cells out before the hold rounds changed the
  rounds, and the full product's chirp-start input then went back and forth
  between the hold repair and the setup check (+0.197 ns), or ended at
  +0.295 ns with its chain rebuilt.
- gl2: taken out after the rounds, the glitch cells leave every session
  before them as it was. Setup stays at +0.310 ns, hold at +0.150 ns, and
  sign-off gives 336.55 mW and 0.7397% VDD drop (0.7147% VSS), within the
  block's share of 0.74%. This build is taken.
- fms45, ms45: the builder's note said that its 0.15 ns bound went to its
  own reserve for routing, and that 0.45 ns would leave room for skew on
  purpose. On the full product the tree became shallower (1,516 buffers,
  levels 9 to 12) and its stage 6,108 um2 smaller, but global routing
  started at +0.104 ns and ended 2,158 um2 over gl2. On the derivative the
  tree doubled (2,723 buffers, 2,468 leaves) and its repair grew.
- u10, ud8, rec, pm35d: each way through the derivative's power session
  kept its margin, and none ended more than 1,094 um2 under the base. With
  buffers out only from 1.0 ns the power rose by 0.28 mW.
- rd1 to rd3: the root delay stage (``flow/root_delay.tcl``) put three
  ``clkbuf_8`` at the root and took the estimate from 3.302 to 3.835 ns at
  the slow corner, which is 3.975 ns at sign-off with release 1.3's offset
  of 0.139 ns, against 4.022 ns. Release 1.3's chirp-start chain of three
  ``clkbuf_1`` met hold at the fast corner by 0.171 ns. By the 5% derates
  the added insertion takes about 0.02 ns of that and 0.05 ns of setup (our
  reckoning), the chain then needed ``clkdlybuf4s25_1`` and ``clkbuf_1`` (hold +0.185 ns,
  setup +0.295 ns), and the check ended at +0.28 ns on
  ``u_channel0.u_input.start_copy``. Placed after the repair, the chain
  also left the tree stage's hold at +0.14 ns. Finer chain cells found no
  chain between the two. The insertion and the chirp-start window cannot
  both be held on this layout.

Settings taken
--------------

Both products take ``KEEP_GLITCH_CELLS = 0``, which has a session after the
hold rounds take the glitch cells out. The derivative has none today, and
the session then changes nothing. ``CLOCK_ROOT_DELAY`` stays in the flow
unset, for a layout whose chirp-start window leaves room for it.

=================================== ============== ============== ==============
Full product                        Release 1.8    gl2            Goal
=================================== ============== ============== ==============
placed cells, um2                   1,277,866      1,274,614 [1]_ 1,252,626
energy a cycle, pJ                  2,056.5        2,052.4        2,018.7
IR drop, VDD and VSS                0.7406%,       0.7397%,       0.74%, 0.73%
                                    0.7160%        0.7147%
global route, setup and hold        +0.310, +0.150 +0.310, +0.150 +0.3, +0.15
core_clk insertion, ss, tt, ff      3.708, 2.076,  the same tree  within 0.1 ns
                                    1.385                         of release 1.7
=================================== ============== ============== ==============

.. [1] At global route; routing adds its antenna cells (about 100 um2 on
   release 1.8).

Missed
------

- Placed cells and energy of both products: gl2 takes 3,146 um2 off the
  full product at global route and 4.1 pJ a cycle, which leaves it
  21,988 um2 and 33.7 pJ over. No build of the derivative came under its base by more
  than 1,094 um2, and none drew less power.
- The derivative's IR shares, which follow its power.
- The derivative's insertion: three root-delay builds, each stopped by the
  chirp-start window.

The RTL with the crossing mend
------------------------------

Commit ``5ab2544`` mends the crossing's sending ends (run r43). Its
synthesis places 966,008 um2 on the full product (1,267 um2 less) and
970,007 um2 on the derivative (8,079 um2 more). We took both layouts to the
tree with main's flow and ran global routing with this branch's settings.

The derivative meets both stage margins (+0.364, +0.150 ns). The glitch
session finds no cells, so the layout is main's flow's. Its overflow is 41
tracks on 36 gcell edges, against the derivative's bound of 10, spread over
a column at x 752 to 766 um, the ADC pins' corners and a few single edges.
Routed, it places 1,308,738 um2 (16,420 over the goal), and sign-off's power
and IR checks give 324.20 mW (1,953.6 pJ a cycle, 19.5 over) and 0.7818%
and 0.7712% of drop, over both shares. Its core clock arrives at 3.101,
1.802 and 1.125 ns on the flow's own extraction against release 1.3's
3.356, 1.939 and 1.214 ns, so about 0.84 ns earlier than release 1.2's at
the slow corner; sign-off's timing was not run.

The full product misses the setup margin at global route with main's flow
and with each change below. The setup session's antenna repair and limits
leave -0.547 ns on the enable of ``u_channel0.u_selector.u_entry_gate``,
which comes from ``u_core_reset.held`` through a multiplexer and twelve
buffers across the die while the gate's clock arrives 2.1 ns before the
reset register's. The power session's unbuffering then leaves -2.0 ns on
the enable of ``u_channel0.u_hg_buffer.u_delay_gate``.

===== ================================================= ==================
Build Change on the full product (crossing mend)        Global route, end
===== ================================================= ==================
main  main's flow                                       +0.172, failed
n0    setup check free to give slack back               +0.114, failed
n1    check free to move the tree, ADC input chains     +0.276, stopped
n2    a buffer out only where its driver has the slack  +0.097, failed
n3    n2 with the ADC input chains                      +0.196, failed
n4    n3 with the check free to move the tree           +0.253, failed
n5    n0 with the ADC input chains                      +0.267, failed
n6    buffers out from 1.2 ns, ADC input chains         +0.194, failed
n7    n6 with buf_1, buf_2 and clkbuf_2 for the chains  +0.252, failed
===== ================================================= ==================

Main's flow here is a build of this commit whose setup and power sessions
our builds repeated to the picosecond. With the driver's slack kept (n2 to
n4) the power session ends at +0.214 ns in place of -0.013 ns, but the
entry gate's enable stays at +0.196 ns, and the ADC inputs bind as well:
the best chains for ``adc_ch0_hg_ovr`` and ``adc_ch0_hg_valid`` that meet
hold leave +0.273 and +0.268 ns of setup, and the chirp-start input goes
back and forth between the hold repair and the check. With buffers out
only from 1.2 ns (n6) the power session keeps its margin (+0.429 ns), and
the same inputs bind after the hold rounds. Each of those chains meets
hold by 0.19 ns, 0.035 ns over what it needs, and no chain of up to three
of the chain cells lies between, with finer cells (n7) neither. The full product's layout of this RTL
needs a closer look at its tree and its ADC capture registers before its
area and energy can be judged.

Not run
-------

- Detailed routing and sign-off of the builds without an energy figure, and
  of every build of the crossing mend's RTL but the derivative's.
- Sign-off's timing, electrical and other checks on gl2. Its global route
  meets the stage's margins, and its power and IR checks passed.
- The tt and ff insertion of the root-delay builds, which did not pass the
  global route.
