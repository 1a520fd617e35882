Pasig-RXC metal-only changes
============================

A change of function after the base masks are made is done on the spare
cells of the released layout, in metal and vias alone. No cell is added,
removed, moved or resized, and fill, taps, pins, outline and clock tree
stay as released. Release 1.2 is the first such change: revision 2 of the
RTL (path mode 3 holds the last decision, and ``ID`` reads revision 2) made
on the release 1.1 layout. Its figures come from run r22.

Release 1.3 carries revision 2 on every layer, so the revision stage, its
checks and the files named below stand in commit ``7830957``, from which
``make release-1.2`` builds release 1.2 again; copies of its scripts and
change file (``flow/eco.tcl``, ``eco/revision2.tcl``, the path scripts)
are kept in ``eco/release-1.2`` and run only at that commit. The spare clusters stay in
every layout for the next such change.

Spare cells
-----------

Release 1.1 and 1.2 carry 129 spare clusters, release 1.3 carries 125 and release 1.4 141,
placed with the logic after global placement (``flow/spares.tcl``). The core is cut into 12 x 8 tiles, each
tile gets its share of the clusters by the number of cells placed in it
(one spare gate for every hundred cells), and each cluster aims at the
centre of a group of cells of equal count. Clusters keep 40 um from every
SRAM, so they stay out of the rows of SRAM registers and pin buffers.

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - Instance
     - Cell
     - Use
   * - ``spare_<n>_0``
     - ``conb_1``
     - tie: ``LO`` holds every spare input of the cluster, ``HI`` is free
   * - ``spare_<n>_1``, ``_2``
     - ``inv_2``
     - inverters
   * - ``spare_<n>_3``, ``_4``
     - ``nand2_2``
     - two-input NAND gates
   * - ``spare_<n>_5``, ``_6``
     - ``nor2_2``
     - two-input NOR gates
   * - ``spare_<n>_7``
     - ``mux2_2``
     - multiplexer
   * - ``spare_<n>_8``
     - ``buf_2``
     - buffer
   * - ``spare_<n>_9``
     - ``dfrtp_1``
     - flop with asynchronous reset, on no scan chain

The cells of a cluster share one row or lie in neighbouring rows, since
detailed placement legalizes them with the logic. All but the flop are
dont_touch in the flow; the flop was placed as ``dfrtp_2`` and resized
by the flow's repair. The map below shows the clusters (blue), those that
revision 2 used (red) and the SRAMs (grey). It is written by
``scripts/spare_map.py`` from the release DEF and the change's report.

.. image:: spares.png
   :width: 640

In release 1.2, 3 clusters are used and 126 are untouched. The three used
clusters keep 19 of their 27 cells free, with every input on its tie net.

Flow of a change
----------------

The change is written as gates and the sink pins that they take over, in a
file of its own (``eco/revision2.tcl``). Nets are named as the release
database holds them, or as the net on a cell's pin at the start. The
stages are make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make release-1.1``
     - builds the release 1.1 layout again from the files of commit
       ``0014aab``, in ``build/release-1.1``
   * - ``make eco``
     - stops unless the release 1.1 DEF has the SHA-256 of its release
       record (run r20), then runs ``flow/eco.tcl`` on its routed database,
       then the final report (extraction at both corners) in a flow variant
       of its own
   * - ``make def gds``
     - write the release 1.2 DEF and GDS
   * - ``make eco-checks``
     - the checks below
   * - ``make eco-selftest``
     - each of those checks on a bad input

``flow/eco.tcl`` does the following, and its report names every instance
and pin that it connects or disconnects:

1. Reads the release database and lists the free spares (every input on
   the cluster's tie net).
2. Places each patch of the change on the one cluster with the needed
   cells free that lies nearest, by Manhattan distance, to the cells that
   the patch joins, and each gate on the free cell of its type nearest to
   the cells that the gate joins.
3. Starts incremental global routing, moves each used input from the tie
   net to its new net, connects the outputs, and moves the sinks taken
   over. Unused inputs stay on the tie net.
4. Removes the wires of every net that lost a pin, which is routed again
   whole. A net that only gained a pin keeps its wires and gets a branch.
5. Ends incremental global routing with the new wiring on met1 and met2,
   then runs detailed routing of the touched nets. The router may move a
   neighbour's wiring to make room (two nets on met1 and met2 in revision
   2).
6. Writes the routed length of every touched net.

What must not change:

- every cell, its master, place and orientation, fill and taps included
- pins, pin order and outline
- the clock tree, its cells, places and sinks
- li1 and every layer under it
- the metal and via layers that the change does not need (for revision 2,
  via2 to met5)

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Passes when
   * - sign-off
     - ``make signoff``
     - SIGNOFF PASS, with the ``[frozen]`` table of
       ``signoff/pasig_rxc.toml`` against the release 1.1 DEF, ``rtl``
       against the new RTL and ``equiv`` against a new synthesis
   * - change of function
     - ``make eco-netlists``
     - against release 1.1's netlist, exactly the registers of
       ``eco/revision2.differences`` have another next state; against the
       synthesis of the new RTL, none has
   * - touched paths
     - ``make eco-paths``
     - setup and hold of every path into a sink taken over and through
       every driver given a load are positive at both corners
       (``build/checks/eco/paths.txt`` has them before and after)
   * - masks
     - ``make eco-masks``
     - li1 and every layer under it, and via2 to met5, are release 1.1's in
       the GDS; the report lists the layers that changed
   * - scan and reset
     - ``make scan-chains reset-outputs``
     - all 16 chains shift and the control outputs leave reset known, on
       the changed netlist

