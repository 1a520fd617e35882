Run 26: release 1.2 built and signed off from its commit
========================================================

Release 1.3 leaves the metal-only revision of release 1.2 out of the tree,
so release 1.2 is built from its own commit. ``make release-1.2`` wrote the
files of commit ``7830957`` to ``build/release-1.2``, gave it the release
1.1 folder that ``make release-1.1`` builds from commit ``0014aab`` (its DEF
had the SHA-256 of run r20), and ran that commit's ``make def gds``. The
DEF had the SHA-256 of run r22::

    build/release-1.2/build/flow/pasig_rxc_final.def: SHA-256 5502bc50bcbd908813302a2f1c0c7d2a7d9c4cee41c2bc1c589c20112f5a15d8, release 1.2

The build took under 3 minutes on top of release 1.1's. Then ``make -C
build/release-1.2 signoff`` ran that commit's sign-off and checks:

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 543 s
    PASS  drc          3 of 3 items passed, 2684 s
    figures: ... synth_cells=88279 ... power_mw=303.62 period_ns=10 setup_slack_ns=0.76059
             hold_slack_ns=0.11588 timed_endpoints=70774 exceptions=12 excepted_endpoints=1282
    SIGNOFF PASS pasig_rxc: 31 passed; not applicable: lock, levels, faults

Every figure equals run r22's. The lock check had nothing to compare,
since the release folder lies inside the build folder, where the lock is
out of reach; in run r22 it passed. The project's checks after it passed
(16 chains shift, no control output unknown from reset, equivalence, the
SRAM clock check) but the wire-capacitance correlation (82.5% and 81.7%,
as listed), so ``make`` ended with exit 2, as in run r22.

Release 1.1's own sign-off in ``build/release-1.1`` was not run again.
