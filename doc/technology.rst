Pasig-RXC technology set-up
===========================

``pasig_rxc`` is laid out with the stock OpenROAD flow's sky130hd platform,
the sky130A kit's ``sky130_fd_sc_hd`` cells and its two SRAM macros. The flow
never reads the stock platform as installed. ``flow/platform.py`` writes a
run-time copy of it into the build folder (``BUILD/platform``, so
``build/flow/platform`` for the layout of record) and changes it in the few
places listed below. This copy, with the don't-use list and the fitted layer
values, is the technology set-up that the chip takes over as its baseline.

The copy is written again whenever ``flow/platform.py``, the layer values
that the product's configuration names (``LAYER_RC``), the kit's path or
the flow's path changes, and every
stage from synthesis on then runs again. The rewritten files begin with a
line that names their sources, and ``sky130hd/GENERATED.txt`` marks the
folder.

Contents
--------

================================================ ====================================== =============================
File in ``BUILD/platform``                       Source                                 Change
================================================ ====================================== =============================
``sky130hd/`` (every other file)                 the stock sky130hd platform            none
``sky130hd/rcx_{min,nom,max}.rules``             the kit's calibre extraction rules,    added
                                                 minimum, nominal and maximum
``sky130hd/rcx_patterns.rules``                  the kit's maximum calibre rules        replaces the stock rules
``sky130hd/setRC.tcl``                           the kit's calibre rules, then          rewritten
                                                 ``LAYER_RC``
``sky130hd/gds/sky130_fd_sc_hd.gds``             the kit's cell GDS                     replaces the stock copy
``macros/sky130_sram_*.lef``                     the kit's SRAM LEFs                    antenna gate areas added
``macros/sky130_sram_*_TT_1p8V_25C.lib``         the kit's SRAM Liberty views           0.04 ns limit removed, 0.15 ns
                                                                                        added on every input
================================================ ====================================== =============================

The standard-cell Liberty views (``ss_100C_1v60`` and ``ff_n40C_1v95``) and
the SRAMs' GDS are read from the kit as they stand. The GDS is streamed with
the kit's cell layouts, since the stock platform's copy of some cells breaks
Magic's licon.8a rule.

The script stops with an error when a layer's tables are missing from the
kit's rules, when it finds fewer than 40 input pins in an SRAM LEF, or when
the SRAM slew limits are not where it expects them, so a kit release that
moves any of these stops the build instead of passing unnoticed.

Changes to the kit
------------------

Extraction rules
~~~~~~~~~~~~~~~~

The kit's calibre rules are copied in for all three corners. The final
report extracts the slow corner with the maximum rules and the fast corner
with the minimum rules (``flow/final_corners.tcl``), as sign-off's slow and
fast corners do; the route check and the SRAM clock check do the same. The
stock ``rcx_patterns.rules`` is overwritten with the maximum rules, so that a
step which asks for the stock name (the platform's ``RCX_RULES``, which the
final report reads) gets the slow corner's rules.

Layer values
~~~~~~~~~~~~

The stock ``setRC.tcl`` has one set of layer values, correlated on other
designs, for every corner. The generated one gives each corner its own,
computed from the kit's maximum rules for the slow corner and its minimum
rules for the fast corner. A layer's resistance is that of the
rules' resistance table, and its capacitance is that of a minimum-width wire
with a neighbour one free track away on each side, over the substrate. The
via resistances and the choice of met1 for signal and met3 for clock
estimates are kept from the stock file.

====== =============== =============== =============== =========== =========== ===========
Layer  C stock fF/um   C slow fF/um    C fast fF/um    R stock     R slow      R fast
                                                       ohm/um      ohm/um      ohm/um
====== =============== =============== =============== =========== =========== ===========
li1    0.1499          0.1223          0.1037          71.76       90.98       51.14
met1   0.1724          0.1903          0.1561          0.8929      1.6647      0.9367
met2   0.1362          0.1884          0.1542          0.8929      1.6647      0.9367
met3   0.2150          0.1768          0.1550          0.1567      0.2322      0.1270
met4   0.1481          0.1771          0.1563          0.1567      0.2322      0.1270
met5   0.1541          0.1084          0.0929          0.01781     0.02416     0.01436
====== =============== =============== =============== =========== =========== ===========

