Pasig-RXC chip integration
==========================

``pasig_rxc`` is a flat hard block on sky130hd, 3,238.3 x 2,031.4 um, with
ten SRAM macros, about 98,000 standard cells (97,598 synthesized, run r43),
two clocks and one supply pair. It is the first block of the chip's sky130
flow, and the technology set-up it was built with is described in "Pasig-RXC
technology set-up". The layout of record is release 1.10's, the 125 MHz
grade, a new layout of release 1.9's RTL with each channel's HG delay line
held in place (DEF ``d97bd3a2...300f``). Release 1.10 was timed in three
modes (func, shift and capture) at the slow, typical and fast corners with
``core_clk`` at 8.0 ns, and run against the kit's density deck and Magic's
rules, in a sign-off of a clean clone of commit ``77941a0`` (run r46), whose
verdict is given under What was run below. Its abstract keeps release 1.4's outline, pins and
shapes, and its timing models are new. Their arcs do not depend on the
period, so they also serve a chip that runs ``core_clk`` at 10 ns. Figures
of other sections that name run r42 are release 1.8's and were not measured
again.

Changes from release 1.9
------------------------

- The function, the interface and the RTL are release 1.9's; two comments
  changed, and synthesis writes the same netlist.
- The layout is new. The abstract keeps its outline, pins, pin order,
  shapes and obstructions (``make check-views``); its antenna figures and
  the two Liberty models are renewed, and chip-level checks must read
  release 1.10's views.
- Setup at the slow corner is +0.338 ns (+0.248 ns in release 1.9) and
  hold at the fast corner +0.125 ns (+0.044 ns).
- Workload power is 340.9 mW at 8 ns (352.3 mW), and the IR drop 0.777% on
  VDD and 0.751% on VSS (0.767% and 0.754%). Both are over the block's
  shares of 0.74% and 0.73%, so the chip's own drop must stay within
  1.223% on VDD and 1.249% on VSS (IR drop below).
- The mean insertion of core_clk is 3.596, 1.994 and 1.322 ns (3.932,
  2.219 and 1.484 ns), 0.11 ns earlier than release 1.8's at ss, and
  ring_clk's 2.104, 1.178 and 0.787 ns (2.532, 1.410 and 0.947 ns) (Clocks
  below). A chip balanced to release 1.9 must time the block again with
  release 1.10's views.
- Global routing leaves 79 tracks of overflow on 77 gcell edges (236 in
  release 1.9), in the NLMS tap-register clusters, and detailed routing
  ends with no violation.

Changes from release 1.8 to 1.9
-------------------------------

- The configuration crossing is mended ("Pasig-RXC design review", row
  70): a reset of either domain that meets a transfer between the clocks,
  also the sending end's own reset at its loading edge, loads the whole
  transfer or none of it. A sending end now toggles its request an edge
  after it loads the words, so the configuration reaches the core one
  ``ring_clk`` cycle later and a report reaches the ring end one
  ``core_clk`` cycle later. The interface's time bounds grew: a write is in
  effect for chirps that start 9 ``ring_clk`` cycles after its data word
  (8), ``TAP_STATUS`` bit 0 clears within 36 (32), ``PATH_STATUS`` reads
  ready 21 cycles after a reset (18), and a status copy is at most 10
  cycles old (8).
- Each request toggle is now cleared by the receiving end's link reset, a
  recovery path between the clocks that the SDC bounds at one ``core_clk``
  period like the crossings' data.
- The layout is new. The abstract keeps its outline, pins, pin order,
  shapes and obstructions (``make check-views``); its antenna figures and
  the two Liberty models are renewed, and chip-level checks must read
  release 1.9's views.
- Setup at the slow corner is +0.248 ns (+0.288 ns in release 1.8) and hold
  at the fast corner +0.044 ns (+0.107 ns).
- Workload power is 352.3 mW at 8 ns (337.1 mW), and the IR drop
  0.767% on VDD and 0.754% on VSS (0.741% and 0.716%). Both are over the block's shares of 0.74% and 0.73%, so the chip's own drop must stay within 1.233% on VDD and 1.246% on VSS (IR drop below).
- The mean insertion of core_clk is 3.932, 2.219, 1.484 ns (3.708, 2.076 and 1.385 ns), and ring_clk's
  2.532, 1.410 and 0.947 ns (2.363, 1.312 and 0.873 ns) (Clocks below).

Changes from release 1.7 to 1.8
-------------------------------

- Five faults of the RTL are mended ("Pasig-RXC design review", rows 65 to
  69). A host sees the FIR's output exact where one tap's imaginary sum
  had wrapped, the configuration left alone by a tap command after a ring
  reset, every field of a chirp taken from one configuration, and
  ``TAP_RDATA`` kept through a core reset. A core reset now clears
  ``TAP_STATUS`` bit 0 within two ``ring_clk`` cycles, and a reset of
  either domain that meets a transfer between the clocks loads the whole
  transfer or none of it.
- The layout is new, from main's flow and settings. The abstract keeps its
  outline, pins, pin order, shapes and obstructions (``make
  check-views``); its antenna figures and the two Liberty models are
  renewed, and chip-level checks must read release 1.8's views.
- Setup at the slow corner is +0.288 ns (+0.393 ns in release 1.7) and hold
  at the fast corner +0.107 ns (+0.128 ns).