Revision 2 on the spares
------------------------

The decision register of each channel takes its own output while both mode
bits are set. For the revision field, the read path already holds the
address decode of ``ID`` (the output of ``_137401_``, high for address 0)
and the read strobe (``_093413_``), so no decode had to be built from
spares.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cluster (um)
     - Cells
     - Function
   * - ``hold0``
     - 111 (1555.0, 1143.8)
     - ``spare_111_4`` nand2, ``spare_111_7`` mux2
     - channel 0: ``D = (mode == 3) ? Q : D_old``
   * - ``hold1``
     - 64 (1548.6, 888.1)
     - ``spare_64_4`` nand2, ``spare_64_7`` mux2
     - channel 1: the same
   * - ``revision``
     - 109 (1377.9, 1132.9)
     - ``spare_109_3`` nand2, ``spare_109_7`` mux2, ``spare_109_2`` inv,
       ``spare_109_4`` nand2
     - ring node data bit 0 cleared and bit 1 set on a read of ``ID``

.. list-table:: New connections, routed length
   :header-rows: 1

   * - Net
     - From
     - To
     - Length (um)
   * - ``_079712_``
     - channel 0 decision logic
     - ``spare_111_7/A1``
     - 71.8
   * - ``eco_hold0_next``
     - ``spare_111_7/X``
     - decision register D, channel 0
     - 83.5
   * - ``eco_hold0_hold_n``
     - ``spare_111_4/Y``
     - ``spare_111_7/S``
     - 12.8
   * - ``_072267_``
     - channel 1 decision logic
     - ``spare_64_7/A1``
     - 102.0
   * - ``eco_hold1_next``
     - ``spare_64_7/X``
     - decision register D, channel 1
     - 100.1
   * - ``eco_hold1_hold_n``
     - ``spare_64_4/Y``
     - ``spare_64_7/S``
     - 4.5
   * - ``_079227_``
     - read data bit 0
     - ``spare_109_7/A1``
     - 82.0
   * - ``eco_revision_bit0``
     - ``spare_109_7/X``
     - ring node ``second_data[0]`` D
     - 76.3
   * - ``_078879_``
     - read data bit 1
     - ``spare_109_2/A``
     - 73.1
   * - ``eco_revision_bit1_n``
     - ``spare_109_2/Y``
     - ``spare_109_4/A``
     - 8.4
   * - ``eco_revision_bit1``
     - ``spare_109_4/Y``
     - ring node ``second_data[1]`` D
     - 80.3
   * - ``eco_revision_id_read_n``
     - ``spare_109_3/Y``
     - ``spare_109_7/S``, ``spare_109_4/B``
     - 19.4

The nets below kept their wires and gained a branch to their cluster.

.. list-table:: Branches, routed length of the net
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
     - To
   * - channel 0 ``chirp_mode[0]``, ``chirp_mode[1]``
     - 17.5, 30.8
     - 78.5, 100.6
     - ``spare_111_4/B``, ``/A``
   * - channel 0 ``decision_path``
     - 59.9
     - 106.3
     - ``spare_111_7/A0``
   * - channel 1 ``chirp_mode[0]``, ``chirp_mode[1]``
     - 43.6, 55.1
     - 169.5, 132.1
     - ``spare_64_4/B``, ``/A``
   * - channel 1 ``decision_path``
     - 59.1
     - 140.8
     - ``spare_64_7/A0``
   * - address decode ``_057030_``
     - 57.1
     - 138.6
     - ``spare_109_3/A``
   * - read strobe ``_009269_``
     - 37.9
     - 138.7
     - ``spare_109_3/B``

The four nets that lost the changed register's D pin were routed again
whole (they were 3 to 16 um long), and so were the three clusters' tie
nets, which lost the inputs now in use.

What the spares cannot do
-------------------------

- A change that needs a new register on a scan chain. The spare flop is
  plain, on no chain, and its clock pin is tied low: a new register would
  take a clock from a leaf of the tree, which metal alone can do but which
  unbalances that leaf, and it would not be tested by scan.
- A change that needs more gates than the clusters near the logic hold.
  A cluster has nine gates, the nearest cluster is 70 to 100 um from the
  logic it serves, and the next ones are 50 to 150 um further, so a change
  of more than a few gates pays in wire and slew.
- A signal from a weak driver over a long distance. The old inputs of the
  changed registers come from one-drive cells (``o22ai_1``, ``a221oi_1``)
  and reach their cluster over 70 to 100 um of met1 and met2. In revision 2
  the worst of them reached 0.754 ns of slew at ss_100C_1v60 in the
  router's timer, against the limit of 0.75 ns, on the first cell chosen in
  the cluster; the nearest inverter of the cluster brought it under the
  limit at sign-off, with little margin (run r21).
- Anything on the base layers: a new cell, a resized driver, or a change
  inside a cell.
