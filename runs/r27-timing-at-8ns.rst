Run 27: where the time goes at 8 ns
===================================

Release 1.3 closes at 10 ns with +0.597 ns of setup slack (run r25). Before
any change for the 125 MHz grade we timed its layout, its synthesis and its
placement at an 8.0 ns ``core_clk``, and counted its buffers by cause. The
release 1.3 layout is that of a clean build of commit ``54f55d3`` (the CI
run's folder), whose DEF ``make release-1.3`` checks. The tables are written
by ``make timing-classes``, ``make place-probe`` and ``make buffer-classes``
(``scripts/timing_endpoints.tcl``, ``timing_classes.py``,
``place_probe.tcl``, ``buffer_census.tcl``, ``buffer_classes.py``), and list
every endpoint within 2 ns of failing.

Layout of release 1.3 at 8 ns
-----------------------------

Sign-off's timing with the functional SDC at 8.0 ns and nothing repaired
(``signoff run --only timing``) reads -1.403 ns of setup at ss_100C_1v60,
with 6,504 of 28,306 endpoints failing by 4,485 ns in all. Our own session
on sign-off's database and extraction reads the same WNS::

    unit                                        WNS        TNS  failing
    channel u_fir                            -1.403    -2702.4     3469
    channel u_input                          -1.357      -14.3       55
    channel u_selector                       -1.340     -148.3      273
    channel u_lg_buffer                      -1.339       -7.7       11
    channel u_nlms                           -1.323    -1620.8     2762
    u_tap_store                              -1.014       -6.4        8
    channel u_hg_buffer                      -0.858       -6.7       11
    channel glue                              0.368        0.0        0
    top level and ports                       0.988        0.0        0

    class                                       WNS        TNS  failing
    register to register                     -1.403    -4469.1     6441
    input port to register                   -1.357      -14.3       55
    clock-gate enable                        -0.912       -2.0        7
    recovery                                 -0.469      -21.2       86
    register to output port                   0.988        0.0        0
    SRAM output to register                   1.828        0.0        0

    from (ns)  endpoints        from (ns)  endpoints
         -1.6          1             0.0        376
         -1.4        187             0.2        369
         -1.2        974             0.4        350
         -1.0       1427             0.6        282
         -0.8       1482             0.8        210
         -0.6       1156             1.0        210
         -0.4        792             1.2        163
         -0.2        570             1.4        201

SRAM inputs, the FFT outputs, the ring ports and the chirp buffers' reads
keep more than 2 ns. Every stage of the two channels' datapath fails by 1.0
to 1.4 ns, and no stage stands out: the worst stage pairs are the tap
select into the FIR's product rows (-1.403 ns, 2,216 endpoints), the NLMS
error and gradient into the update product (-1.323 ns), the FIR's delay
line into its product rows (-1.323 ns) and the update product into the
taps (-1.104 ns, 1,040 endpoints). A layout repaired for 10 ns has its cells
sized for 10 ns.

The synthesized netlist of release 1.3, timed at 8 ns with ideal clocks and
no wires, fails by 1.040 ns, 790 register-to-register endpoints in the FIR
(471), the NLMS (265) and the selector (38). Its recovery paths fail by up
to 27.7 ns because the synthesized reset and scan nets are still unbuffered,
so they are left out of its unit table. A synthesis for 8 ns of the same
RTL meets every register-to-register path there with +0.585 ns.

Ports at 8 ns
-------------

============================ ========= ============ ============ ===================================
Ports                        Budget    Inside       Slack, r25   Limit
============================ ========= ============ ============ ===================================
``adc_chirp_start``          5.5 ns    2.2 ns       -1.357 ns    and-or gate to six flops in two channels
``adc_ch0_hg_*`` words       5.5 ns    2.2 ns       -1.214 ns    2.5 ns of repeaters to a register far from the pin
other ADC words and flags    5.5 ns    2.2 ns       -0.47 ns     the same, shorter
``scan_in``, func mode       3.2 ns    4.5 ns       +0.708 ns    40% of the period
``scan_out``, func mode      3.2 ns    4.5 ns       +0.988 ns    40% of the period
``fft_*``                    4.0 ns    3.7 ns       over 1.6 ns  registers at the east side of the logic
ring ports                   18.0 ns   21.7 ns      over 16 ns   ring_clk, unchanged
============================ ========= ============ ============ ===================================

Inside is the period less the budget and the 0.3 ns uncertainty. The ADC
capture registers of release 1.3 receive their clock 0.36 ns before the
tree's mean arrival, from which the budget counts, so they lose that too.
``adc_ch0_hg_i[4]`` crosses six repeaters (2.53 ns) to its register, whose
setup time is 0.443 ns; ``adc_chirp_start`` crosses four inverters and two
NAND gates (2.83 ns) to channel 1's ``accept_lg_q``.

Placement at -2.3 ns
--------------------

Placement reads about -2.3 ns at 10 ns in every release (``doc/margins.rst``)
and -2.53 ns at 8 ns, while the stage after the tree reads +0.3 ns. The
placed design is timed with ideal clocks and the placement wire estimate,
but no setup repair runs before the tree, so its cells are still sized by
synthesis for synthesis's own wire model. ``make place-probe`` repairs setup
on the placed database with the placement's own clocks and wires and saves
nothing:

=================== ============== ============== ====================================
Placed design       As placed      After repair   Worst after repair
=================== ============== ============== ====================================
release 1.3, 10 ns  -2.33 / -244   +0.44 / 0      none failing
RTL of 1.3, 8 ns    -2.53 / -777   -0.14 / -1.9   ``adc_chirp_start`` to the accept flops
=================== ============== ============== ====================================

(WNS in ns / TNS in ns.) So the placement figure is the stage's model, unsized
drivers, and not the logic: at 8 ns the logic is within 0.14 ns of the
period on the placement estimate, and beyond the chirp start port the last
paths are the NLMS error into the update product (-0.120 ns) and the tap
select into the FIR rows (-0.107 ns). The worst paths as placed are the HG
line into the NLMS error (-2.53 ns) and the reset's recovery paths (-1.69
ns), whose long nets the placement repair buffers for slew only.

