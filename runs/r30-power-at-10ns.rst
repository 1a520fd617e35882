Run 30: release 1.4 at 10 ns, and release 1.3 built again
=========================================================

Release 1.4's layout (the DEF of run r29) was judged by sign-off's power
check alone in a scratch copy of the project whose functional SDC sets
``core_clk`` to 10 ns and whose power run takes the workload at
``+period_ns=10``; the copy was not committed. The run printed ``FIGURE
channel_msps 100.0`` and gave 286.06 mW at tt_025C_1v80, against release
1.3's 272.36 mW on its own layout (run r25), so 2,061 pJ a cycle outside
the SRAM allowance against release 1.3's 1,924. The 13.7 mW more come from
the logic gates (+6.6 mW) and the layout's buffers (+8.4 mW), which the
8 ns repair sized and added; the clock network draws 1.2 mW less. ``make
power-breakdown`` split it as the README's tables give.

``make release-1.3`` built release 1.3 from the files of commit
``54f55d3`` in ``build/release-1.3``, once. Its DEF had the SHA-256 that the
target checks, that of a clean build of the same commit (the CI run's
folder), since run r25's record gave none::

    build/release-1.3/build/flow/pasig_rxc_final.def: SHA-256 643d72195b3509a0154dbb48a4ee5678a1a34eed52e28288deb76108841ca312, release 1.3

That commit's ``make handoff`` in the same folder wrote an abstract and two
timing models equal byte for byte to the views committed at ``54f55d3``, so
the layout is release 1.3's. Its hand-off stopped at the correlation
summary, which needs that commit's own correlation runs, and its sign-off
was not run again.