At the slow corner the resistance rises on every layer, by 86% on met1 and
met2, and the capacitance rises on met1, met2 and met4 and falls on li1,
met3 and met5. The fitted values described below then set the placement
and clock-tree estimates at both corners. From global routing on the flow
prices each corner's wires from that corner's extraction rules instead.

SRAM antenna gate areas
~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM abstracts carry no antenna data, so the router would not
count a macro input as a gate, and a net whose only load is a macro input
would go unchecked. The copies
add ``ANTENNAGATEAREA 0.06`` (um2) to every signal input pin, 59 pins on
``sky130_sram_2kbyte_1rw1r_32x512_8`` and 57 on
``sky130_sram_1kbyte_1rw1r_32x256_8``. A small area is the cautious choice,
because the antenna ratio grows as the gate area shrinks. The antenna repair
after global routing covers these nets with a 30% margin, and sign-off reads
the same copies. In run r20 (release 1.1) no net broke an antenna rule.

SRAM slew limits
~~~~~~~~~~~~~~~~

The set-up only tightens or removes a limit of the kit. The kit's SRAM
Liberty views set a ``max_transition`` of 0.04 ns on the ``addr0``,
``addr1`` and ``wmask0`` buses and none on the other inputs, which then
take the library's default of 0.5 ns. The copies remove the 0.04 ns limit
and add a limit of 0.15 ns on every input of the macros (address, mask,
data in, chip select, write enable and the two clocks), which is tighter
than the design limit of 0.75 ns.

The 0.04 ns limit is removed because no buffer of the library meets it at
the slow corner, where the flow and sign-off judge limits. The strongest
buffer, ``buf_16``, driving nothing but the pin (6.89 fF) from an ideal
input edge, gives 0.046 ns rising and 0.041 ns falling at ss_100C_1v60, and
``buf_12`` gives 0.043 ns rising; any wire adds to that. Only the 16-drive
inverters meet it at a bare pin (``inv_16`` 0.030 ns, ``clkinv_16``
0.024 ns). They were not used: each of the 420 switching inputs would need
one at its pin, with its input inverted upstream. The views' setup and hold
tables of these pins are flat over their range (0.103 and -0.056 ns at
every slew up to 0.04 ns), so the timer reads their edge values above it.

``flow/platform.py`` reads every pin and bus of the kit's views first and
stops unless their limits are exactly 0.04 ns on those three buses, so a
kit release that changes them stops the build; ``make test`` feeds it a
changed, an added and a missing limit, on each of which it stops
(``tests/unit/platform_limits.py``). The flow puts a ``buf_4`` at each of
the 420 switching SRAM inputs, placed at the pin (``flow/sram_inputs.tcl``);
146 tied inputs keep their tie. ``make check-route`` fails above 0.15 ns.
The timer takes no slew limit on a single pin, so the SDC holds the pins
only to the design limit of 0.75 ns, and sign-off, which reads the kit's
views, lists the three buses as macro pins held to the SDC's limit, with
this reason. The worst slew on the SRAM inputs of the release layout is
0.092 ns at sign-off's slow corner and 0.105 ns in the route check (run
r20).

Corners
-------

======== =============================== =============== ==============================
Corner   Standard cells                  Extraction      SRAMs
======== =============================== =============== ==============================
slow     ``ss_100C_1v60``                maximum rules   typical view, derated by 10%
fast     ``ff_n40C_1v95``                minimum rules   typical view, derated by 10%
======== =============================== =============== ==============================

The kit has a 25 C typical view of the SRAMs only. The SDC derates the
macros' own delays to 0.90 early and 1.10 late, so every SRAM path figure is
an estimate. Sign-off also times the typical corner (``tt_025C_1v80`` with
the nominal rules), on which it judges power and clock slew.

Don't-use cells
---------------

