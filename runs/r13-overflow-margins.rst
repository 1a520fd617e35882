Run 13: global-route overflow and stage margins
===============================================

Run 10 went to detailed routing with 295 tracks of global-route overflow,
and its setup repairs after the tree and after global routing ran with no
margin, so the global route kept +0.123 ns against the 0.3 ns of
``doc/margins.rst``. This record covers the builds that took the overflow
down and made the margins settings of the flow. Each was built from
synthesis with ``make BUILD=build/next final def gds`` (or ``nextA``,
``nextB``, ``padA``) on six threads, and judged at global route.

Cause of the overflow
---------------------

The router's congestion report of run 10 puts 282 of its 302 tracks in one
place, 1600 to 1800 um in x and 900 to 1100 um in y::

    violation type: Horizontal congestion
        srcs: net:_008860_ ... net:u_channel1.u_input.hg_clips\[6\] net:u_channel1.u_input.hg_count\[6\]
        comment: capacity:2 usage:13 congestion:11
        bbox = (1711.2000, 986.7000) - (1718.1000, 993.6000) on Layer -

That is the gap between the two channels' blocks of SRAMs (988.2 to
1033.3 um). Its rows are free of macros, and the placer had put the input
counters of channel 1 there, with their logic. The gap is the only passage
for wires across the wall in the middle of the die, and its edges at the
SRAMs keep two tracks.

Fixes
-----

- The gap is a soft placement blockage across both columns
  (``flow/place_sram_regs.tcl``). A hard one failed the placement check,
  since the gap's rows hold tap cells.
- The global route step took the layer cuts off in the gap and at its mouths
  with region adjustments (``flow/global_route.tcl``, run r04). Every
  gcell edge that such a region only partly covered kept two horizontal
  tracks, and so did the edges at the region's boundary once it was widened
  to whole gcells, so the region was closing the gap rather than opening it.
  With no cells in the gap the region is not needed, and it was taken out.
- The global placer's routability mode now aims at 85% of capacity in place
  of 100% (``GLOBAL_PLACEMENT_ARGS`` in ``flow/config.mk``). The overflow
  left after the fixes above lay in single tracks in the densest bins of the
  datapath and of the configuration registers, which the placer's swelling
  of cells reaches.
- The setup repair after the tree and after global routing aims at 0.3 ns
  (``SETUP_SLACK_MARGIN``), the hold repair at 0.15 ns as before.
- The stock floorplan step resized cells before any step had read the
  don't-use list, and run r10 carried one ``or2_0``. The list is now set at
  the end of ``flow/floorplan.tcl``.

Tried and dropped:

- One site of padding on every cell (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``).
  It spread the logic into the wall's strip, raised the routing demand by 20%
  and gave 269 tracks of overflow and -0.86 ns at global route.
- More rounds for the global router (100 in place of 30). It ended after its
  sixth extra round with the same overflow, so the limit was not what held it.
- Two sites of padding on the 873 configuration registers, the cluster at
  the tightest spot of three builds. It gave 100 tracks of overflow at the
  wall's north end.

One more build picked up a trial of the wire estimate of run r12 from the
working tree and was discarded.

Results
-------

Slack in ns at the slow corner (setup) and fast corner (hold), from the flow's
metrics. Overflow is the global router's, after its first route and after
the repairs, in tracks.

=============================== ======== ========= ======== ========= ========== ==========
Build                           Overflow Setup     Setup    Setup /   Cell area  Router
                                         detailed  global   hold      um2        DRC
                                         placement route    final
=============================== ======== ========= ======== ========= ========== ==========
run r10                         302, 295 -0.179    +0.123   +0.240 /  1,242,125  0
                                                            +0.095
gap blockage, setup margin      21, 16   -0.128    +0.533   +0.684 /  1,320,300  0
                                                            +0.102
and padding on every cell       269      -2.324    -0.863   --        --         --
and 0.9 routability target      8, 3     -0.001    +0.408   +0.556 /  1,304,080  0
                                                            +0.015
and region on whole gcells      7, 4     +0.003    +0.552   +0.679 /  1,318,090  0
                                                            +0.082
and region taken out            5, 1     +0.003    +0.589   +0.711 /  1,318,680  0
                                                            +0.088
and r12's values, SRAM input    5, 5     -0.444    +0.600   +0.767 /  1,340,240  0
buffers, spares (run r14)                                   +0.060
and 0.85 routability target     2, 1     -0.446    +0.466   +0.649 /  1,329,460  0
                                                            +0.078
and padding on config registers 180, 100 -2.597    --       --        --         --
=============================== ======== ========= ======== ========= ========== ==========

The layout of record (run r15) is built with every fix in the last kept row.
The CTS stage reaches +0.60 to +0.65 ns after its repair in these builds,
against +0.23 ns in run r10, and global route keeps +0.47 to +0.60 ns, so
both stages now meet their 0.3 ns margin. The margin costs cell area: the
second row is 6% above run r10 with no other change that adds cells.

Open
----

- One track of overflow is left on one gcell edge, among the configuration
  registers (1255.8, 1062.6). It exceeds the capacity left after the layer
  cuts, which model pin access, and the router reports free tracks on that
  edge. Detailed routing ends with no violation. Three fixes at the cause
  (the gap, the region, the routability target) took the overflow from 295
  to 1, and the item stays in ``signoff/pending``.
- Hold at the router's final report varies between +0.015 and +0.102 ns over
  these builds, although global route ends at +0.150 ns in each. Detailed
  routing moves the short hold paths by up to 0.135 ns.
- Each build was made once, with one placement seed. Only the kept build
  went through sign-off (run r15).
