Runs
====

One row per run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ns. Each run has its record beside
this file. From r03 on, slack is the router's own (placement estimates at the
clock tree, global routes at global route, its extraction once routed; r05 gives sign-off's), the
area counts standard cells after the step, and overflow is the global
router's, in tracks.

=== ============================= ================= ======= ======= ====== ========= ===== ================
Run Change                        Stage reached     WNS     TNS     Hold   Overflow  DRC   Cell area um2
=== ============================= ================= ======= ======= ====== ========= ===== ================
r01 trial synthesis, TAPS 4-10    synthesis         —       —       —      —         —     968,049 (TAPS 9)
r02 first placement at TAPS 9     detailed place    -0.91   -12.49  0.00   —         —     967,271 synth.
r03 SRAM clock groups             clock tree        +0.43   0.00    0.15   —         —     1,265,898
r04 layer cuts, gap without cut   global route      +0.23   0.00    —      1,792→29  —     —
r05 first routed layout           sign-off          +0.61   0.00    0.11   191       0     1,313,217
r06 SRAM registers, slew, ties    routed            +0.37   0.00    0.12   166       0     1,320,480
r07 wire correlation of r05       extraction        —       —       —      —         —     —
r08 sign-off of run 6 layout      sign-off          +0.46   0.00    0.11   166       0     1,259,880
r09 slew margin after grt         el. and slack     +0.41   0.00    0.11   —         —     —
r10 test_mode slew, fitted RC     el., slack, IR    +0.28   0.00    0.10   295       0     1,242,125
r11 sign-off of run 10 layout     sign-off          +0.28   0.00    0.10   295       0     1,242,125
r12 wire estimate, both corners   routed, slack     +0.44   0.00    0.12   439       0     —
r13 gap, margins, placer target   routed            +0.65   0.00    0.08   1         0     1,329,460
r14 SRAM input buffers, spares    el. and slack     +0.50   0.00    0.14   21        0     —
r15 sign-off of commit 2befda9    sign-off          +0.70   0.00    0.11   6         0     1,338,830
r16 estimate from rules, release  sign-off          +0.78   0.00    0.10   4         0     1,321,780
r17 each corner its own session   el. and slack     +0.76   0.00    0.12   10        0     1,319,134
r18 density scaling, probed       estimate          —       —       —      —         —     —
r19 SRAM limits removed, added    routed            +0.59   0.00    0.14   10        0     1,319,134
r20 release 1.1                   sign-off          +0.76   0.00    0.12   10        0     1,319,134
r21 revision 2 on the spares      sign-off          +0.76   0.00    0.12   10        0     1,319,134
r22 release 1.2                   sign-off          +0.76   0.00    0.12   10        0     1,319,134
r23 power breakdown of 1.2        power             —       —       —      —         —     —
r24 power recovery, 14 builds     power, el., slack +0.60   0.00    0.12   106       —     1,243,820
r25 release 1.3                   sign-off          +0.60   0.00    0.12   92        0     1,243,820
r26 release 1.2 from its commit   sign-off          +0.76   0.00    0.12   10        0     1,319,134
r27 release 1.3 timed at 8 ns     timing, analysis  -1.40   -4485   —      92        —     1,243,820
r28 closing at 8 ns, 10 builds    timing, power     +0.34   0.00    0.05   4         —     —
r29 release 1.4                   sign-off          +0.34   0.00    0.05   4         0     1,260,011
r30 1.4 at 10 ns, 1.3 rebuilt     power             —       —       —      —         —     —
r31 area and energy of 1.4        power, analysis   +0.34   0.00    0.05   4         —     1,260,011
r32 area and energy, 23 builds    timing, power     +0.35   0.00    0.13   2         —     1,268,190
r33 sign-off of main's candidate  sign-off          +0.35   0.00    0.13   2         0     1,268,190
r34 512: floorplan, 7 builds      routed (d5b)      +0.36   0.00    0.15   23        0     —
r35 512: release 1.0              sign-off          +0.36   0.00    0.12   13        0     1,301,346
r36 wire estimate by neighbours   estimate, slack   —       —       —      —         —     —
r37 trunk; release 1.6            sign-off          +0.39   0.00    0.13   4         0     1,252,626
r37 512: release 1.1              sign-off          +0.31   0.00    0.12   5         0     1,292,318
r38 512: later core_clk, 10 trees tree stage        —       —       —      —         —     —
r39 capture, spread boxes         routed            +0.40   0.00    0.15   1         0     1,253,093
r40 release 1.7, 1.6's layout     sign-off          +0.39   0.00    0.13   4         0     1,252,626
r40 512: 1.2, 1.1's layout        sign-off, stopped +0.31   0.00    0.12   5         —     1,292,318
r41 five RTL faults mended        simulation        —       —       —      —         —     967,275 synth.
r42 release 1.8, mended RTL       sign-off          +0.29   0.00    0.11   4         0     1,277,866
r42 512: 1.3, mended RTL          sign-off          +0.33   0.00    0.12   1         0     1,321,575
r43 crossing's sending ends       simulation        —       —       —      —         —     966,008 synth.
r44 growth of r42, glitch cells   global route, IR  +0.31   0.00    0.15   5         —     1,274,614
r45 release 1.9, crossing mend    sign-off          +0.25   0.00    0.04   236       0     1,297,543
r45 512: 1.4, crossing mend       sign-off          +0.41   0.00    0.13   41        0     1,308,738
r46 release 1.10, lines held      sign-off          +0.34   0.00    0.12   79        0     1,258,369
r46 512: 1.5, lines held          sign-off          +0.40   0.00    0.11   6         0     1,300,970
=== ============================= ================= ======= ======= ====== ========= ===== ================