``flow/dont_use.txt`` holds one pattern a line with its reason. Synthesis
reads it as its don't-use list and the layout flow as ``DONT_USE_CELLS``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Pattern
     - Reason
   * - ``sky130_fd_sc_hd__probe_p_8``, ``sky130_fd_sc_hd__probec_p_8``
     - probe points, with metal on every layer that blocks routing
   * - ``sky130_fd_sc_hd__lpflow_*``
     - cells for switched or second supplies, and the block has one supply
   * - ``sky130_fd_sc_hd__macro_sparecell``
     - spare-cell cluster for metal fixes, not a logic cell
   * - ``sky130_fd_sc_hd__ebufn_*``, ``sky130_fd_sc_hd__einvn_*``,
       ``sky130_fd_sc_hd__einvp_*``
     - three-state drivers, and no net of the design has more than one
       driver
   * - ``sky130_fd_sc_hd__dlx*``, ``sky130_fd_sc_hd__dlr*``
     - latches, which the RTL never describes, so one would be a synthesis
       fault
   * - ``sky130_fd_sc_hd__*_0``
     - drive strength 0 is too weak for the wire loads of a die over 6 mm2
       at the slow corner

The clock gates of the design are ``sky130_fd_sc_hd__sdlclkp`` cells, which
no pattern of the list matches.

The stock flow's floorplan step repairs timing before it reads the list.
In the layout of run r10 that repair sized one gate down to
``sky130_fd_sc_hd__or2_0``, so ``flow/floorplan.tcl`` now sets the list at
its end, and the release layout (run r20) holds no cell of the list. A flow
that takes over this set-up should set the list before its first repair.

The spare cells are single cells of the library (``flow/spares.tcl``), not
the kit's ``macro_sparecell``, which stays on the list: 129 clusters of
two ``inv_2``, two ``nand2_2``, two ``nor2_2``, a ``mux2_2``, a ``buf_2``
and a ``dfrtp`` flop, with their inputs on a ``conb_1`` of their own.

Fitted layer values
-------------------

The flow's wire estimate at placement and at the clock tree has one
capacitance and one resistance for horizontal and one for vertical wires.
``flow/layer_rc.tcl`` sets them for each corner, fitted to this block's own
extraction with the kit's maximum rules (slow corner) and minimum rules
(fast corner); ``flow/layer_rc.json`` holds the summary and
``flow/layer_rc_data.csv.gz`` the data, one row a net with its length on
each layer at global route and after routing, its vias, and its extracted
capacitance and resistance. The values in ``flow/`` were fitted to the
extraction of the layout of run r10, over 48,289 signal nets of 20 um and
more, with clock nets left out.

======== ================= ================= ================= =================
Corner   C horizontal      C vertical        R horizontal      R vertical
         fF/um             fF/um             ohm/um            ohm/um
======== ================= ================= ================= =================
slow     0.2200            0.2021            1.5205            1.5242
fast     0.1744            0.1592            1.0733            1.1418
======== ================= ================= ================= =================

The file also sets one value a layer for met1 to met4 at each corner, fitted
against the lengths of the global routes. These served the global-route
estimate up to run r15 and are overridden from global routing on since run
r16 (next section).

Estimate from global routing on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A global route runs from gcell to gcell, 6.9 um apart, so with one value a
layer it priced the nets under 5 um at 2.4 times their extraction and those
of 10 to 20 um at 1.4 times, and the global route read 0.306 ns less setup
slack than sign-off (run r15). The flow therefore prices wires from the
kit's extraction rules from global routing on (``tools/grt_estimate.tcl``),
which brings the median of estimate over extraction within 3% at every net
length. The router reads one rules file a session, for every corner in it,
so each corner is timed and repaired in a session of its own
(``flow/grt_corner.tcl``): the slow corner on the maximum rules, the fast
corner on the minimum rules. In release 1.0 both corners shared one session
and the maximum rules, and the fast corner's estimate lay 25% over its
extraction (runs r16, r17).

The router's scaling between a lone and a crowded wire changes the
estimate from layer values but not the estimate from the rules, even in a
session of one corner, and it says nothing about it (run r18, ``make
crowding-probe``).

Refitting
~~~~~~~~~

``make layer-rc`` fits the values again on the newest database of the flow
in ``BUILD``. A routed database is extracted as it stands, and a placed one
is first routed in a scratch copy. Both are extracted with the kit's maximum
and minimum rules. The target writes ``layer_rc.tcl``, ``layer_rc.json`` and
``layer_rc_data.csv.gz`` to ``build/checks/rc/`` and then estimates the same
nets again with the new values, to give the correlation that the fit would
reach (``correlation_fitted.json``). Nothing in ``flow/`` changes.

