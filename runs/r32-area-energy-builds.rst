Run 32: recovering area and energy at 8 ns, and global routing at its margins
=============================================================================

Run r31 put release 1.4's additions in the layout flow's buffers (184,713
um2, 86.6 mW with the clock tree), the FIR's carry-save product registers
(106,525 um2, 25.6 mW) and the repairs of timing-driven placement, and found
that global routing ends under its 0.15 ns hold margin because the last
setup session gives slack back as it repairs. This run records every build
and synthesis that decided something on the way to release 1.5, failed ones
too. Each build is a full flow in a folder of its own from the commit after
run r31 with the change named; later builds take the databases of an earlier
one up to the stage that changed, which gives the same result, since the flow
repeats exactly at five threads. Areas are the router's design area with the
SRAMs (``Design area``, at the start of global routing) unless marked as
placed cells, sign-off's measure.

RTL
---

Both changes passed the locked testbench at 10 ns and on the 8 ns case set
(twelve BENCH PASS lines each), the four-state runs and sign-off's lock,
design and bench checks; the synthesis of the first was proven equal to its
RTL (exit 0). Neither was kept.

========================================== ========= =========== ==========================
Change                                      cells     cell area   Synthesis estimate at 8 ns
========================================== ========= =========== ==========================
release 1.4                                 97,805    963,474     +0.05 ns, from ``tap_set``
both FIR products of a component in one     125,129   1,026,302   +0.02 ns, from ``line``
tree, ``rows_q`` 4 rows a tap, a copy of
the tap-set select for each byte
the select copies alone                     98,022    970,826     +0.09 ns, from ``rows_q``
========================================== ========= =========== ==========================

The merged tree halves ``rows_q`` (2,016 flops fewer) and the adders after
it, but the 14-row tree adds two full-adder levels in front of the register,
and at 8 ns synthesis turned some 4,800 full adders into faster and larger
gates: 62,828 um2 more. At 10 ns the same RTL is 14,345 um2 smaller than
release 1.4's, so the cost is that of speed at 8 ns. The select copies move
the latest path off the select but add 7,352 um2. The RTL stays release
1.4's.

Builds
------

Setup is the slow corner's and hold the fast corner's at the end of global
routing, from the flow's session reports.

.. list-table::
   :header-rows: 1
   :widths: 5 40 14 14 27

   * - Build
     - Change
     - Global route
     - Area
     - Outcome
   * - a
     - hold at the fast corner, then a setup check that removes and downsizes nothing, in rounds
     - +0.085/+0.150
     - 4,009,939
     - the check cannot repair the chirp-start input
   * - b
     - timing-driven placement keeps none of its repairs
     - -1.188 (setup session)
     - 4,052,934
     - repair after the tree +3.8%; rejected
   * - c
     - synthesis at high effort
     - +0.357/+0.090
     - 4,004,804
     - synthesis -3,404 um2; hold short on the chirp start
   * - d
     - chirp-start registers 200 um from their pin
     - +0.285/+0.150
     - 4,010,847
     - the ADC words short of setup
   * - e
     - placement keeps only its later repair
     - +0.365/+0.150
     - 4,011,327
     - margins met, placed cells 1,280,145; rejected
   * - f
     - a lower price of speed (area for period) in all repairs
     - +0.105/-0.042
     - 4,022,469
     - rejected
   * - h
     - repairs priced by the workload's ports
     - +0.331/+0.052
     - 4,003,665
     - power -2% on the ports' VCD at ss; chirp start
   * - j
     - placement's buffers over 1.0 ns taken out before the repair after the tree
     - +0.005/+0.186
     - 3,993,034
     - that repair ends at +0.098; rejected
   * - l
     - a, and buffers with one near sink over 1.0 ns taken out in the power session
     - +0.086/+0.150
     - 4,009,939
     - chirp start; 1,458 cells fewer at global route
   * - m
     - all ADC registers 150 um in, the chirp start 200
     - +0.121/+0.132
     - 4,002,101
     - rejected
   * - n
     - l and the chirp start 200 um in
     - +0.284/+0.150
     - 4,010,847
     - the ADC words
   * - o
     - h, l and a hold margin of 0.25 ns after the tree, where both corners are loaded
     - --
     - --
     - that repair reached +0.134 for +0.8% area; stopped
   * - q
     - h, l, the chirp start 200 um in, SDC read after the wires
     - +0.341/+0.114
     - 4,017,135
     - hold short on the chirp start
   * - r
     - q without the chirp-start move
     - +0.346/+0.118
     - 4,003,665
     - hold short on the chirp start
   * - s
     - r, the chirp start's hold held to 0.10 ns in place of the margin
     - +0.346/+0.118
     - 1,276,519 placed
     - power 336.73 mW, IR 0.745%
   * - t
     - s, every repair buffer over 1.5 ns taken out in the power session
     - +0.335/+0.131
     - 1,268,759 placed
     - power 335.57 mW, IR 0.741%
   * - u
     - t, over 1.0 ns, and setup repaired to 0.4 ns in the power session
     - +0.358/+0.150
     - 1,268,190 placed
     - taken; the chirp start at +0.153 ns in round 1
   * - v
     - u with setup repaired to 0.35 ns
     - +0.369/+0.123
     - --
     - rejected
   * - w
     - u, and the same buffers taken out after the tree's repair
     - +0.008 (check)
     - --
     - rejected
   * - y
     - u with no pricing of the workload's power in any step
     - +0.065/+0.151
     - 4,009,939
     - the chirp start's window closes; rejected
   * - z
     - u with the pricing in the global-route sessions alone
     - +0.065/+0.150
     - 4,009,939
     - the same; rejected
   * - x
     - u without the chirp start's own hold floor
     - +0.358/+0.150
     - 1,268,190 placed
     - the flow of commit ``355b6db``; the DEF of u