- Workload power is 337.1 mW at 8 ns (332.3 mW), and the IR drop 0.741% on
  VDD and 0.716% on VSS (0.732% and 0.715%). VDD is 0.0006 points over the
  block's share of 0.74%, so the chip's own drop must stay within 1.259% on
  VDD (IR drop below).
- The mean insertion of core_clk is 3.708, 2.076 and 1.385 ns (3.685, 2.084
  and 1.398 ns), and ring_clk's 2.363, 1.312 and 0.873 ns (2.211, 1.237 and
  0.827 ns); a chip that balanced its ring registers to release 1.7 must
  check them again (Clocks below).

Changes from release 1.6 to 1.7
-------------------------------

- The layout, the abstract, the timing models and every figure of the
  functional and shift modes are release 1.6's. The GDS is streamed with
  the kit's cell layouts, which Magic's rules need.
- Scan capture is a mode of the sign-off (Scan below) with its own tester
  protocol: ``scan_en`` changes 0 to 16 ns after the test clock's edge and
  the resets 2 to 16 ns, and one clock pulses per pattern.
- Current density is checked on the supplies, the clock nets and the
  busiest signal nets (Current density below).
- The kit's density deck and Magic's rules run on the GDS, which carries
  no fill (Metal fill below).

Changes from release 1.4 to 1.6
-------------------------------

- Every switching port keeps a buffer of its own by a setting of the
  block's flow, where release 1.4 kept them by chance.
- Hold at the fast corner is +0.128 ns (+0.045 ns in release 1.4), and
  setup +0.393 ns (+0.338 ns).
- Workload power is 332.3 mW at 8 ns (337.3 mW), and the IR drop 0.73% on
  VDD and 0.72% on VSS (0.74% and 0.73%), which leaves the chip 1.26% and
  1.28% (IR drop below).
- The mean insertion of core_clk is 3.685, 2.084 and 1.398 ns (3.692, 2.068
  and 1.372 ns), and ring_clk's 2.211, 1.237 and 0.827 ns (2.006, 1.132 and
  0.762 ns); a chip that balanced its registers to release 1.4 must check
  them again (Clocks below).
- The antenna figures of the abstract are renewed, since every port net is
  new, and chip-level antenna checks must read the release 1.6 abstract.

Changes from release 1.3 to 1.4
-------------------------------

- ``core_clk`` may run at 8.0 ns (125 MHz), and the converters at 125 MS/s.
  ``ring_clk`` and scan shift stay at 40 ns. The port budgets in ns are
  unchanged, so at 8 ns the ADC inputs keep 2.2 ns inside the block and the
  FFT outputs 3.7 ns (Port budgets below).
- The functional-mode scan ports keep 40% of the period outside, 3.2 ns at
  8 ns. The crossings between the two clocks are bounded at one core_clk
  period, 8 ns (Port budgets below).
- The abstract keeps release 1.3's outline, pins, pin order, directions,
  layers, shapes and obstructions (``make check-views``); its antenna
  figures are renewed, since every port net is new, and chip-level antenna
  checks must read the release 1.4 abstract. The two Liberty models are
  renewed, with the arcs and insertion delays of the new tree.
- Workload power is 337.3 mW at 8 ns and 286.1 mW at 10 ns, at
  tt_025C_1v80 with the same SRAM allowance (272.4 mW for release 1.3 at
  10 ns), so the grid carries more current (IR drop below).
- The SRAM read has 4.0 ns after the falling edge at 8 ns, against 5.0 ns,
  on a typical view of the macros only (SRAM timing below).
- No spare cell is used. The layout carries 141 spare clusters in new
  places, for 127,151 placed cells, by the rule of ``doc/eco.rst``.

Changes from release 1.2 to 1.3
-------------------------------

- Function, registers and the ``ID`` value (revision 2) are unchanged, and
  so is every output bit of the testbench runs in every cycle. Path mode 3
  holds the channel's last decision since release 1.2, so software written
  for release 1.1 that wrote 3 for automatic must write 0.
- The abstract keeps release 1.2's outline, pins, pin order, directions,
  layers, shapes and obstructions, and ``make check-views`` holds it to
  them. Its antenna figures (gate, diffusion and metal areas of the net
  inside the block that reaches each pin) belong to the layout and are
  renewed with it, since every port net is new: 227 of its 249 pins state
  new figures. Chip-level antenna checks must read the renewed abstract of
  release 1.3. The ten pins whose metal area grew most are listed below.
- The two Liberty models are renewed; their arcs follow the new port nets
  and the new clock tree (insertion delays below).
- Workload power falls from 303.6 to 272.4 mW at tt_025C_1v80 with the same
  SRAM allowance, and so does the current that the grid carries (IR drop
  below).
- No spare cell is used. The layout carries 125 spare clusters in new
  places with the logic, by the rule of ``doc/eco.rst`` (one spare gate for
  every hundred placed cells, by tile); release 1.2 carried 129.