Buffers of release 1.3
----------------------

Release 1.3 carries 31,362 buffers and inverters. Of them 4,753 come from
synthesis and 375 are spare cells, so 26,234 were added by the layout flow
(the count of 24,218 leaves out the clock tree and the ports). 22,813 of
them appear in timing-driven global placement, whose own design repair keeps
its buffers (+14% of cell area), and the repair after the tree removes 1,209
of those again::

    name prefix                1_synth 3_2_place_i 3_3_place_g 3_4_place_r     4_1_cts  5_1_3_hold     6_final
    (all cells)                  87547       88376      110719      113323      114296      114564      114571
    rebuffer                         0         791       23604       23604       22395       22395       22395
    load_slew                        0           0           0        1141         810         929         933
    sram_in_                         0           0           0         420         420         420         420
    hold                             0           0           0           0         287         404         404

Each buffer is traced to the net that feeds its tree and sorted by that
net's sinks and their spread:

=========================== ======= ==========================================================
Class                       Cells   Largest trees and cause
=========================== ======= ==========================================================
fanout splits (16 to 199    9,623   ``tap_set`` copies, 66 sinks each and 13 to 24 buffers
sinks)                              (RTL: one select copy drives a tap's 48 mux bits)
timing repair (under 16     9,418   port inputs and ring outputs, FIR and NLMS operands
sinks, under 500 um)
long-wire repeaters         2,164   ``u_fir.y`` words, 3 to 5 sinks over 2,000 to 2,400 um
(under 16 sinks, 500 um+)           (floorplan: the FIR output feeds the NLMS in the west
                                    and the LG chirp-buffer SRAMs in the east)
clock tree                  1,569   ``core_clk`` 906, ``ring_clk`` 94, gated branches
scan enable and test mode   1,561   ``scan_en``, 14,141 sinks over the whole core
distribution nets (200+)    789     the core reset after its test mux, 5,879 sinks
SRAM input pins             420     the flow's buffer at every switching SRAM input
hold repair                 404
output ports                161     ``fft`` and ``ring_out`` words, registers far from the pin
ports, antenna repair       125
=========================== ======= ==========================================================

We read the following from this run:

- At 8 ns the logic of release 1.3 fits once it is sized for 8 ns: a
  synthesis for 8 ns meets every register path with ideal clocks, and a
  repair at placement reaches -0.14 ns. What is left is a port and a few
  multiplier input stages.
- The chirp start port cannot be closed by sizing, since it carries an
  and-or gate and a fanout to both channels inside its 2.2 ns. The ADC
  words lose their budget to wires from pins to registers placed with the
  logic.
- The largest buffer classes come from the RTL's select fanout, from the
  timing-driven placement's own repair, and from the floorplan, which puts
  each channel's logic in the west and its chirp buffers in the east.
- The 92 tracks of overflow of release 1.3 lie in the channel between the
  tap store's north SRAM and the chirp-buffer SRAM east of it.

Not run here: hold at 8 ns on the release 1.3 layout (hold does not follow
the period), and the power of release 1.3 at 8 ns.
