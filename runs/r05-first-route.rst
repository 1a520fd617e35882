Run 5: first routed layout and its sign-off
===========================================

The layout of runs 3 and 4, with the tap stores' capture registers at their
pins, went from placement to GDS in about six minutes on six threads: clock
tree, repair against the SDC read again after the tree, global routing with
166 to 191 tracks of overflow left at the mouth of the gap between the
channels, antenna repair with a 30% margin, detailed routing with no
violation, filler cells and the GDS with its pins copied from datatype 16 to
20. Sign-off then read the final DEF, which the router wrote from its own
database, and the GDS. The whole run took about an hour with eight jobs.

Lines from the report::

    PASS  slack        42 of 42 items passed, 931 s
    PASS  clocks       16 of 16 items passed, 1550 s
    PASS  routing      5 of 5 items passed, 2140 s
    FAIL  structure    5 of 6 items passed, 135 s
            fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    FAIL  electrical   17 of 19 items passed, 925 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf46668/A 1.156 ns (at most 0.75), _093051_/Y 1.155 ns (at most 0.75)
    FAIL  mutants      2 of 3 items passed, 1928 s
            fail pending/*: nothing fails under the pending row pasig_rxc:mutants: remove the row

The structure fault comes from scan stitching, which left the RTL's tie
cell on a net named like the scan output it no longer drove. The slew fault
is a buffer that antenna repair put on a long net after the last repair of
slew. Both are mended in run 6. The mutants row in the pending list was
stale, since all mutants are now caught, and was removed. Our own SRAM check
failed this layout on one macro, whose write registers came 0.106 ns before
it (``u_channel0.u_lg_buffer.bank[1]``), which run 6 also mends.

DRC (4,534 s) and LVS passed, as did slack, clocks, routing, antenna,
power and IR drop. Sign-off gave setup slack +0.613 ns and hold +0.108 ns
(the router's own extraction gave +0.506 and +0.055), 301 mW and
1,252,600 um2 of cells. The verdict was ``SIGNOFF FAIL`` on mutants,
structure, electrical and record, the last because ``runs/signoff.csv``
has no row yet. Density was not checked, since the layout has filler cells
but no metal fill.

Run 6 was then copied into ``build/flow``, and ``--only structure`` passed
on it, so that row left the pending list.