.. list-table:: Pins whose antenna metal grew most from release 1.2 to 1.3
   :header-rows: 1

   * - Pin
     - Metal area, 1.2 (um2)
     - Metal area, 1.3 (um2)
     - Gate area, 1.2 / 1.3 (um2)
     - Largest area ratio, 1.2 / 1.3
   * - ``adc_ch0_lg_ovr``
     - 0.01
     - 119.18
     - 0.495 / 0.495
     - 49.3 / 212.7
   * - ``scan_out[11]``
     - 0.98
     - 113.38
     - none
     - none
   * - ``scan_in[5]``
     - 1.60
     - 101.75
     - 0.213 / 0.213
     - 9.7 / 4.8
   * - ``ring_out_data[9]``
     - 116.14
     - 210.35
     - none
     - none
   * - ``adc_ch0_lg_valid``
     - 31.25
     - 121.68
     - 0.248 / 0.248
     - 134.2 / 418.3
   * - ``scan_in[6]``
     - 17.87
     - 103.64
     - 0.213 / 0.213
     - 44.1 / 19.0
   * - ``ring_in_data[15]``
     - 16.26
     - 94.83
     - 1.980 / 0.248
     - 10.3 / 355.8
   * - ``adc_ch0_hg_q[7]``
     - 9.75
     - 82.29
     - 1.980 / 0.495
     - 7.5 / 17.8
   * - ``scan_in[4]``
     - 1.10
     - 71.82
     - 0.213 / 0.213
     - 6.9 / 12.9
   * - ``ring_out_data[1]``
     - 7.01
     - 76.16
     - none
     - none

The metal area is the sum of the pin's partial metal areas over all layers
in the abstract, and the area ratio its largest ``ANTENNAMAXAREACAR``
(views of commits ``7830957`` and ``54f55d3``). Outputs state no gate area.

Every figure below names the run that produced it. Positions are in um from
the lower left corner of the die.

Hand-off views
--------------

The chip should take the block from the views that ``make handoff`` builds
from the layout of record (in ``build/handoff`` by default), and from
nothing else in the build folder:

- GDS, merged with the SRAMs' own GDS
- LEF abstract, with the antenna figures of every pin
- Liberty models at ss_100C_1v60 and ff_n40C_1v95, in func mode
- Verilog netlist, with and without supply pins
- SPEF at the slow corner (maximum RC) and at the fast corner (minimum RC)
- stand-alone SDC for func and shift, with the clock tree's arrival written
  as numbers for each corner
- cell lists
- the flow correlation figures
- a manifest with the SHA-256 of every file

The Liberty models cover func mode only. Scan shift is timed at chip level
with the netlist, the SPEF and the shift SDC.

Using the views:

- The hand-off SDC files create the clocks ideal. A chip timing the
  block's netlist with its SPEF must add ``set_propagated_clock`` on the
  block's clocks, as the flow and sign-off do once the tree is built.
- Each Liberty model is written in a session that loads its corner alone,
  with the hand-off SDC read without its ``set_driving_cell`` line, so that
  no arc carries the slow library's driver. ``make check-views`` times each
  model in a top that holds it once and compares its port slacks with flat
  timing of the netlist at the same corner, within 0.05 ns.
- The LEF abstract obstructs li1 to met4 over the whole outline (see
  Layers and keep-outs). The LEF and both Liberty models are also committed
  under ``views/``, and sign-off compares them with a fresh build of the
  same layout.

Outline and pins
----------------

The die is (0, 0) to (3238.3, 2031.4) and the core (10.12, 5.44) to
(3228.28, 2020.96), 3,218.16 x 2,015.52 um. The outline, the macros and the
pins have not moved since run r10; ``make check-views`` compares the LEF's
pins with the pin script on the release layout. Signal pins
are 1.0 x 0.3 um on met3 at the west and east edges and 0.3 x 1.0 um on met2
at the north and south edges, with their centres 0.5 um inside the die edge.
Within a group the bits run with increasing coordinate in port order, most
significant bit first. The pins sit on routing tracks, so a single step can
differ from the nominal pitch by up to 0.5 um.

===== ================================================ ===== ===== ======== ====================
Edge  Ports                                            Layer Count Pitch um Centres um
===== ================================================ ===== ===== ======== ====================
west  ``adc_ch0_*`` (hg_i, hg_q, hg_valid, hg_ovr,     met3  52    10       y 1262.42 to 1772.42
      lg_i, lg_q, lg_valid, lg_ovr)
west  ``adc_chirp_start``, ``core_clk``,               met3  3     10       y 1003.34 to 1023.06
      ``core_rst_n``
west  ``adc_ch1_*``, as channel 0                      met3  52    10       y 254.66 to 764.66
east  ``fft_ch0_*`` (i, q, valid, chirp_start, path)   met3  35    6.8      y 1409.30 to 1640.50
east  ``fft_ch1_*``, as channel 0                      met3  35    6.8      y 381.14 to 612.34
north ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, met2  36    10       x 378.81 to 728.87
      ``ring_in_data``, ``ring_out_valid``,
      ``ring_out_data``
south ``scan_en``, ``test_mode``, then ``scan_in[n]``  met2  34    30       x 58.65 to 1048.57
      and ``scan_out[n]`` alternating, chain 0 west
===== ================================================ ===== ===== ======== ====================

Each FFT group faces the mouth of its channel's inner channel in the SRAM
wall. The eight chirp-buffer SRAMs stand in two columns at x 1657 to 2341 and
2401 to 3084, and the two tap-store SRAMs at x 1117 to 1597 on the north and
south core edges.

Every input port drives one cell besides antenna diodes: a buffer, an
inverter or a hold delay cell (run r42, from the routed layout; at the 105
ADC pins 66 ``buf_1``, 38 ``clkdlybuf4s50`` cells and one ``clkbuf_1``),
and each ADC pin's register stands at the pin. Sign-off drove
every input with ``sky130_fd_sc_hd__buf_4`` and loaded every output with
10 fF, so a weaker chip driver or a longer wire at an output must be timed
with the hand-off models.

Layers and keep-outs
--------------------