``make layer-rc-update`` runs the same fit and copies the three files into
``flow/``. That changes the set-up, so the next build writes the platform
again and reruns every stage from synthesis on, and the new values must be
committed together with the layout they produce.

A refit is worth its rebuild after a change that moves the wiring as a
whole, such as the outline, the utilization, the routing layers or a new
kit release. ``flow/layer_rc.tcl`` was fitted on the layout of run r10 (run
r12). Each product's own released layout gave ``flow/layer_rc_pasig_rxc.tcl``
(release 1.4) and ``flow/layer_rc_pasig_rxc_512.tcl`` (the derivative's
release 1.0) in run r36, which moved each layer's capacitance by at most 7%
and the placement estimate's long nets within 10% from 55.1% to 53.6% and
from 73.8% to 74.5%. A product's configuration names its values with
``LAYER_RC``. Release 1.6 keeps run r10's, since its own values lost the
ADC inputs' window at global routing (run r37, build B), and the
derivative's release 1.1 takes its own. ``make layer-rc-update`` writes
``flow/layer_rc_PRODUCT.*`` for the product given.

Flow correlation
----------------

Two figures tell how far the flow's view of the layout can be trusted ahead
of extraction. ``make rc-correlation`` compares each corner's global-route
capacitance estimate of every net over 200 um, made as the flow makes it in
a session of that corner, with that corner's extraction (maximum rules at
the slow corner, minimum rules at the fast one), and fails below 90% at
either. ``make wns-correlation`` compares the setup WNS at global route
with that of sign-off.

=================================================== ========================== ======= =====
Figure                                              Value                      Target  Run
=================================================== ========================== ======= =====
long nets within 10%, global-route estimate, slow   82.5% (5,492 of 6,655)     90%     r20
long nets within 10%, global-route estimate, fast   81.6% (5,433 of 6,655)     90%     r20
long nets within 10%, placement estimate, slow      56.4%                              r20
estimate over extraction, slow, median              0.990                              r20
estimate over extraction, slow, 10% and 90% points  0.903, 1.090                       r20
estimate over extraction, fast, median              0.989                              r20
estimate over extraction, fast, 10% and 90% points  0.898, 1.089                       r20
same, fast, release 1.0 (maximum rules)             1.252, 4.8% within 10%             r16
global-route WNS                                    +0.642 ns                          r20
sign-off WNS                                        +0.761 ns                          r20
global-route WNS against sign-off WNS               0.119 ns                   0.3 ns  r20
same, release 1.0                                   0.151 ns (0.628, 0.779)    0.3 ns  r16
same, on the layout of commit 2befda9               0.306 ns (0.397, 0.703)    0.3 ns  r15
=================================================== ========================== ======= =====

The long nets are the 6,655 signal nets over 200 um of the release 1.1
layout.

The capacitance target is missed at both corners. The estimate from the
extraction rules is close in the median, but it still prices the sparsest
long nets high and the densest low, since a net's coupling follows the
wiring around it, which the global routes do not show. Five methods were
tried (runs r12, r13, r15, r16 and r17; the best slow-corner figure, 82.7%,
came from the rules read from placement on in run r12, which was not
taken), a sixth, the router's density scaling, does not act on the
estimate from the rules (run r18), and two that price a net's neighbours
were fitted and judged held out in run r36 (next section). The item stands
in ``signoff/pending``. The routed stage and sign-off rest on extraction
and are not affected.

Pricing a net by its neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make wire-study`` builds both products' released layouts again, routes
each placement globally afresh, and joins for every net its extraction and
rules-based estimate at both corners, its length and layers, and the
router's usage of the gcells along its route. On both layouts the estimate
prices the nets over 200 um with under 50% usage 1 to 5% high and those
with 90% and more 2 to 6% low, but within each usage class the ratio still
spreads from about 0.91 to 1.11, so the usage explains little of the error
(run r36).

Two methods were each fitted on one product's layout and judged on the
other's, at both corners:

