Run 35: Pasig-RXC-512 release 1.0
=================================

The derivative's first sign-off ran on build d5b of run r34 from a clean
clone, and failed one check; the builds below mended it, and release 1.0
was signed off from a clean clone of commit ``b9bd5c7`` with an empty build
folder (``make signoff-512 SIGNOFF_ARGS=--record``).

First sign-off
--------------

The clone stood outside the project's folder, so the lock was not compared
(``N/A lock``), and the run served only to find faults. Every check passed
but one:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 440 s
           fail port_buffers: 10 ports meet logic with no buffer or pad between:
           fft_ch0_q[3], ring_in_data[11], ring_in_data[13], ring_in_data[15],
           ring_in_data[5] and 5 more
   SIGNOFF FAIL pasig_rxc_512 (not signed off): 28 passed; failed: electrical

The repairs had folded the ring inputs' buffers into logic (cells named
``remap*``) and the global-route power session had taken out an output's
buffer, which a repair had named as its own. The full product's layout
keeps every port buffer, by no setting of its own.

Builds
------

Each build takes the derivative's flow of run r34 with the change named,
from synthesis in a folder of its own or from the stage that changed.

===== ================================================ ============= ======== ================================
Build Change                                           Global route  Overflow Outcome
===== ================================================ ============= ======== ================================
k70   the repairs keep a buffer at every port          +0.320/+0.150 11       one output still unbuffered
k75   k70 from 75% of capacity                         +0.019/+0.176 59       setup missed
k70b  k70, port buffers out of the power session's     +0.317/+0.150 27       no buffer removed at all: the
      removal                                                                 supply nets counted as ports'
k70d  the cells at the ports held after the resize     +0.067/+0.526 24       ADC inputs' setup lost
      step
k70e  k70d without the ADC inputs' buffers             +0.340/+0.150 8        five ring inputs met by logic
                                                                              behind an inverter
k70f  k70e holding inverters too                       +0.338/+0.150 13       kept
===== ================================================ ============= ======== ================================

A build between k70b and k70d that mended k70b's supply nets was stopped
unfinished once k70b showed the ring inputs folded into logic as well.

Build k70f routes with no violation and no antenna fault, with the
router's extraction at +0.300 ns of setup and +0.109 ns of hold, and every
switching port behind a buffer or an inverter of its own. Its DEF has
SHA-256 ``9ae91615c2474cf0440067729e6fd048c5eb719cd9821f4928c53505aee0efbf``.

Crossings at global route
-------------------------

The worst setup slack of each long crossing of the floorplan (doc/plan.rst,
"Derivative budgets and crossings"), at the slow corner on the global
routes of k70f:

=================================== ======== ===========================================
Crossing                            Slack    Worst path
=================================== ======== ===========================================
ADC pin to input register           +0.338   ``adc_ch1_lg_i[10]`` to its pin register
output register to FFT pin          +1.194   ``u_channel1.u_selector.fft_i[6]``
HG line end to the HG pair          +4.181   ``u_channel1.hg_line[218]`` to ``word_q``
FIR output to the LG pair           +4.146   ``u_channel0.u_fir.y[16]`` to ``word_q``
LG capture to the selector          +0.471   ``capture[1]`` to ``difference_1[15]``
HG capture to the selector          +1.035   ``capture[59]`` to the substitution gate
fill count                          +2.923   ``u_channel0.u_hg_buffer.filled``
decision, input to selector         +2.051   ``decision_push`` to the queue
tap store to the tap banks          +0.427   ``u_bank1.stage_slot[9]`` to the NLMS
status to the ring node             +5.805   ``status_data[10]`` to ``u_config.status``
NLMS accumulate (not a crossing)    +0.375   ``amount[5]`` to a tap value
=================================== ======== ===========================================

Every crossing fits without a register: the tightest are the ADC pins,
which the window of run r34 sets, the LG capture into the selector (about
2 mm from the west LG macro) and the tap store's stage into the far
channel's NLMS.

Release sign-off
----------------

A clean clone of commit ``b9bd5c7`` beside the lock, with an empty build
folder, ran ``make signoff-512 SIGNOFF_ARGS=--record``: synthesis, the flow,
the hand-off views, sign-off, and the project's own checks. The flow gave
build k70f's DEF again (SHA-256 ``9ae91615...efbf``), and sign-off passed
every check:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 486 s
   PASS  slack        42 of 42 items passed, 491 s
   PASS  clocks       16 of 16 items passed, 718 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  lvs          10 of 10 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 2152 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pasig_rxc_512: 30 passed; not applicable: frozen, levels, faults, record

   figures: bench_channel_msps=125 bench_latency_extra_cycles=16 synth_cells=98349
   die_area_um2=5.2311e+06 cell_area_um2=1.3013e+06 wire_length_um=7.1656e+06
   power_mw=324.93 period_ns=8 setup_slack_ns=0.35633 hold_slack_ns=0.118
   energy_pj_per_cycle=1959.5