Build g set the router's effort from the environment, which it does not
read; it equalled build a. Builds y and z, run after build u was chosen,
asked whether the pricing of the workload's power grew the clock tree: with
it off in placement and the tree's repair, the tree and the global route's
start equal release 1.4's, but the chirp-start window closes (setup +0.065
ns after the hold session), so the question stays open.

The chirp-start input
---------------------

The eight registers that capture ``adc_chirp_start`` decide every build from
a to r. The input has 2.5 ns inside its pin at 8 ns (5.5 ns outside), their
scan flop needs 0.69 ns of setup for a falling input at the slow corner, and
on the layouts of builds a and c their clock came 0.45 ns before the mean at
the slow corner but 0.10 ns after it at the fast one. The hold session pads
the input with ``clkbuf_1`` cells, and every 0.01 ns of hold that it adds at
the fast corner costs about 0.03 ns of setup at the slow one (build c: a
driver of ``buf_2`` gave +0.352 ns of setup and +0.102 ns of hold, one of
``dlygate4sd1_1`` +0.007 and +0.209). With 0.3 ns of setup and 0.15 ns of
hold to keep, the path needs setup slack plus three times its hold slack of
0.78 ns; it had 0.60 ns on release 1.4's sign-off and about 0.68 ns at the
global routes of build a. The setup check cannot help, since the repair
leaves a port's path that stays behind, and a hold repair with both corners
loaded (build o) stopped at +0.134 ns.

Two findings widened the window. The flow read the SDC before it had
estimated the wires, so the register that ``at_mean_arrival`` took as the
reference stood off the mean once the wires were in: read after them, the
chirp-start path gained 0.052 ns of setup for 0.005 ns of hold on the
routes of build a. And the power session now leaves 0.4 ns of setup, so the
hold session spends slack that is there. Build u ends round 1 with the chirp
start at +0.153 ns of hold and every path at +0.358 ns of setup.

Sign-off of the taken build
---------------------------

``signoff run --only timing,power,placement,ir,goals`` on build u, against
run r29:

=================================== ============= =============
Figure                              Release 1.4   Build u
=================================== ============= =============
setup at ss_100C_1v60               +0.338 ns     +0.355 ns
hold at ff_n40C_1v95                +0.045 ns     +0.126 ns
workload power at 8 ns              337.31 mW     335.73 mW
energy a cycle                      2,058.5 pJ    2,045.8 pJ
placed cells, cell area             135,813,      135,118,
                                    1,260,011 um2 1,268,190 um2
IR drop, VDD and VSS                0.739%, 0.73% 0.741%, 0.723%
core_clk mean insertion, ss         3.692 ns      3.681 ns
  tt, ff                            2.068, 1.372  2.053, 1.368
clock skew, port skew               0.858, 0.455  0.846, 0.195
worst clock slew, typical           130 ps        120 ps
global-route overflow               4 tracks      2 tracks
global route, setup and hold        +0.326,       +0.358,
                                    +0.075 ns     +0.150 ns
=================================== ============= =============

By group (mW, ``make power-breakdown``):

================================= =========== ===========
Group                             Release 1.4 Build u
================================= =========== ===========
clock tree buffers and inverters  12.68       14.96
clock wires                       11.94       11.79
register and macro clock pins     65.50       65.86
registers, data and outputs       17.16       18.00
logic gates                       71.58       72.02
buffers of the layout flow        49.97       44.52
hold buffers                      0.25        0.36
================================= =========== ===========

By class (um2, ``make area-classes``): the flow's buffers outside the clock
tree and hold went from 161,717 to 157,486 (timing repair 58,267 to 49,402,
fanout splits 61,759 to 70,160, long-wire repeaters 19,536 to 16,413), the
clock tree from 20,636 to 23,457 (1,522 to 1,745 cells), hold buffers from
2,360 to 3,669 (472 to 744 cells), the multipliers' carry-save trees from
220,674 to 225,752 and the rest of the logic from 226,086 to 228,633. The
tree grew by 223 cells and 2.3 mW; its cause was not isolated.

Build u is better than release 1.4 in energy (12.7 pJ less) and in hold at
every stage, and worse in placed cells (8,179 um2 more) and in IR drop
(0.002% more on VDD). Release 1.5 goes on only if it improves on release
1.4 in both area and energy, so release 1.4 stays the release. The flow of
build u is main's flow (commit ``355b6db``), since it meets both stage
margins at global routing; the sign-off configuration lists the two goals
that its layout misses (``signoff/pending``).