- A: the router's layer values with its factors for a lone and a crowded
  wire (its crowding setting). The router counts a wire's neighbours
  from its gcell usage, and the factors act on the estimate from layer
  values only.
- B: the rules-based estimate scaled by exp(k0 + k1 u), with u the usage
  along the net's route.

A method is taken only if, on the product that it was not fitted on and at
both corners, it prices more nets over 200 um within 10% than the rules,
keeps the median within 5% in every length class (under 5, 5 to 50, 50 to
200 and over 200 um), leaves the near-critical endpoints' global-route
slack no further from sign-off than the rules in mean and spread (setup at
the slow corner, hold at the fast one), and reads the worst path within 0.3
ns of sign-off.

========================= ============== ============== ==============
Long nets within 10%      Rules          A              B
========================= ============== ============== ==============
release 1.4, slow         80.4%          65.7%          81.2%
release 1.4, fast         78.8%          69.2%          79.7%
derivative 1.0, slow      81.6%          77.1%          82.3%
derivative 1.0, fast      79.5%          78.3%          80.0%
========================= ============== ============== ==============

Neither is taken. A prices fewer long nets within 10% than the rules at
every corner, moves the endpoints further from sign-off and reads the worst
path 0.54 ns under sign-off on release 1.4. B gains under a point, keeps every median, but moves the
setup mean 1.5 to 2.3 ps further from sign-off and widens the hold spread
on both products; and the router re-estimates nets inside its repairs from
the rules alone, with no way to scale one net's estimate, so B could only
be applied between steps. The flow keeps the rules-based estimate, and the
figures per class, the fitted values and the endpoints are in run r36.

The global route reads 0.119 ns less setup slack than sign-off, inside the
0.3 ns limit.

The kit's full rules
--------------------