- Signals are routed on met1 to met4, and the clock tree on met3 and met4.
  No signal uses met5 (run r42, sign-off's routing check: no net above
  met4).
- met1 to met4 carry the block's wiring over the whole core, together with
  its met1 rails and its met4 straps (1.6 um wide at a 27.14 um pitch).
- met5 carries only the supply straps described below.

The LEF abstract obstructs li1 to met4 over the whole outline, so the chip
routes nothing over the block on those layers. On met5 the abstract holds
only the VDD and VSS straps, and a chip router will see the 12.0 um between
neighbouring straps as free. The coupling of a chip wire there to the
block's met4 wiring was never part of the block's analysis. We keep chip
signals out of these gaps, and any chip wire that does cross the block on
met5 must be timed at chip level together with the block's SPEF.

Supply
------

The block has one supply pair, VDD and VSS. Each is a pin of 74 met5 straps,
1.6 um wide at a pitch of 27.2 um, running from x 10.12 to x 3228.28, which
are the core's west and east edges. The VDD straps are centred at
y = 32.64 + 27.2 k and the VSS straps at y = 19.04 + 27.2 k (k = 0 to 73), so
a VDD and a VSS strap alternate every 13.6 um. Inside the block, met5 drops to
met4 straps and to the SRAMs' own met4 supply stripes, and met4 to the met1
rails.

met5 is the top metal, so the chip's grid can meet the straps only at their
ends. The chip must feed every strap at both ends, at x 10.12 and x 3228.28,
by continuing it on met5 at its own y across the 10 um margin to the die
edge and taking it down to the chip grid outside the block. The margin holds
no met5 of the block. The straps of the two rails alternate too closely for
a single met5 bus along an edge.

IR drop
~~~~~~~

Sign-off judged the static drop with ideal supplies at the 148 strap ends of
each rail (``signoff/power_sources.toml``, written by ``make power-sources``),
on the power of the workload run at the typical corner.

=================================== ======================= =====
Figure                              Value                   Run
=================================== ======================= =====
power, workload at tt_025C_1v80     340.9 mW at 8 ns        r46
worst drop, VDD                     0.777% (14.0 mV)        r46
worst drop, VSS                     0.751% (13.5 mV)        r46
limit, per rail                     2%                      r46
=================================== ======================= =====

The worst drop on VDD sits at a clock buffer near x 1463, y 481, about
1,450 um from the west feed and 1,770 um from the east feed, and on VSS at
a buffer near x 1373, y 490. Drops add down the hierarchy, so the chip's own
drop up to the strap ends must stay within 1.223% on VDD and 1.249% on VSS
for the total at the block's worst point to stay within 2%. The block was
given 0.74% and 0.73%; release 1.10 is 0.037 and 0.021 points over. A chip that
runs ``core_clk`` at 10 ns draws less (286.1 mW, run r30) and has more
room. These figures hold only when both ends of every strap are
fed. Feeding one edge or a subset of straps was not analysed. Power and IR
drop take 8 mW for every SRAM and leave out glitch power.

Current density
~~~~~~~~~~~~~~~

