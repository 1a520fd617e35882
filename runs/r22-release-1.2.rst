Run 22: release 1.2
===================

Release 1.2 is release 1.1 with revision 2 made in metal on its spare
cells (run r21, ``doc/eco.rst``). ``make signoff SIGNOFF_ARGS=--record``
ran on a fresh clone of commit ``c19c14c`` with an empty build folder,
followed by ``make handoff``, ``make check-views``, ``make
check-views-selftest``, ``make check-route``, ``make verify-selftest``,
``make eco-checks`` and ``make eco-selftest``. The clone lay beside the
project's checkout, so the lock check ran in it.
The rebuild of release 1.1, the revision, the synthesis of the RTL, the
sign-off and the project's checks after it took 58 minutes together on 8
cores, the sign-off 47 of them and its DRC most of that.

The clone built release 1.1 again from commit ``0014aab``, and its final
DEF had the SHA-256 of run r20::

    build/release-1.1/build/flow/pasig_rxc_final.def: SHA-256 6f90726a7238d37a396c8aaac75d8a8978125af1316c424ad94de4dbcb26dc52, release 1.1

The release 1.2 DEF of the clone has the SHA-256 sum ``5502bc50...5a15d8``,
that of the working tree's build (run r21). The commits after ``c19c14c``
change only the check of a placed full layout and the report folder of the
full layout's global-route stage, which the release layout does not pass
through, and the documents.

The 25 rerouted nets are the 23 that the revision stage touched and two
neighbours, ``_010052_`` and ``u_ring_node.second_data[2]``, whose met1
and met2 wiring the router moved.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  electrical   19 of 19 items passed, 546 s
    PASS  slack        42 of 42 items passed, 551 s
    PASS  frozen       13 of 13 items passed, 568 s
    PASS  gatesim      24 of 24 items passed, 660 s
    PASS  rtl          7 of 7 items passed, 946 s
    PASS  ir           2 of 2 items passed, 1055 s
    PASS  lvs          11 of 11 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 2803 s
    figures: bench_cycles=14780 bench_latency_extra_cycles=16 bench_channel_msps=100 synth_cells=88279
             die_area_um2=6.5783e+06 core_area_um2=6.4863e+06 cell_area_um2=1.2585e+06
             wire_length_um=6.0963e+06 power_mw=303.62 period_ns=10 setup_slack_ns=0.76059
             hold_slack_ns=0.11588 timed_endpoints=70774 exceptions=12 excepted_endpoints=1282
    SIGNOFF PASS pasig_rxc: 31 passed; not applicable: levels, faults, record

The frozen check compared the release 1.2 DEF with the rebuilt release 1.1
DEF: no cell added, removed, resized or moved, 25 nets rerouted, and
ports, clock tree, placement, base layers, pins, pin order, outline and
the layers via2 to met5 unchanged.

The project's own checks after it (``make -k verify
check-sram-clock-routed``) ran on the changed netlist::

    16 of 16 chains shift as stitched
    PASS: no control output unknown from reset (rtl, synthesized and layout netlists)
    PASS: equivalent (exit 0)
    global-route estimate, slow corner
    within 10%: 5493 (82.5%), under 615, over 547, target 90%
    FAIL: 82.5% within 10%, below the target of 90%
    global-route estimate, fast corner
    within 10%: 5434 (81.7%), under 693, over 528, target 90%
    FAIL: 81.7% within 10%, below the target of 90%
    global route WNS 0.641 ns (.../eco/5_1_4_check.txt)
    sign-off WNS 0.761 ns (build/signoff/full/report.json)
    difference -0.119 ns, limit 0.30 ns
    PASS
    sram clock check: no capture register later and no write or address register earlier
    than its macro by over 0.1 ns

The global-route figure is release 1.1's own, since release 1.2 keeps its
global routes; the revision stage routes its nets incrementally and writes
no timing report of global routing.

``make signoff`` therefore ends with exit 1 on the wire-correlation miss,
which ``signoff/pending`` lists, as in release 1.1.

Checks of the revision
----------------------

