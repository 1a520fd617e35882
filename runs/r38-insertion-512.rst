Run 38: the derivative's later core clock in release 1.1
========================================================

Release 1.1 of Pasig-RXC-512 carries a core_clk tree of 175 fewer cells
than release 1.0, but its mean insertion is 0.34 ns later at the slow corner
(4.022 against 3.678 ns at sign-off, run r37). Run r37 put this down to the
derivative's own layer values, which price met3 6.5% higher. We compared
the two trees as built and ran the tree stage again from both placements
with either set of values. The met3 price is not the cause: the tree
builder's depth, and with it the insertion, jumps with small changes of its
input, and release 1.1 landed on a tree one level deeper.

The two trees
-------------

``make clock-tree-levels-512`` (``scripts/clock_tree_levels.tcl``) walks
core_clk from its port through buffers, inverters, clock gates and the SRAM
clock groups, and times it at ss_100C_1v60 in the functional mode, with the
port driven by a ``buf_4`` as sign-off drives it. The routed figures use
each release's own slow extraction from the flow (``6_final.spef``), which
puts both trees about 0.11 ns earlier than sign-off's timing. The
difference between them is the same (0.349 against 0.344 ns).

============================================ ============================= =============================
Figure                                       Release 1.0                   Release 1.1
============================================ ============================= =============================
buffers built by the tree stage              1,705                         1,500
leaf buffers, registers a leaf               1,345, 10.0                   1,091, 12.3
cells on the tree, walked from the port      1,874                         1,673
levels of the tree stage                     9 to 13                       10 to 14
mean level of a register's leaf              10.22                         11.10
root and first cell after it                 ``inv_16`` at (137, 996),     ``bufinv_16`` at (66, 879),
                                             ``clkinv_16`` at (1294, 816)  ``clkinv_16`` at (1016, 1031)
trunk, port to the first branch              0.858 ns                      0.939 ns
first branch to the leaf inputs              2.367 ns                      2.640 ns
leaf stage, leaf input to register           0.337 ns                      0.331 ns
mean insertion, flow's extraction            3.561 ns                      3.910 ns
earliest and latest register                 3.176, 3.927 ns               3.502, 4.266 ns
tree wire, met1 / met2 / met3 / met4 (mm)    60.2 / 71.1 / 79.5 / 50.2     63.3 / 73.8 / 71.3 / 43.7
mean insertion at sign-off (run r37)         3.678 ns                      4.022 ns
============================================ ============================= =============================

Of the 0.349 ns, 0.081 ns is in the trunk and 0.273 ns between the first
branch and the leaves; the leaf stage is 0.006 ns faster. Release 1.1's
root is a ``bufinv_16``, whose two stages take 0.469 ns against 0.257 ns
for release 1.0's ``inv_16``, of which 0.14 ns comes back on the port's
shorter wire. Each level costs 0.25 to 0.35 ns, and release 1.1's registers
sit 0.88 levels deeper on average, which accounts for the rest. The
levels, with each level's cells, the mean arrival at their inputs and the
wire of the nets that they drive:

===== ========= ======= ====== ======= ========= ======= ====== ========
Level Cells 1.0 Arrival Fanout Wire um Cells 1.1 Arrival Fanout Wire um
===== ========= ======= ====== ======= ========= ======= ====== ========
1     1         0.227   1.0    1,379   1         0.083   1.0    1,172
2     1         0.540   2.0    1,221   1         0.602   2.0    1,309
3     2         0.880   1.5    1,052   2         0.958   1.5    1,282
4     3         1.247   4.0    4,266   3         1.390   5.0    4,102
5     11        1.628   2.8    6,495   15        1.764   1.1    3,601
6     31        2.035   1.4    3,703   17        2.124   2.3    4,080
7     43        2.341   3.2    12,698  38        2.549   3.4    12,586
8     139       2.604   1.7    7,245   126       2.747   1.1    1,596
9     233       2.958   7.4    53,077  143       3.010   1.8    9,527
10    952       3.195   10.5   125,445 264       3.374   10.1   60,125
11    348       3.310   6.8    35,514  690       3.573   13.0   115,114
12    108       3.404   6.7    8,495   313       3.619   7.7    32,469
13    2         3.422   9.0    196     58        3.686   8.1    4,872
14                                     2         3.706   9.0    158
===== ========= ======= ====== ======= ========= ======= ====== ========

Release 1.0 fans out at level 9 into 952 leaves at level 10. Release 1.1
passes levels 8 and 9 almost unbranched (fanout 1.1 and 1.8) and fans out
one level later into 690 larger leaves. Its tree is smaller because its
leaves are fewer and larger, and later because they sit deeper.

Trials of the tree stage
------------------------

``make tree-trial-512`` ran the tree stage alone, post-tree repair
included, from a copy of a placed database with the values named, at 4
threads in a folder of its own. From each release's own placement and
values it gave that release's tree again, with the same buffers, leaves and
depth. Each tree was then timed on the placement estimate with release
1.1's values, so that the trees compare with each other. The estimate has
0.294 ns of the 0.349 ns between the routed releases, and routing added
the rest mostly in the trunk (release 1.0's 0.03 ns faster, release 1.1's
0.03 ns slower). Power is that of the tree's cells and the nets they drive
at tt_025C_1v80 with the slow corner's wire values and the clock's own
activity, which overstates sign-off's figures, so only its differences
count.