``make current-density`` holds the layout to the technology LEF's
electromigration limits (``doc/technology.rst``). The DC limits are stated
at Tj 90 C and are taken to the block's 100 C corner by Black's equation
with n = 2 and Ea = 0.9 eV (0.680 of the LEF's figure); the RMS limits are
used as stated. Supply currents are the workload's at the typical corner, as
sign-off's IR solve gives them; clock and signal currents are RMS currents
at the fast corner (1.95 V, core_clk at 8 ns).

================================= ============== ==============================
Item                              Use of limit   Where
================================= ============== ==============================
met1 rails (VDD, VSS)             11.0%, 10.5%
via to via3 stacks                9.3% at most
met4 straps                       9.1%, 10.6%
SRAM met4 supply pins             68.5%, 75.1%   east ring of the lg macros
via4, core straps                 62.7%, 80.0%   beside the lg macros' rings
via4 on SRAM pins, stand-in       26.9%, 25.1%
met5 straps                       27.9%, 39.8%
clock nets, met1 and met2         73.3%, 80.4%   tree driver stubs
signal nets, met1 and met2        32.0%, 31.4%
================================= ============== ==============================

The figures are release 1.8's (run r42).

The chip's grid feeds the block at the straps' ends, so the chip's own
straps and vias to them carry the block's whole current, about 187 mA on
each rail at 8 ns, and must meet their own limits at 100 C. Sign-off's solve
draws each SRAM's current at one node of its pins, so its figure for the
via4s there is shown but not judged (``signoff/pending``); the check holds
them to twice the macro's current spread over its 28 to 30 via4s a net.

Clocks
------

=========== ======= ================= ================= =========
Clock       Pin     Function mode     Shift mode        Registers
=========== ======= ================= ================= =========
core_clk    west    8 ns (125 MHz)    40 ns (25 MHz)    13,357
ring_clk    north   40 ns (25 MHz)    40 ns (25 MHz)    622
=========== ======= ================= ================= =========

The two clocks are asynchronous to each other.

The insertion delay below is the arrival of the rising edge at the
registers' clock pins, measured from the block's clock pin with a ``buf_4``
driving it, in func mode, as sign-off's own timing of the release layout
reported them (run r42). The ten SRAM clock pins are not in these figures.

=========== ============== ========= ========= =========
Clock       Corner         Minimum   Mean      Maximum
=========== ============== ========= ========= =========
core_clk    ss_100C_1v60   3.342 ns  3.708 ns  4.148 ns
core_clk    tt_025C_1v80   1.899 ns  2.076 ns  2.348 ns
core_clk    ff_n40C_1v95   1.282 ns  1.385 ns  1.565 ns
ring_clk    ss_100C_1v60   2.312 ns  2.363 ns  2.423 ns
ring_clk    tt_025C_1v80   1.285 ns  1.312 ns  1.344 ns
ring_clk    ff_n40C_1v95   0.857 ns  0.873 ns  0.894 ns
=========== ============== ========= ========= =========

Release 1.10's mean arrivals are 3.596, 1.994 and 1.322 ns for core_clk and
2.104, 1.178 and 0.787 ns for ring_clk at ss, tt and ff (run r46, sign-off's
clocks check); the minimum and maximum above are release 1.8's and were
not measured again. The spread of core_clk (0.949 ns at ss) includes the planned delay of every
chirp-buffer SRAM's write and address registers behind their macro, and
the gated branches of the 75 clock gates, which the tree balances against
the free ones. Release 1.10's core_clk arrives 0.34 ns earlier than release
1.9's at ss and ring_clk 0.43 ns earlier, so a chip that balanced its own
registers to the block must check them again. The worst clock slew is
122 ps at the typical corner (run r46). The SDC sets no slew limit on the
clock paths, so the tree is held only to the design limit of 0.75 ns, and
its leaves aim at 0.2 ns at the slow corner (``doc/plan.rst``).

The port budgets count from the mean arrival. They hold as given for a chip
register whose clock arrives as late, counted from the block's clock pin, as
the mean at the same corner. Any other skew between the chip's registers
and the block must be timed with the hand-off views.

Port budgets
------------

The time outside the block is counted from the mean clock arrival above. A
maximum input delay is the time the chip may take after that edge, and a
maximum output delay is the time the chip needs before the next edge. Every
minimum is 0 ns. The slack is the worst over the group's ports in
sign-off's own timing of the release layout (run r42), setup at
ss_100C_1v60 and hold at ff_n40C_1v95, in func mode unless shift is named.

================ ============================ ====== ======== =============== ============== ==========
Interface        Ports                        Edge   Clock    Outside, max    Setup slack    Hold slack
================ ============================ ====== ======== =============== ============== ==========
ADC inputs       ``adc_*``                    west   core_clk 5.5 ns          +0.288 ns      +0.137 ns
FFT outputs      ``fft_*``                    east   core_clk 4.0 ns          +2.367 ns      +0.283 ns
ring inputs      ``ring_in_*``                north  ring_clk 18.0 ns         +16.782 ns     +0.364 ns
ring outputs     ``ring_out_*``               north  ring_clk 18.0 ns         +18.476 ns     +0.536 ns
scan inputs      ``scan_in[14:0]``,           south  own      3.2 ns func,    +1.659 ns,     +0.160 ns
                 ``scan_in[15]`` on ring_clk         chain's  16.0 ns shift   shift +20.859
scan outputs     ``scan_out[14:0]``,          south  own      3.2 ns func,    +1.387 ns,     +0.258 ns
                 ``scan_out[15]`` on ring_clk        chain's  16.0 ns shift   shift +20.587
================ ============================ ====== ======== =============== ============== ==========

At 8 ns an ADC input has 2.2 ns inside the block (8.0 less 5.5 outside and
0.3 uncertainty), less the 5% derate on the tree's 3.7 ns arrival, which
sign-off applies late to the launch and early to the capture. Every
register of an ADC pin stands at the free site nearest its pin, and
``adc_chirp_start`` drives eight flops there and nothing else. The hold
slack of the same paths at the fast corner, +0.137 ns, is the smaller
margin: the chip's minimum input delay of 0 ns must hold as stated.

The figures come from sign-off's own timing facts of each corner
(``timing/MODE/CORNER/sta.tsv`` of its folder).

Chain 15 takes 16 ns outside in both modes, which is 40% of the ring_clk
period. In shift mode the other ports keep their function-mode budgets. The
crossings between the two clocks lie inside the block, where they are
bounded at one core_clk period (8 ns) with no hold check: the receiving side
takes the data two of its cycles after its first synchronizer flop has
caught the request, so data and request within one core period have
settled by then.

The reset pins are bounded at 5.0 ns from the pin to the synchronizers
inside the block, with no hold or removal check at the pin. Their assertion
and release need no timing relation to either clock.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer on its own clock,
and each also reaches the other domain through a synchronizer, which asserts
it there at the second edge of that domain's clock. Each reset
must be held low for at least 8 ``ring_clk`` cycles (320 ns). Both clocks
must run while a reset is released, because every release passes a two-flop
synchronizer.

At power-up both resets are held low while both clocks start, and they can
be released in either order, since a reset of either domain alone is
allowed. After ``core_rst_n`` rises the core takes the first
configuration from the register file, loads the first profile of the
sequence and reports itself ready (``PATH_STATUS`` bit 2). It accepts ADC
samples from the next ``adc_chirp_start`` on, and ignores earlier samples, so
the first output is that chirp's first sample L + 16 cycles later. After
``ring_rst_n`` rises the ring node handles frames whose header arrives at the
third rising edge of ``ring_clk`` after the rise or later.

The effect of a reset of one domain alone is given in "Pasig-RXC
interface", section Resets, and in short:

============== ========================================= ==========================================
Reset          Core domain                               Ring domain
============== ========================================= ==========================================
core alone     Datapath, buffers, decision queue, tap    The register file is kept. ``TAP_CMD``
               sets, saved profiles, configuration and   and the status registers (0x20 on) return
               status are cleared. FFT outputs are       error until the core is up. A tap command
               zero and the ADC pins are ignored.        in flight is dropped: ``TAP_STATUS`` bit 0
                                                         clears within two ``ring_clk`` cycles, bit
                                                         1 and ``TAP_RDATA`` keep their values, and
                                                         the host issues the command again once the
                                                         core is up. The whole configuration is
                                                         sent again when the reset ends.
ring alone     The core keeps running on its last        The register file returns to its reset
               configuration, and its handshake ends     values and the ring outputs are zero. A
               are cleared.                              tap command that the core has not started
                                                         is dropped, and one that it has started
                                                         completes but is not reported. The ring
                                                         input is ignored.
============== ========================================= ==========================================

In shift mode ``test_mode`` takes the resets from the pins past the
synchronizers, and the tester holds both resets high while it shifts.

Scan
----

The block has full scan in 16 chains, stitched after placement. The chain
lengths below come from the scan-shift check of run r42, which shifted every
chain of the routed netlist as stitched. Each chain has an even number of
inverting links, so data leaves a chain as it went in.

======== ========== ========= =================================
Chains   Clock      Flops     Pins
======== ========== ========= =================================
0 to 14  core_clk   890 or    ``scan_in[n]``, ``scan_out[n]``
                    891 each
15       ring_clk   622       ``scan_in[15]``, ``scan_out[15]``
======== ========== ========= =================================

There are 13,979 scan flops in all, 7,741 of them without reset. The 143
flops of the spare cells are on no chain (see Spare cells). The 75 clock
gates take ``scan_en`` as their test enable, so they are open while the
chains shift.

======= ============ ============== ==================================================
Mode    ``scan_en``  ``test_mode``  Clocks
======= ============ ============== ==================================================
func    0            0              core_clk 8 ns, ring_clk 40 ns
shift   1            1              both 40 ns (25 MHz), each chain on its own clock,
                                    both resets held high
capture switching    1              one clock pulses once or twice at 40 ns, the
                                    other stays low; resets driven by the tester
======= ============ ============== ==================================================

The tester's capture protocol is in the specification (``doc/plan.rst``,
Scan capture). ``scan_en`` and both resets change 0 to 16 ns after the test
clock's edge, and the capture mode times them at every register of both
clocks, the resets' recovery and removal past the synchronizers included,
so the reset logic's faults can be tested. The registers that read an SRAM
output (304 of them, 1,878 after a second pulse) capture an unknown value
and must be masked on unload. ``scan_en`` is buffered by the layout flow's
repairs for slew and load, and the flow times it in a capture session after
its hold rounds, which repairs capture's hold and fails the stage where
capture's setup is under 0.3 ns. ``test_mode`` is static in every mode and
its net is repaired for slew and load with its case analysis lifted. No
fault coverage has been computed, since there is no ATPG tool in the flow.

