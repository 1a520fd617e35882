Run 36: the wire estimate from the wiring around a net
======================================================

Both released layouts were built again from their commits (``make
release-1.4`` and ``make release-512-1.0`` gave their DEFs byte for byte),
and ``make wire-study`` took each net's data from them, fitted two
estimates that price a net's neighbours on one product's layout and judged
each on the other product's layout. Neither estimate is taken. The
figures below come from ``make wire-study`` on commit ``05e9b51``, which
repeated those of the first study run to the last digit.

Data
----

For each layout the study extracts every net at both corners (the kit's
maximum rules at the slow corner, its minimum rules at the fast corner),
takes the signal wires off, routes the same placement globally again with
the flow's layers, capacity cuts and slow-corner timing, prices each net
from those routes as the flow's sessions after global routing price it (one
corner a session, each from its own rules), and reads the router's capacity
and usage of every gcell on met1 to met4 from the database. The usage of a
net is the used share of capacity summed over the gcells that its guides
cover. The table has 142,189 nets for release 1.4 and 145,880 for the
derivative's release 1.0; clock nets are left out of every figure below.

Estimate over extraction of wire capacitance, median (share within 10%,
nets), by length:

================ ====== ===================== ===================== ===================== =====================
Layout           Corner under 5 um            5 to 50 um            50 to 200 um          over 200 um
================ ====== ===================== ===================== ===================== =====================
release 1.4      slow   0.967 (39.8%, 40,003) 0.997 (57.6%, 72,235) 1.007 (78.0%, 20,472) 0.995 (80.4%, 8,039)
release 1.4      fast   0.958 (41.0%)         0.992 (58.0%)         1.008 (76.5%)         0.994 (78.8%)
512 release 1.0  slow   0.961 (39.8%, 40,102) 1.002 (59.2%, 72,455) 1.012 (78.8%, 22,293) 0.995 (81.6%, 9,348)
512 release 1.0  fast   0.954 (40.8%)         0.998 (59.2%)         1.013 (76.8%)         0.997 (79.5%)
================ ====== ===================== ===================== ===================== =====================

The nets over 200 um by the usage along their route:

=============== ====== ================= ==================== ==================== ==================== ==================
Layout          Corner under 50%         50 to 70%            70 to 80%            80 to 90%            90% and over
=============== ====== ================= ==================== ==================== ==================== ==================
release 1.4     slow   1.054 (75.5%, 94) 1.016 (81.1%, 1,734) 0.993 (82.3%, 3,645) 0.978 (78.2%, 2,450) 0.979 (62.1%, 116)
release 1.4     fast   1.039 (79.8%)     1.017 (80.7%)        0.994 (80.3%)        0.975 (76.0%)        0.978 (59.5%)
512 release 1.0 slow   1.013 (81.2%, 16) 1.007 (85.5%, 1,190) 0.999 (83.9%, 4,818) 0.985 (77.8%, 3,165) 0.936 (56.6%, 159)
512 release 1.0 fast   1.018 (87.5%)     1.008 (85.1%)        1.001 (81.4%)        0.984 (75.8%)        0.935 (52.8%)
=============== ====== ================= ==================== ==================== ==================== ==================

The cause is there in the figures: the estimate prices the sparse long
nets 1 to 5% high and the crowded ones 2 to 6% low, and the share within
10% falls from over 80% to under 63% in the most crowded class. But the
trend is small beside the spread inside each class, whose 10% and 90%
points lie near 0.91 and 1.11 at every usage, and the logarithm of the ratio
correlates with the usage at -0.16 (release 1.4) and -0.11 (derivative)
only. A function of the usage can therefore move a few points at most.

The shares over 200 um are 1 to 2 points below those of runs r29 and r35
(81.7% and 80.0%, 83.8% and 81.6%), which price the flow's own guides; here
the routes are made afresh on the final placement, so that the usage is
that of the same routes.

Layer values for placement and the clock tree
---------------------------------------------

``make layer-rc`` fitted each product's placement and global-route layer
values on its own released layout (``flow/layer_rc_pasig_rxc.tcl`` and
``flow/layer_rc_pasig_rxc_512.tcl``; the values of run r10 stay in
``flow/layer_rc.tcl``). Nets over 200 um within 10% of the slow corner's
extraction, estimated from the placement:

=============== ==================== ================================
Layout          values of run r10    values fitted on the same layout
=============== ==================== ================================
release 1.4     55.1% (median 0.988) 53.6% (median 0.983)
512 release 1.0 73.8% (median 0.998) 74.5% (median 0.998)
=============== ==================== ================================

The refit moves each layer's capacitance by at most 7% and leaves the
placement figure within 1.5 points, so the old values still describe both
outlines. Each configuration names its layer values (``LAYER_RC``); both
keep run r10's until a new release takes its own.

The router's crowding factors
-----------------------------

The router's help gives its crowding setting two factors, for a lone and
for a crowded wire, says that global-route estimates without rules ignore
them and that a layer value marked as fitted keeps the rules in force; it
does not say how a wire's neighbours are counted. On release 1.4's global
routes the opposite holds, as in runs r18 to r35: factors of 0.5 and 1.5
left the rules-based estimate byte for byte the same (+0.291 ns of setup),
the fitted mark was refused as having no effect, and the same factors moved
the estimate from layer values from -0.302 to +0.102 ns (the commands are
in ``tools/README.rst``). With those factors each net's capacitance fell to
between 0.74 and 0.92 of its value without them, and the share rose with
the usage along the route (median 0.79 at 30 to 50% usage, 0.87 at 90% and
over), so the router counts the neighbours from its gcell usage. The estimate is affine in each
layer's capacitance and the two factors: unit estimates of each layer
foretold an estimate with four other sets of values within 0.0007% on every
net, so method A was fitted from these unit estimates.