``make eco-netlists``, against release 1.1's netlist and against the
synthesis of revision 2::

    Found difference for PO: u_channel0.u_input.decision_path$_DFFE_PP0P_:data (index 0)
    Found difference for PO: u_channel1.u_input.decision_path$_DFFE_PP0P_:data (index 1)
    Found difference for PO: u_ring_node.second_data[0]$_DFF_PP0_:data (index 2)
    Found difference for PO: u_ring_node.second_data[1]$_DFF_PP0_:data (index 3)
    Verdict: NOT-EQUIVALENT (exit 1)
    PASS: 4 differences, exactly the expected ones
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0, test_mode=0; ...
    PASS: 0 differences, exactly the expected ones

The four registers are the two channels' decision registers and bits 0 and
1 of the ring node's second data word, which carries the read data of the
revision field.

``make eco-masks``, the GDS of release 1.1 against release 1.2::

    CHANGED LAYERS (4)
      layer                gds     group    polys ref   polys rev   xor area um2
      mcon.drawing         67/44   metal     14290861    14290869         1.2138
      met1.drawing         68/20   metal     14121100    14121240       107.8464
      via.drawing          68/44   metal      4420980     4421059         2.4075
      met2.drawing         69/20   metal      9307688     9307821       109.4588
    UNCHANGED LAYERS (48), among them
      nwell.drawing        64/20   base        927063      927063         0.0000
      diff.drawing         65/20   base       2982662     2982662         0.0000
      poly.drawing         66/20   base       6365036     6365036         0.0000
      licon1.drawing       66/44   base      15648344    15648344         0.0000
      li1.drawing          67/20   base      14065966    14065974         0.0000
      via2.drawing         69/44   metal       357800      357800         0.0000
      met3.drawing         70/20   metal       793067      793067         0.0000
    INSTANCES OF pasig_rxc
      reference 1706307, revision 1706394, removed 0, added 87, moved 31
    Result: PASS

Revision 2 needs four masks: mcon, met1, via and met2. li1 has eight more
polygons, the li1 landings of new contacts, which lie inside the cells'
own li1, so its mask has no difference. The added and moved instances are
all vias.