SRAM timing
-----------

The kit gives the two SRAM macros a typical view only (1.8 V, 25 C). Both
sign-off corners use that view, with the macros' own delays derated by 10%
(0.90 early, 1.10 late). Every slack on a path to or from an SRAM, in the
sign-off and in the hand-off Liberty models, is therefore an estimate. The
capture registers sit at each macro's pins and are clocked in step with it,
to keep margin on the read path. No hot or slow view exists to prove that
margin.

The macros drive read data after the falling edge, so at 8 ns the read has
4.0 ns to its capture flop, against 5.0 ns at 10 ns. The typical view gives
0.38 to 0.53 ns from the falling edge to the pin. A hot macro, which the
design review put at a miss of up to 2.8 ns at 10 ns, would miss by up to
3.8 ns at 8 ns; this is a stated risk of the 125 MHz grade that no view of
the kit can settle.

Spare cells
-----------

For metal-only fixes the layout carries 143 spare-cell clusters, spread
over the standard-cell area in proportion to the logic placed around them
and kept 40 um from every SRAM. Each cluster holds two ``inv_2``, two
``nand2_2``, two ``nor2_2``, a ``mux2_2``, a ``buf_2`` and a ``dfrtp``
flop, with every input on a ``conb_1`` tie cell of its own: 1,287 spare
gates and 143 tie cells, named ``spare_<cluster>_<n>``. All but the flops
are dont_touch in the flow. The count follows one spare gate for every
hundred placed cells (128,376 in release 1.8 at the resize step). The
spares are not counted in the 97,576 synthesized cells. None is used in
release 1.8;
``doc/eco.rst`` has what the spares can and cannot do, and how release 1.2
used them.

Metal fill
----------