======================================== ======= ====== ====== ===== ======= ======= ====== ========
Placement and values for the tree        Buffers Leaves Levels Cells Mean ss Mean tt Change Power mW
======================================== ======= ====== ====== ===== ======= ======= ====== ========
1.0, release 1.0's values                1,705   1,345  9-13   1,874 3.525   2.067          50.26
1.1, release 1.1's values                1,500   1,091  10-14  1,670 3.819   2.225   +0.294 46.85
1.1, release 1.0's values                1,440   1,062  9-12   1,610 3.611   2.113   +0.086 47.84
1.0, release 1.1's values                1,457   959    10-14  1,626 4.220   2.429   +0.695 50.65
1.0, 1.0's values with 1.1's met3 line   1,745   1,352  9-13   1,914 3.470   2.021   -0.055 50.91
1.0, 1.0's layers, 1.1's placement wires 1,908   951    9-12   2,077 3.477   2.040   -0.048 52.32
1.0, 1.1's layers, 1.0's placement wires 1,900   1,372  10-13  2,069 3.197   1.869   -0.328 49.47
1.0, 1.0's values, capacitance +0.1%     1,836   1,365  11-14  2,005 4.069   2.346   +0.544 50.50
1.1, 1.1's values, capacitance +0.1%     1,443   1,082  9-12   1,613 3.212   1.869   -0.313 46.71
1.1 with scan_en's first inverter inv_4  1,500   1,091  10-14  1,670 3.808   2.219   +0.283 47.34
======================================== ======= ====== ====== ===== ======= ======= ====== ========

The change is against release 1.0's tree, in ns at ss, and the cells are
those of the walk from the port. The met3 line alone moved the insertion
by -0.055 ns. The layer lines and the placement wires each made it
earlier, and both together made it 0.695 ns later. A change of every
capacitance by 0.1%, which no extraction can tell apart, moved it by
+0.544 ns on release 1.0's placement (levels 11 to 14) and by -0.607 ns
on release 1.1's (levels 9 to 12). The number of leaves follows the
placement wires (about 1,350 with release 1.0's, about 950 with release
1.1's on release 1.0's placement). The count of cells and the insertion
move independently of each other.

Cause
-----

The tree stage does not hold the insertion. With ``-max_skew 0.15`` and
the clustering of ``CTS_ARGS`` it balances the registers to within about
0.69 ns, but how many levels it stacks above the leaves, and so where the
mean falls, changes by one or two levels for changes of its input far
below what any release makes. Release 1.1's placement and values together
gave a tree whose registers sit 0.88 levels deeper and whose root is the
slower ``bufinv_16``. Neither the met3 price nor the new values as a whole
make a tree later in any repeatable way.

Settings and cost
-----------------

Of release 1.1's settings only LAYER_RC and PLACE_DENSITY_BOXES act before
or in the tree stage. UNBUFFER_SLACK and HOLD_INPUT_CHAINS act after global
routing, where GRT_CHECK_KEEP_TREE leaves the tree alone. The one trial within
0.1 ns of release 1.0 is release 1.1's placement with release 1.0's values
for the tree: 3.611 against 3.525 ns at ss and 2.113 against 2.067 ns at
tt on the estimate, with 1,610 cells (60 fewer than release 1.1, 264 fewer
than release 1.0) and 1.0 mW more than release 1.1's tree on the estimate
(2.4 mW less than release 1.0's). The flow cannot take it as a setting,
because LAYER_RC prices placement too, and a flow with release 1.0's values
throughout builds a placement that was not run. The +0.1% trials say that
any such tree may land some 0.6 ns either way. No setting of release 1.1
is shown to bring the insertion back. Release 1.0's settings give release
1.0's layout again, with its 13 tracks of overflow.

A new release with the same settings
------------------------------------

A release whose only changes are the GDS stream and scan_en's input timing
keeps release 1.1's insertion only if neither change reaches the layout
stages:

- The GDS is written from the final database after the last stage, and no
  stage reads it, so a change there leaves the tree exactly. A change in
  the flow's configuration files rebuilds every stage, since each stage's
  digest takes them, and the same settings have so far given the same
  layout byte for byte (run r37). The DEF digest tells.
- Synthesis and every layout stage read the functional SDC and the
  common constraints, in which scan_en has no input delay today. A delay
  there constrains scan_en's paths to the 14,060 scan enables and the
  clock gates' test enables, so synthesis, the repairs and timing-driven
  placement change across the block. After a change of 0.1% in the values
  the insertion moved by 0.5 to 0.6 ns, so 0.1 ns cannot be promised. The
  new layout's insertion must be measured, and the integration notes
  renewed if it moves. A change only to scan_en's own buffers left the
  tree alone: with the first inverter after the port buffer made an
  ``inv_4`` in the placed database, the stage built the same 1,500 buffers
  and 1,091 leaves, at 3.808 against 3.819 ns.
- Timing that goes into the shift mode's SDC alone is read by sign-off and
  not by the flow, and leaves the layout as it is.

Not checked
-----------

No trial tree was routed or signed off, so their figures are placement
estimates, and the typical figures take the slow corner's wire values. The
fast corner and ring_clk were not timed. Placement was not run, so the part
of PLACE_DENSITY_BOXES and of LAYER_RC at placement in release 1.1's
placement was not separated, and a flow with release 1.0's values
throughout was not built. The power figures are not sign-off's breakdown.
The trial in which one of scan_en's cells was resized stands in for a
local change only. A change of scan_en's timing in the SDC was not built.
