Run 9: slew margin after global route
=====================================

To clear the one slew fault of run 8, the repair after global routing
(``flow/post_global_route.tcl``) was given a slew margin of 30% and a load
margin of 20%, and the layout was built again in a separate folder. Sign-off
of electrical and slack on it (``-D flow=build/flow_eco``) still failed on
the same net::

    fail slew/func/ss_100C_1v60: 2 pins over; worst max_cap41533/A 0.8466 ns (at most 0.75), _093051_/Y 0.8447 ns (at most 0.75)
    PASS  slack        42 of 42 items passed
    figures: setup_slack_ns=0.40682 hold_slack_ns=0.10833

The margin moved the slew by 10 ps, so the repair does not see this net as
near its limit at all. The cause is the flow's own estimate of this long
net, which is about 0.25 ns below sign-off's extraction, and the margin was
taken out again. The next attempt is an ECO on the routed database that reads
sign-off's parasitics, as the ECO stage of the flow is meant to do.
