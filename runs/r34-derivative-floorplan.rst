Run 34: the derivative's first floorplan, judged at global route
================================================================

The derivative Pasig-RXC-512 was synthesized once (98,359 cells, 969,934
um2, 1,907,125 um2 of SRAMs), which fixed its outline at a core of 2,867.2
x 1,784.3 um (56.2%, 1.607:1). Its macros stand in one row a channel along
the north and south core edges, from its own table (doc/plan.rst, section
"Derivative floorplan"). This run records the seven builds that decided
the derivative's placement and global-route settings, failed ones too. Each
build is the whole flow from synthesis in ``build/flow_512``, or in a
folder of its own for d5b; setup is the slow corner's and hold the fast
corner's at the end of global routing, from the flow's session reports, and
overflow is that of the last setup check.

The full product was built again after the RTL's define and the flow's
macro table had landed, and after this run's flow changes: both gave the
DEF of run r33 (SHA-256 ``f4766b4c...536c``).

Builds
------

===== ============================================ ============= ======== =========================
Build Change                                       Global route  Overflow Outcome
===== ============================================ ============= ======== =========================
d1    first floorplan, rows flush east, the full   +0.054/+0.138 29       ADC flag inputs short of
      product's settings                                                  setup; register-file strip
d2    cells swell from 75%, hold without delay     +0.268/+0.139 21       ADC flag inputs still short
      cells, rows 20 um inside the east edge
d3    each channel's registers held to its half    —             —        stopped in placement
      of the band
d4    cells swell from 70%, the setup check after  +0.024/+0.093 9        tree 1 ns longer, ADC
      hold keeps the clock tree                                           window lost
d5a   d4 with clkdlybuf4s50 back for hold, from    +0.390/+0.150 21       margins met
      75%
d5b   d5a from 70%                                 +0.364/+0.150 23       margins met, routed clean;
                                                                          kept
d6    d5a with the register file's registers       +0.318/+0.150 38       cluster moved to the
      padded                                                              ring pins' corner
===== ============================================ ============= ======== =========================

The ADC input window
--------------------

Every build's worst setup and hold were ADC inputs: the flag registers
(``pin_*_valid``, ``pin_*_ovr``, an ``sdfrtp`` with 0.65 ns of setup at the
slow corner) and the chirp start's eight flops. An input's budget counts
from the mean clock arrival, and the reference pin's arrival takes the late
derate at launch while the register's takes the early one, so about 10% of
the insertion (0.35 ns at the slow corner, 0.12 ns at the fast one) is lost
on both sides of the window. The hold delay that the fast corner asks is
then paid at the slow corner, at 2.8 to 3.3 times its fast-corner value for
the cells that repair chooses:

.. code-block:: text

   d1  adc_ch0_lg_ovr -> u_channel0.u_input.pin_lg_ovr  (slow corner)
       5.500  9.178 v input external delay
       1.176 10.373 v hold80567/X (sky130_fd_sc_hd__dlygate4sd3_1)
      -0.653 10.708   library setup time
       0.081          slack (MET)

With that, setup plus 3.2 times the hold margin left about 0.03 ns to spare,
so each placement decided whether the margins held. Three causes were found
and removed:

- The Liberty's ratio of slow to fast delay is 2.8 to 3.2 for the
  ``dlygate4sd`` cells and 2.5 for ``clkdlybuf4s50``; the derivative leaves
  the former out (build d2 left all delay cells out, which gave ``buf_1``
  chains at about 2.8).
- The setup check after each hold round gave the flag registers later
  clocks of their own (``clkbuf_own*``, found in d2), which the next hold
  round paid back with more delay at a worse ratio. The check keeps the
  clock tree for the derivative.
- Build d4 spread the cells more and its tree reached 4.46 ns at the slow
  corner against 3.45 ns in d2, which grew the derated share. Builds d5a and
  d5b keep the shorter tree.

d5b ends global routing with the flag inputs at +0.364 ns of setup and the
chirp start at +0.150 ns of hold.

Overflow
--------

From d1 on, the overflow sits in one strip of channel 0's half of the band,
x 1,048 to 1,165 um and y 1,140 to 1,280 um, where the ring node's register
file, its read multiplexer and the core's configuration copy meet
(``u_config.settings``, ``u_config.status``, ``u_config.cfg_data``,
``u_config_core.cfg``). Swelling cells from 75% and 70% of capacity left 21
and 23 tracks, padding the cluster's 878 registers moved it into the ring
pins' corner at 38, and only d4 reached 9, with a tree too long for the
ADC window. The router cleared d5b's 23 tracks with no violation. The
target of 10 tracks is not met by the layout kept.

.. image:: r34-congestion.png
   :width: 560

Build d3 failed in global placement: the placer closes every region that
holds cells to all other cells, whatever its type, so the combinational
cells, which keep no module name, had no rows left (GPL-0301, 417%).

Kept layout
-----------

Build d5b is the derivative's layout for its sign-off (run r35): routed with
no violation and no antenna fault, the router's own extraction at +0.352
ns of setup and +0.125 ns of hold, DEF SHA-256 ``963746789a6d...7801``.

.. image:: r34-layout.png
   :width: 560

The floorplan check passes on d5b's placed DEF (112 checks): 56.2% at the
floorplan, 61.6% placed with the macros, and a densest 100 um window of
62.3% (x 2,760 to 2,860 um, at the east end under channel 0's HG pair)
against the bound of 75%, with a mean of 41.7%. Sign-off's figures and the
crossings' slack follow in run r35.
