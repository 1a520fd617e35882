Run 8: whole sign-off of the second routed layout
=================================================

The layout of run 6 was built again from the committed files (``make final
def gds``, synthesis to GDS in about six minutes on six threads) and the whole
sign-off ran on it with ``--record``, alone on eight threads, in 77 minutes.
It ends ``SIGNOFF FAIL``: 28 checks pass and electrical fails on one net.

::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst max_cap41533/A 0.8571 ns (at most 0.75), _093051_/Y 0.855 ns (at most 0.75)
    SIGNOFF FAIL pasig_rxc (not signed off): 28 passed; failed: electrical

The structure and the other slew faults of run 5 are gone. The one left is an
``inv_2`` (``_093051_``) whose output runs about 550 um to a buffer that the
repair put in for load. The flow's final report reads a worst slew slack of
+0.15 ns over the whole design, so its own extraction puts this pin near
0.60 ns, where sign-off's reads 0.86 ns.

============================== ============= =============
Figure                         run 5         run 8
============================== ============= =============
setup slack, slow (ns)         +0.613        +0.458
hold slack, fast (ns)          +0.108        +0.111
clock skew (ns)                —             0.826
clock latency (ns)             —             3.60
cell area without fill (um2)   1,252,600     1,259,880
utilization with taps (%)      —             61.3
power, workload (mW)           301.4         301.7
IR drop (% of supply)          —             0.054
failing checks                 4             1
============================== ============= =============

Notes on what the figures rest on:

- Every path that touches an SRAM is timed on the kit's typical view, derated
  by 10%, so those slacks are estimates.
- The IR drop is fed over all 74 met5 supply pins of each rail, with no
  bumps given, so 0.054% says little about a chip. Real feed points are
  still to be given.
- DRC leaves out density, and DRC and LVS take the SRAMs as black boxes.
- The clock skew of 0.83 ns includes the planned offset of the SRAM write and
  address registers behind their macros. Sign-off's clock and port-skew
  checks pass.

Global-route WNS was 0.230 ns against a sign-off WNS of 0.458 ns, a gap of
0.228 ns inside the 0.3 ns limit (``make wns-correlation``).