Method A, the router's layer values with the factors, was fitted at each
corner: each layer's capacitance and one crowded factor for all layers (the
lone factor stays 1, since only the ratio is free beside the capacitance),
by least squares on the ratio weighted towards its logarithm, each length
class weighing the same; each layer's resistance, with the vias folded in,
by least squares on the extracted resistance. Method B scales each net's
rules-based estimate by exp(k0 + k1 u), u the usage along its route,
fitted at each corner on the nets over 200 um.

======================== ====== ========================================= ================
Fitted on                Corner Method A: C met1 to met4 (pF/um), crowded Method B: k0, k1
======================== ====== ========================================= ================
512 release 1.0, for 1.4 slow   1.812e-4 1.315e-4 1.614e-4 1.479e-4, 1.52 -0.101, 0.133
512 release 1.0, for 1.4 fast   1.424e-4 1.032e-4 1.283e-4 1.182e-4, 1.50 -0.113, 0.147
release 1.4, for 512     slow   1.657e-4 1.238e-4 1.482e-4 1.401e-4, 1.74 -0.120, 0.159
release 1.4, for 512     fast   1.332e-4 0.994e-4 1.207e-4 1.145e-4, 1.65 -0.123, 0.164
======================== ====== ========================================= ================

Held out
--------

Each method is judged on the product whose layout it did not see. The
endpoint columns compare each near-critical endpoint's slack on the global
routes with its sign-off slack (sign-off's own extraction, timed by
OpenROAD as sign-off times it): setup at the slow corner for the endpoints
under 1.0 ns at sign-off (6,772 on release 1.4, 6,666 on the derivative),
hold at the fast corner for those under 0.3 ns (12,159 and 12,668). Mean
and spread are of global route less sign-off; the WNS gap is the slow
corner's.

============ ====== ====== ================ ============================= ================= =========
Judged on    Corner Method Over 200 um      Medians, under 5 / 5-50 /     Endpoints, mean   WNS gap
                           within 10%       50-200 / over 200 um          and spread (ns)   (ns)
============ ====== ====== ================ ============================= ================= =========
release 1.4  slow   rules  6,465 (80.4%)    0.967 0.997 1.007 0.995       -0.1232, 0.0584   -0.129
release 1.4  slow   A      5,279 (65.7%)    1.041 1.046 1.006 0.986       -0.1707, 0.0893   -0.536
release 1.4  slow   B      6,531 (81.2%)    0.965 0.993 1.005 0.993       -0.1255, 0.0584   -0.121
release 1.4  fast   rules  6,335 (78.8%)    0.958 0.992 1.008 0.994       +0.0045, 0.0096
release 1.4  fast   A      5,563 (69.2%)    1.038 1.046 1.010 0.986       +0.0055, 0.0095
release 1.4  fast   B      6,407 (79.7%)    0.955 0.987 1.004 0.990       +0.0043, 0.0103
512 1.0      slow   rules  7,627 (81.6%)    0.961 1.002 1.012 0.995       -0.1137, 0.0562   -0.087
512 1.0      slow   A      7,207 (77.1%)    1.022 1.030 1.009 0.987       -0.1364, 0.0809   -0.154
512 1.0      slow   B      7,693 (82.3%)    0.962 1.002 1.014 0.996       -0.1152, 0.0547   -0.089
512 1.0      fast   rules  7,434 (79.5%)    0.954 0.998 1.013 0.997       +0.0051, 0.0079
512 1.0      fast   A      7,316 (78.3%)    1.022 1.034 1.012 0.986       +0.0048, 0.0082
512 1.0      fast   B      7,477 (80.0%)    0.954 0.999 1.016 0.998       +0.0052, 0.0082
============ ====== ====== ================ ============================= ================= =========

Method A prices fewer long nets within 10% than the rules at every corner
of both products (by 1 to 15 points), prices the short nets 2 to 5% high,
moves the endpoints' setup mean further from sign-off and widens their
spread by up to half, and reads the worst path 0.54 ns under sign-off on
release 1.4, beyond the 0.3 ns limit. It fails two to four of the five
conditions at each corner and is not taken.

Method B prices 43 to 72 more long nets within 10% than the rules (0.5 to
0.9 points) and keeps every class's median within 5%, but it fails the
endpoint condition on both products: the setup mean moves 1.5 to 2.3 ps
further from sign-off on both, and the hold spread widens by 0.3 to 0.7 ps
on both. It is also the only method that the router could not carry: its
repairs re-estimate nets from the rules alone, its crowding factors do not
act on that estimate, and it has no command that scales one net's
estimate, so B could only be applied between steps, which the plan rules
out. B is not taken.

With neither method taken, the flow keeps the rules-based estimate from
global routing on, each corner in its own session, and the flow-correlation
target stays missed (``signoff/pending``, ``rc_correlation``). Neither
reaches 90% on any layout, held out or not; on its own fitting layout B
reaches 81.2% and 79.8% (release 1.4) and 82.2% and 80.1% (derivative).

Stage margins
-------------

No method was taken, so the global-route margin of 0.3 ns stands, with the
power session's figures derived from it. The study gives the figures that a
restatement would need: on the near-critical endpoints, the global route
read setup at most 0.077 ns (release 1.4) and 0.094 ns (derivative) more
optimistic than sign-off, and 0.12 ns more pessimistic on average.

Not done
--------

The endpoints were timed on the released layouts' own placement; no layout
was built with either method, since neither was taken. The figures above
come from a global route made afresh, not from the flow's guides.