Sign-off runs three decks on the GDS: the kit's KLayout deck
(``sky130A_mr.drc``), the kit's density deck and Magic's full rules
(``decks.density`` and ``decks.magic`` in each product's configuration).
The chip's flow takes the same three as its baseline.

- The GDS is streamed with the kit's cell layouts (Contents above), since
  Magic finds licon.8a faults in the stock platform's copy of some cells.
- The density deck bounds each metal from above over the whole die (at
  most 60% metal, at least 40% clear) and sets no minimum and no windows.
  The block carries no fill, so the deck judges the block's own metal, and
  fill stays the chip's (``doc/integration.rst``, Metal fill).
- Magic reads a flat copy of the GDS that sign-off writes for it (1.7 to
  1.8 GB), with the SRAMs as black boxes, and does not finish reading it:
  after 54 to 113 minutes it had read about three quarters and was reading
  0.3 to 0.4 MB a minute (run r40). Sign-off's Magic run therefore ends at
  its time-out of 60 minutes and stays open as a ``tool:`` row
  (``signoff/pending``), and an own Magic run on the hierarchical GDS
  stands in (run r40). On release 1.8 and Pasig-RXC-512 release 1.3 it
  was still reading at the time-out (run r42), and again on release 1.9
  and Pasig-RXC-512 release 1.4 (run r45). The KLayout deck and the
  density deck pass.

Current density
---------------

Sign-off solves the static IR drop but does not judge current density, so
``make current-density`` holds a signed-off layout to the electromigration
limits of the kit's technology LEF (``sky130_fd_sc_hd__nom.tlef``), which it
reads at run time. It reads the sign-off folder (``DENSITY_SIGNOFF``) and
the DEF that the folder was made from (``DENSITY_DEF``, the flow's final
DEF by default), and fails unless the DEF's SHA-256 is the one in
sign-off's report. ``make signoff`` runs it after the sign-off command.
It takes 17 s on the full product.

Limits
~~~~~~

The LEF gives a DC average limit for every metal from met1 up (per um of
drawn width) and every cut layer (per cut), and an RMS limit for the
metals, all at Tj 90 C. li1 has no figure and is not held.

====== ============== ============== ==============
Layer  DC at 90 C     DC at 100 C    RMS
====== ============== ============== ==============
met1   2.8 mA/um      1.905 mA/um    6.1 mA/um
met2   2.8 mA/um      1.905 mA/um    6.1 mA/um
met3   6.8 mA/um      4.625 mA/um    14.9 mA/um
met4   6.8 mA/um      4.625 mA/um    14.9 mA/um
met5   10.17 mA/um    6.918 mA/um    22.34 mA/um
mcon   0.36 mA/cut    0.245 mA/cut
via    0.29 mA/cut    0.197 mA/cut
via2   0.48 mA/cut    0.327 mA/cut
via3   0.48 mA/cut    0.327 mA/cut
via4   2.49 mA/cut    1.694 mA/cut
====== ============== ============== ==============

The block's hot corner is 100 C, so the DC limits are taken from 90 C to
100 C by Black's equation, MTTF = A j^-n exp(Ea/kT). At equal lifetime

    j100 / j90 = exp(-(Ea / (n k)) (1/363.15 K - 1/373.15 K)) = 0.680

with n = 2 and Ea = 0.9 eV (JEDEC JEP122, "Failure Mechanisms and Models
for Semiconductor Devices", section "Electromigration"). Ea = 0.7 eV would
give 0.741, so 0.9 eV is the cautious end. The RMS limit is a self-heating
figure, not a lifetime one, and is used as the LEF gives it.

Supplies
~~~~~~~~

Every segment and via of VDD and VSS in sign-off's solution
(``ir/NET.current.csv``) is held to the DC limit at 100 C. The currents are
the workload's at the typical corner, as sign-off computes them. A wire
segment takes the width of the DEF's special wire that carries it, or of
the SRAM's supply pin in the macro LEF where it runs on the macro's
stripes. A via takes its cut count from its definition in the DEF. The
solver moves a via's lower node along its strap, so a via is found at the
vertical layer's x and the horizontal layer's y.

The via4s that land on an SRAM's supply pins are the exception. Sign-off's
solver draws each macro's whole current at one node of its pins, so the
via4 nearest that node carries about two thirds of it, while the macro
really draws along its supply ring (met4 stripes on its west and east edges,
met3 along its top and bottom). The core's met5 straps cross each met4
stripe with one cut, so each SRAM takes 28 to 30 via4s on each net. A
via4 whose cut lies on a macro's pin (vccd1 for VDD, vssd1 for VSS) is held
to a stand-in current instead:

    I = 2 P / (V n)

Here P is the macro's power in the power list of sign-off's IR script
(``ir/NET.tcl``), V = 1.8 V and n is the number of via4s on that macro's
pins of the net. The factor 2 keeps the figure valid if one of the ring's
two met4 sides carried the whole current. Sign-off's figure for these vias
is printed beside the stand-in but not judged, and the one-node draw is
recorded as a limitation of sign-off's solve (pending row
``current_density_macro_vias``). More cuts there would need wider met5
straps, which are the block's supply pins in its abstract, and every
release must keep the abstract of the last one unchanged. The check fails
if the IR script is missing, gives a macro no power, or if the DEF and
sign-off's solution disagree on a macro's via count. The selftest raises
one SRAM's power in a copy of the IR script until its stand-in is at twice
the limit, and the check must fail on it.

Clock and signal nets
~~~~~~~~~~~~~~~~~~~~~

Every segment of every net of the clock network (both clocks, from the
ports through the tree and the clock gates to the register and SRAM clock
pins) and of the 1,000 signal nets whose drivers toggle most in sign-off's
workload activity (``activity/activity.tcl``) is held to the RMS limit. A
timing session at the fast corner reads the DEF, the ``ff_n40C_1v95``
extraction and the functional SDC, and gives each net's driver transition,
its extracted wire capacitance and its sink pins' capacitance from the
``ff_n40C_1v95`` Liberty (the SRAMs from their typical view, the only
one). Each transition moves Q = C V through a segment, with C the
capacitance downstream of it (the wires beyond it from the driver and the
sink pins) and V = 1.95 V. The current is taken as a triangular pulse whose
base t is the transition extended to 0 to 100%, for which the integral of
i^2 is 4 Q^2 / (3 t). With N transitions a second,

    I_rms = Q sqrt(4 N / (3 t))

A clock toggles twice a cycle, so N = 2 f (250 MHz for core_clk at 8 ns and
50 MHz for ring_clk), and a gated branch is counted at the same rate. A
signal net takes its driver's rate in the workload. Rise and fall each take
half of the transitions, so 1/t is the mean of the two. The Liberty
measures transitions from 20% to 80% (``slew_derate_from_library`` 1), so t
is the driver's transition divided by 0.6, where a 10 to 90% figure would
be divided by 0.8. The driver's transition is used all along the net,
which overstates the current at the far end, where edges are slower. A
formula without t gives only the mean current, several times lower on a
clock leaf.

Wire capacitance is laid out along each net by the LEF's area and edge
capacitance of each layer and then scaled so that the net's total is its
``ff_n40C_1v95`` extraction. The extraction is 1.08 to 2.89 times the LEF
figure (median 1.74), since the LEF omits coupling. Vias carry no RMS
figure in the LEF and are not held.

IR drop
~~~~~~~

The check also prints each rail's worst drop from ``ir/NET.voltage.csv`` as
a share of 1.8 V and holds VDD and VSS to the shares given to the block
(0.74% and 0.73% for the full product, 0.78% and 0.76% for the
derivative). It fails where its worse rail differs from sign-off's
``ir_drop_pct`` by more than 0.001 points, so that it is known to read the
files as sign-off does.

Baseline
~~~~~~~~

The figures below are from the sign-off output in ``build/signoff/full`` of
the layout that main built at the start of this work (DEF SHA-256
00715163...5f05). Use is the worst current over its limit.

============================== ============ ============ ===============================
Item                           Use, VDD     Use, VSS     Worst place (um)
============================== ============ ============ ===============================
met1 rails, 0.48 um            13.4%        12.7%
via, 5 cuts                    9.1%         8.4%
via2 and via3, 4 cuts          6.9%         6.4%
met4 straps, 1.6 um            9.2%         10.7%
met4 SRAM supply pins, 1.74 um 69.2%        75.7%        (3081.61, 1811.13)
via4, 1 cut, core straps       63.4%        80.1%        (3090.51, 1243.04)
via4 on SRAM pins, stand-in    26.9%        25.1%
via4 on SRAM pins, sign-off    168.4%       248.1%       (3081.61, 1242.29)
met5 straps, 1.6 um            28.1%        39.7%        (3086.06, 1243.04)
============================== ============ ============ ===============================

========= ============ ============ ============ ============ =======================================
Nets      met1         met2         met3         met4         Worst
========= ============ ============ ============ ============ =======================================
clock     78.2%        78.2%        14.9%        13.5%        ``clknet_3_0_0_core_clk``, driver stub
signal    43.2%        44.2%        8.2%         7.3%         ``net53191`` on met2
========= ============ ============ ============ ============ =======================================

The worst drop is 0.7416% on VDD and 0.7277% on VSS, and sign-off gives
0.7416%. VDD is over its share of 0.74%, as sign-off's own goal reports for
this layout.

The via4 cuts on the SRAMs' pins pass on the stand-in. The eight larger
SRAMs draw 11.48 mW (6.38 mA) each, so their 28 to 30 cuts a net take
0.43 to 0.46 mA, and the two smaller ones draw 8.04 mW (4.47 mA) over 28
to 30 cuts, 0.30 to 0.32 mA. The worst is 0.456 mA of 1.694 mA (26.9%) on
VDD of ``u_channel1.u_lg_buffer.bank[1].u_sram.u_macro``.

Sign-off's solution puts 13 of these cuts on VDD and 12 on VSS over the
limit, the worst at 4.20 mA, which is over the 90 C figure too. All lie on
the larger SRAMs, most on the east stripes, level with the middle of the
macro, where the solver draws its current. They are reported but not
judged. The core's own via4s are judged on sign-off's currents and pass.
The highest of them (1.07 mA on VDD and 1.36 mA on VSS) lie on the core's
met4 straps within 26 um east of those nodes, so they are raised by the
same one-node draw.

The clock's worst segment is the 0.16 um met1 stub from the driver of
``clknet_3_0_0_core_clk`` to its first via, at 0.668 mA of 0.854 mA. A
clock driver stub is the first thing to go over as the tree's loads grow,
and a double-width rule on the clock nets' met1 and met2 would halve its
use.