The IR drop is 0.774% on VDD (13.9 mV) and 0.760% on VSS (13.7 mV), with
both ends of every met5 strap fed, against the review's estimate of about
1.2%: the band's straps carry less current than that estimate took. The
core clock's mean arrival is 3.678, 2.052 and 1.363 ns at the slow, typical
and fast corners, its spread 0.802 ns at ss and the port skew 0.396 ns (the
latest port register is a write-address register of channel 1's LG pair,
one stage after its macro as planned).

The project's own checks on the same layout: 16 of 16 scan chains shift as
stitched (14,060 scan flops), no control output is unknown after reset in
the RTL and both netlists, the routed netlist equals the RTL (eqcheck exit
0), the SRAM clock groups hold their bounds at both corners, the global
route's WNS is 0.019 ns under sign-off's (limit 0.3 ns), and the locked
testbench passes the derivative's case set at 8 ns (12 runs). The
wire-capacitance correlation fails, as for the full product: 83.8% of the
nets over 200 um within 10% at the slow corner and 81.6% at the fast
corner, against 90%, so ``make signoff-512`` ends with that check failed
(``signoff/pending``). The hand-off views were built and checked in the
same folder (``make handoff-512 check-views-512``): 247 ports agree in the
LEF, both Liberty models and the netlist, the four SDC files and the pin
sides, and each model is within 0.010 ns (ss) and 0.002 ns (ff) of flat
timing.

.. image:: r35-layout.png
   :width: 560

.. image:: r35-congestion.png
   :width: 560

CI covers both products: on a clean clone of commit ``01ba157`` with an
empty HOME, ``.ci/run`` passed its three steps (both products' tests and the
proof of the full product's RTL against release 1.4's, the two flows side
by side through detailed routing, each product's chain of checks) in 11.9
minutes, with a peak of 9,880 MB summed over its processes.

Figures beside release 1.4
--------------------------

Release 1.4's figures are those of runs r29 and r31; the derivative's come
from this run's sign-off folder through ``make power-breakdown-512``,
``make buffer-classes-512`` and ``make area-classes-512`` (the layout's
cell area equals sign-off's to 0.0000%, and the power the breakdown's sum).

=================================== ===================== =====================
Figure                              Release 1.4           Derivative 1.0
=================================== ===================== =====================
synthesized cells, cell area        97,795, 963,474 um2   98,349, 969,934 um2
placed cells, cell area             135,823, 1,260,011    140,164, 1,301,346
                                    um2                   um2
registers and their scan overhead   405,761 um2           407,425 um2
multipliers (selects, products,     419,350 um2           434,496 um2
carry-save trees)
buffers of the layout flow          184,713 um2           202,328 um2
timing repair, fanout splits,       139,562 um2           155,557 um2
long-wire repeaters
hold buffers                        472, 2,360 um2        250, 1,176 um2
clock tree cells, power             1,522, 12.68 mW       1,843, 14.11 mW
clock network power                 36.32 mW              37.69 mW
workload power at 8 ns              337.31 mW             324.93 mW
energy a cycle                      2,058.5 pJ            1,959.5 pJ
FIR, NLMS, chirp buffers (mW)       111.63, 52.42, 40.64  109.81, 50.34, 31.49
IR drop, VDD and VSS                0.74%, 0.73%          0.77%, 0.76%
mean insertion, ss, tt, ff          3.692, 2.068,         3.678, 2.052,
                                    1.372 ns              1.363 ns
clock skew, port skew at ss         0.858, 0.455 ns       0.802, 0.396 ns
wire length                         6.61 m                7.17 m
global-route overflow               4 tracks              13 tracks
global route, setup and hold        +0.326, +0.075 ns     +0.338, +0.150 ns
sign-off, setup and hold            +0.338, +0.045 ns     +0.356, +0.118 ns
=================================== ===================== =====================

The derivative's smaller SRAMs draw 8.4 mW less than the full product's by
their Liberty (19.51 against 27.95 mW), and its logic is the full product's
but for the buffers' depth; it carries 41,335 um2 more placed cells, of which
17,615 um2 more of the layout flow's buffers (the longer crossings to
the macro rows, and the crowded band), and a 0.55 m longer wire length on a
die 20% smaller. Its hold buffers are about half as many as release 1.4's;
which of the derivative's settings did that was not isolated.