The block carries no metal fill, and the chip's fill must cover the
block's whole area. The kit's density deck bounds each metal from above
over the whole die and sets no minimum, so fill inside the block would
only raise what it bounds, and sign-off runs it on the unfilled GDS
(release 1.8 and the derivative's release 1.3).

- met1 to met4: fill may go anywhere the abstract shows no obstruction,
  which over the block means nowhere, since the obstructions cover the
  core. The chip's fill for these layers stops at the block's outline.
- met5: the block's straps are its supply pins, 1.6 um wide at a pitch of
  27.2 um, and the 25.6 um gaps between them are free for the chip's met5
  wires. Fill may go in a gap that the chip does not route, and must keep
  the met5 spacing rule to both straps.
- The block's timing was signed off without fill. Fill over the block
  adds coupling on met5 only, above the block's own wiring, and its effect
  on the block's paths is the chip's to bound.

What was run and what was not
-----------------------------

Run on release 1.10:

- the whole sign-off in run r46, from a clean clone of commit ``8356910``,
  in the func, shift and capture modes at the three corners, with the
  density deck and Magic's rules, the lock and the goals of no more placed
  cells, energy and IR drop than release 1.6 (SIGNOFF OPEN: 28 passed;
  open are sign-off's Magic run, a ``tool:`` row, and 3 goals, listed in
  ``signoff/pending``), with
  ``core_clk`` at 8 ns; the bench, gate-level runs, coverage and mutants at
  the locked cases' 10 ns
- the locked runs at 8 ns, the runs of the mended faults beside them and
  both runs of the crossing reset testbench (run r43, on the same RTL)
- the project's own checks in the same ``make signoff``: scan shift through the 16 chains, scan capture against the synthesized
  netlist in four patterns, no unknown control output after reset, the
  equivalence of the routed netlist with the RTL, the SRAM clock groups at
  both corners, the WNS correlation (sign-off 0.016 ns under the global
  route), the locked runs at 8 ns, current density on the supplies, the
  clock nets and the signal nets, and Magic's rules on six windows passed;
  the wire-capacitance correlation failed (80.1% and 78.2% of the long nets
  within 10%, against 90%), and so did each rail's drop against its share
  (0.777% and 0.751%) (run r46)
- the hand-off views' abstract against the last release's (run r46)

Not run or not met:

- Magic's rules on the whole GDS: sign-off's run does not finish reading
  the flat GDS (``signoff/pending``, a ``tool:`` row); six windows of about
  0.2 mm2 in all stand in, and the KLayout deck covers the whole die
- DRC and LVS inside the SRAMs, which are black boxes to every deck
- SRAM timing at any view but the typical one, which at 8 ns is a stated
  risk (SRAM timing above)
- IR drop and current density with anything but both ends of every strap
  fed; sign-off's figure for the via4s on the SRAMs' pins, which its solve
  draws at one node (a ``tool:`` row; the project's stand-in holds them)
- fault coverage, since there is no ATPG tool in the flow
- sign-off at 10 ns; the timing at 8 ns covers a 10 ns chip for setup,
  and hold does not depend on the period
- the wire-capacitance correlation against its target of 90% of the long
  nets within 10% at each corner (``signoff/pending``). It bears on the
  flow's estimate only, and sign-off rests on extraction.
- the plan's bound on global-route overflow: 79 tracks on 77 gcell edges
  go into detailed routing, against 10, in the NLMS tap-register clusters,
  and detailed routing ends with no violation (run r46,
  ``signoff/pending``)
- the goals of no growth over release 1.6: placed cells 1,258,369 um2
  (1,252,626) and workload energy 2,086.8 pJ a cycle (2,018.7), and the IR
  drop 0.777% on VDD and 0.751% on VSS (shares 0.74% and 0.73%)
  (run r46, ``signoff/pending``)
- the aim of a mean core_clk insertion within 0.1 ns of release 1.9's:
  release 1.10's core clock arrives 0.336 ns earlier at ss, and 0.112 ns
  earlier than release 1.8's (``signoff/pending``)

The derivative Pasig-RXC-512
----------------------------

Pasig-RXC-512 is the same block for chirps of up to 512 samples, a flat hard
block on sky130hd of 2,887.1 x 1,811.9 um with ten 32x256 SRAM macros,
98,090 synthesized cells, two clocks and one supply pair. Its layout of
record is release 1.5's, a new layout of release 1.9's RTL with each
channel's HG delay line held in the band (DEF ``9c5cb37e...8b6b``), signed
off from a clean clone of commit ``69aded3`` in run r46 (SIGNOFF FAIL: 27
passed; the goals check failed on a pending row for the IR shares, which
release 1.5 meets and which main no longer has, and stays open on placed
cells and energy; Magic's run is open, a ``tool:`` row; see What was run
below). Release 1.5 keeps release 1.0's ports, port budgets and abstract
(outline, pins, pin order, shapes and obstructions; only the pins' antenna
figures are renewed), and its timing models are new. The function is the
full product's release 1.9's (Changes from release 1.8 to 1.9 above). It
places 1,300,970 um2 of cells and draws 321.8 mW at 8 ns (1,934.8 pJ a
cycle), and its IR drop is 0.7765% on VDD and 0.7599% on VSS, within the
shares of 0.78% and 0.76% that it was given. Its core clock arrives at
3.327, 1.863 and 1.248 ns (mean, ss, tt, ff), 0.133 ns later than release
1.4's at ss and 0.70 ns earlier than release 1.2's, and ring_clk at 3.020,
1.657 and 1.102 ns, so a chip balanced to an earlier release must time it
again. The capture
protocol, current density and fill are as for the full product.

Cell name and library
~~~~~~~~~~~~~~~~~~~~~

Both products carry the cell name ``pasig_rxc``, with the same ports,
port names, directions and budgets, so a chip cannot hold both in one
library: each chip reads the views of its own product, and the two sets
must never stand in one search path. The derivative's views are built in
``build/handoff_512`` by ``make handoff-512``, and its LEF and Liberty
models are committed under ``views/pasig_rxc_512/``. The outline, pins and
macros differ from the full product's, so no view of one serves the other.

Software tells the two apart by bits 15:8 of ``ID``: 0x53 for the
derivative (``ID`` reads 0x5392 at ``TAPS`` 9) and 0x52 for the full
product. ``CHIRP_LEN`` resets to 512 and is used clamped to 64 .. 512; it
keeps its 11-bit field and reads back what was written, so a write of 600
reads 600 and gives chirps of 512 samples. The latency is ``L + 16`` with
``L`` the length in use, and the longest buffer delay is 511 cycles. Every
other register, the function and the ring protocol are the full
product's.

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep the full product's sides and order: ADC inputs, ``core_clk``
and ``core_rst_n`` on the west edge, FFT outputs on the east edge, the ring
ports on the north edge and the test ports on the south edge, the latter
two in the 200 um west of the tap-store macros. Each channel's five macros
stand in a row along its own core edge (channel 0 north, channel 1 south),
so the north and south edges between x 217 and 2,857 um carry no pins.
Signals use met1 to met4, and met5 carries the supplies only.

The supplies are fed at both ends of every met5 strap on the west and east
core edges, as in the full product: 130 points on VDD and 132 on VSS
(``signoff/power_sources_512.toml``). Sign-off took the workload's power at
the typical corner with 8 mW for every SRAM:

=================================== ======================= =====
Figure                              Value                   Run
=================================== ======================= =====
power, workload at tt_025C_1v80     321.8 mW at 8 ns        r46
energy a cycle outside 80 mW        1,934.8 pJ              r46
worst drop, VDD                     0.7765% (14.0 mV)       r46
worst drop, VSS                     0.7599% (13.7 mV)       r46
limit, per rail                     2%                      r46
=================================== ======================= =====

Drops add down the hierarchy, so the chip's own drop up to the strap ends
must stay within 1.2235% on VDD and 1.2401% on VSS for the total at the
block's worst point to stay within 2%. The block was given 0.78% and
0.76%, and release 1.5 is within both. Feeding one edge or a subset of the
straps was not analysed.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The clocks, modes and port budgets are the full product's at 8 ns: 5.5 ns
outside for the ADC inputs, 4.0 ns for the FFT outputs and 18 ns for the
ring ports on the 40 ns ``ring_clk``, each counted from the mean arrival of
its clock at the block's registers. The mean insertion, measured from the
block's clock pin with a ``buf_4`` driving it, as sign-off's own timing of
release 1.5 reported them (run r46):

=========== ============== =========
Clock       Corner         Mean
=========== ============== =========
core_clk    ss_100C_1v60   3.327 ns
core_clk    tt_025C_1v80   1.863 ns
core_clk    ff_n40C_1v95   1.248 ns
ring_clk    ss_100C_1v60   3.020 ns
ring_clk    tt_025C_1v80   1.657 ns
ring_clk    ff_n40C_1v95   1.102 ns
=========== ============== =========

The core clock arrives 0.133 ns later at ss than in release 1.4 (3.194,
1.775 and 1.180 ns), 0.088 ns later at tt and 0.068 ns later at ff, and
0.70 ns earlier at ss than in release 1.1 and 1.2 (4.022, 2.240 and 1.488
ns); the ring clock arrives 0.27 ns later than in release 1.4 (2.755,
1.522 and 1.018 ns). A chip balanced to any earlier release must time the
derivative again with release 1.5's views. The aim of a mean insertion
within 0.1 ns of the last release at every corner is missed at ss
(``signoff/pending``): the tree stage's depth moves with small changes of
its input (run r38). The core clock's spread is 0.804 ns at ss, and every
register on a port path lies within 0.405 ns of the mean (the limit is
0.5 ns).

SRAM models
~~~~~~~~~~~

The ten macros have the kit's 25 C typical view only, which both corners
take with a 10% derate. Every timing figure through an SRAM is therefore an
estimate, the chirp buffers' read at 8 ns among them: 4.0 ns from the
falling edge to the capture flops, of which the typical view takes 0.34 to
0.48 ns. A hot macro was not characterized.

What was run
~~~~~~~~~~~~

Sign-off ran whole on release 1.5 from a clean clone of commit ``69aded3``
(run r46): 27 checks passed, Magic's run stayed open (``tool:``), and the
goals check failed on that commit's pending row for the IR shares, which
release 1.5 meets, as well as on placed cells and energy, which stay open;
the lock was not compared there, since the clone stood outside the
project's folder. A run of sign-off's lock, placement, power, IR and goals checks on the same
DEF at ``8356910`` (main's build, not a clean clone) passed the lock, the
placement, the power and the IR checks; its goals check passed the IR
share with no row, left the placed cells open under their row, and could
not judge the bench and energy goals without the bench and timing checks,
so that partial run's verdict is FAIL. The project's own checks ran on the same
layout in the same ``make signoff-512``: scan shift through the 16 chains,
scan capture against the synthesized netlist in four patterns, no unknown
control output after reset, the equivalence of the routed netlist with the
RTL, the SRAM clock groups at both corners, the WNS correlation (sign-off
0.050 ns above the global route), the locked testbench on the derivative's
8 ns case set, current density on the supplies, the clock nets and the
signal nets with each rail's drop within its share, and Magic's rules on
six windows passed; the wire-capacitance correlation failed (85.3% and
83.3% of the long nets within 10%, against 90%). Not run, as for the full
product: Magic's rules on the whole GDS, fault coverage, the SRAMs' insides
and non-typical SRAM views.