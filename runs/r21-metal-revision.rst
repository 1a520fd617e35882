Run 21: revision 2 in metal on the spares of release 1.1
=========================================================

Revision 2 of the RTL changes two things: a channel's path mode 3 keeps
the path of its last decision at each chirp boundary, and the ``ID``
register reads revision 2. Both were to go into the release 1.1 layout in
metal and vias alone, on its spare clusters, and the release 1.1 layout was
built again for it by ``make release-1.1`` from the files of commit
``0014aab`` (final DEF ``6f90726a...26dc52``, that of run r20).

Finding the nets
----------------

For path mode 3 the decision register of each channel needs a multiplexer
in front of its D pin, selected by the NAND of its two mode bits, which are
registers of the netlist. For the revision, the ring node's second data
word must be loaded with bit 0 cleared and bit 1 set on a read of address
0. A bit-parallel simulation of the release 1.1 netlist (4,096 patterns,
half of them with the address register at zero) found a net equal to the
address-0 decode, the output of ``_137401_``, and the read strobe is the
output of ``_093413_`` (``read_due`` and ``read_done``), so no decode had
to be built from spares. That simulation was a scratch script and is not
kept; the equivalence runs below prove the result.

Attempts
--------

Each build runs ``flow/eco.tcl`` on the release 1.1 database and takes
under a minute, with the final report and the GDS.

.. list-table::
   :header-rows: 1

   * - Build
     - Nets changed (new ones included)
     - Layers changed
     - Worst slew of a new connection, ss_100C_1v60
   * - every touched net routed again, all layers, first free cell
     - 24
     - mcon, met1 to met4, via to via3
     - not timed
   * - nets that only gain a pin keep their wires, new wiring on met1 and
       met2, first free cell
     - 28
     - mcon, met1, via, met2, via2, met3 (one neighbour's via moved)
     - 0.7544 ns at sign-off, 2 pins over the 0.75 ns limit
   * - as above, a buffer in front of bit 1's inverter
     - not counted
     - not counted
     - wire from bit 1's driver 101.2 um, against 78.5 um
   * - nearest free cell per gate, a multiplexer for bit 1 and NAND and
       inverter for bit 0, met1 and met2
     - not counted
     - not counted
     - 0.748 ns on bit 0 (router's timer)
   * - the same on met1 to met3
     - not counted
     - not counted
     - 0.777 ns on bit 0 (router's timer)
   * - nearest free cell per gate, inverter for bit 1, met1 to met3
     - 26
     - mcon, met1, via, met2, via2, met3
     - 0.742 ns (router's timer)
   * - nearest free cell per gate, inverter for bit 1, met1 and met2
       (kept)
     - 25
     - mcon, met1, via, met2
     - 0.754 ns in the router's timer and extraction, 0.720 ns with
       sign-off's extraction; sign-off's electrical check passes

The old inputs of the changed registers come from one-drive cells
(``o22ai_1`` for bit 1, ``a221oi_1`` and others for the rest), and the
nearest cluster is 70 to 100 um away, so every such connection is long and
slow. The first build took the first free inverter of the cluster, one row
further from bit 1's driver than the other. A buffer in front of it has the
lightest input of the cluster but lies further still, and a multiplexer for
bit 1 moved the load to bit 0's driver, which is as weak. Taking, for each
gate, the free cell of its type nearest the cells it joins shortened bit
1's wire from 78.5 to 73.1 um, and with the wiring on met1 and met2 the
router moved no neighbour, so via2 and everything above kept its masks.
The kept build's new connections have these slews with sign-off's own
extraction at ss_100C_1v60::

    _078879_  _154782_/Y (o22ai_1, bit 1)           0.720 ns
    _009269_  _093413_/X (and2_1, read strobe)     0.675 ns
    _072267_  _149741_/Y (channel 1 decision)      0.625 ns
    _079227_  _155085_/Y (bit 0)                   0.609 ns

The margin to 0.75 ns is 0.03 ns on bit 1. This is the weakness of the
change, and ``doc/eco.rst`` gives it as a limit of the spares.

Checks
------

``make eco-netlists``: the changed netlist against release 1.1's, registers
paired by name, with scan off::

    Found difference for PO: u_channel0.u_input.decision_path$_DFFE_PP0P_:data (index 0)
    Found difference for PO: u_channel1.u_input.decision_path$_DFFE_PP0P_:data (index 1)
    Found difference for PO: u_ring_node.second_data[0]$_DFF_PP0_:data (index 2)
    Found difference for PO: u_ring_node.second_data[1]$_DFF_PP0_:data (index 3)
    Verdict: NOT-EQUIVALENT (exit 1)
    PASS: 4 differences, exactly the expected ones

and against the synthesis of the new RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
    PASS: 0 differences, exactly the expected ones

``make equiv`` (the changed netlist against the new RTL) passed as well.
``make eco-selftest`` showed each check failing on a bad input: the
revision stage stopped on a release 1.1 DEF with one cell moved by a site
(``FAIL: ... has SHA-256 89cfc160..., not release 1.1's 6f90726a...``),
and the netlist comparison failed when no difference was allowed.

The kept build was signed off whole in the working tree (SIGNOFF PASS, 32
checks, the frozen check against the rebuilt release 1.1 among them), and
scan shift, the reset check and the equivalence with the RTL passed on its
netlist. The first mask comparison failed on 25 moved or added instances
of the li1-to-met1 via, although the merged li1 layer had no difference;
the comparison now fails on instances only where their cell holds a layer
under li1, and li1 stays held by the layer comparison. Run r22 repeats
every check on a clean clone.