``make eco-paths``, every path into a register whose input the change took
over and through every driver that it gave a load, worst slack in ns
(setup at the slow corner uses the maximum rules, hold at the fast corner
the minimum rules; the flow's own extraction of each layout)::

    point                                        corner check  before    after  change
    u_channel0.u_input.decision_path.../D        slow   setup   3.034    2.216  -0.818
    u_channel0.u_input.decision_path.../D        fast   hold    0.342    0.432  +0.090
    u_channel1.u_input.decision_path.../D        slow   setup   3.037    2.046  -0.991
    u_channel1.u_input.decision_path.../D        fast   hold    0.401    0.438  +0.037
    u_ring_node.second_data[0].../D              slow   setup  31.607   30.598  -1.009
    u_ring_node.second_data[0].../D              fast   hold    0.501    0.632  +0.131
    u_ring_node.second_data[1].../D              slow   setup  31.406   30.529  -0.877
    u_ring_node.second_data[1].../D              fast   hold    0.496    0.618  +0.122
    u_channel1.u_input.chirp_mode[0].../Q        slow   setup   7.027    5.722  -1.305
    _137401_/Y (address decode)                  fast   hold    0.856    0.829  -0.027
    _093413_/X (read strobe)                     slow   setup  36.454   35.398  -1.056
    PASS: 48 touched paths, none with negative slack

The whole table, 48 rows, is ``build/checks/eco/paths.txt``.

Every touched path keeps positive slack. The largest loss, 1.305 ns of
setup at ss_100C_1v60, is on channel 1's ``chirp_mode[0]``, whose new
branch is 126 um long; that path still has 5.722 ns. Hold rose on every
touched path but those through the address decode, whose worst hold at
the fast corner fell by 0.027 ns to +0.829 ns.

``make eco-selftest``::

    FAIL: build/checks/eco/selftest/moved_cell.def has SHA-256 89cfc160b668..., not release 1.1's 6f90726a7238...
    eco-start: failed as it must
    not expected: u_ring_node.second_data[0]$_DFF_PP0_
    not expected: u_ring_node.second_data[1]$_DFF_PP0_
    FAIL: the differences are not the expected ones
    eco-netlists: failed as it must
    build/checks/eco/selftest/moved_cell.gds: moved sky130_fd_sc_hd__inv_1 from r0 *1 1617.82,1327.36 to r0 *1 1618.28,1327.36
    FAIL: base layers changed: nwell.label 64/5, nwell.pin 64/16, nwell.drawing 64/20, ... li1.drawing 67/20, ...
    FAIL: 1 instances of cells with device layers were moved, added or removed
    eco-masks: failed as it must

The first is the revision stage itself, run on a copy of the release 1.1
DEF with one cell moved by a site: it stopped before touching anything.

The hand-off::

    15 views in build/handoff/MANIFEST.csv
    ss_100C_1v60: 175 ports timed, model within 0.0282 ns of flat timing
    ff_n40C_1v95: 175 ports timed, model within 0.0125 ns of flat timing
    PASS: 247 ports agree in 4 views, 4 SDC files, pin sides and 2 timing corners
    check_route: pass (setup 0.5939 ns, hold 0.1208 ns)

The self-tests of the views (five bad inputs) and of the verification
targets (twelve bad inputs) each failed as they must. The two timing
models under ``views/`` were renewed for this layout, and sign-off's
rebuilt check found the committed views equal to those of the clone.

Against release 1.1
-------------------

================================== ===================== ===================== ==========
Figure                             release 1.1 (r20)     release 1.2 (r22)     change
================================== ===================== ===================== ==========
sign-off setup slack, ss (ns)      +0.761                +0.761
sign-off hold slack, ff (ns)       +0.1164               +0.1159               -0.0005
cells synthesized                  89,016                88,279 (revision 2,   reference
                                                         not laid out)         only
cell area, sign-off (um2)          1,258,530             1,258,530
utilization after routing          61.3%                 61.3%
wire length (m)                    6.095                 6.096                 +0.02%
vias                               not recorded          1,027,253
router DRC, sign-off DRC           0, 0                  0, 0
power, tt workload (mW)            303.6                 303.6
IR drop, VDD and VSS               0.72%, 0.68%          0.72%, 0.68%
worst clock slew, tt (ps)          103                   103
clock arrival, core_clk ss (ns)    3.824, 4.185, 4.684   3.824, 4.185, 4.686   max +0.002
bench, throughput and latency      100 MS/s, 16 cycles   100 MS/s, 16 cycles
lines and branches covered         99.8%, 99.2%          99.8%, 99.2%
mutants caught                     27 of 30              27 of 30
long nets within 10%, slow, fast   82.5%, 81.6%          82.5%, 81.7%
global route against sign-off      0.119 ns              0.119 ns
overflow into detailed routing     10 tracks             10 tracks (kept)
cells added, removed, resized,     —                     0, 0, 0, 0, 25
moved; nets rerouted
================================== ===================== ===================== ==========

No signed-off figure got worse beyond the last digit. The synthesized
count is that of the fresh synthesis of revision 2, which sign-off reads
as the reference of its equivalence and size checks; the layout keeps
release 1.1's 89,016 cells and 8 spare gates now in use. The latest
core_clk arrival at ss moved by 2 ps and hold by 0.5 ps with the clock tree
unchanged, which we take to be the coupling of the new met1 and met2 wiring
to the wires near it; neither was traced further. Sign-off passed 31 checks
against release 1.1's 29 because the lock check ran in this clone and the
frozen check had a start to compare with.

Spare clusters
--------------

Revision 2 used clusters 111 (``spare_111_4`` nand2, ``spare_111_7``
mux2), 64 (``spare_64_4`` nand2, ``spare_64_7`` mux2) and 109
(``spare_109_2`` inverter, ``spare_109_3`` and ``spare_109_4`` nand2,
``spare_109_7`` mux2): 8 of 1,161 spare gates. The three clusters keep 19
of their 27 cells free, and the other 126 clusters are untouched
(``doc/spares.png``).

Not checked
-----------

- DRC without the density rules (the block carries no fill), the SRAMs as
  black boxes in DRC and LVS, SRAM timing on the typical view only, and no
  current-density check, as in release 1.1.
- The change's path-mode cases run in the testbench's clipping run, on the
  RTL and, in sign-off's gate-level simulation, on the release 1.2
  netlist. A held channel following a decision of a chirp dropped by a
  change of chirp length, and a CTRL write that meets a chirp boundary in
  mode 3, are not tested.
- The slowest new connection has 0.03 ns of slew margin at ss_100C_1v60
  (run r21).
