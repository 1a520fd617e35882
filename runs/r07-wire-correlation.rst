Run 7: wire correlation and fitted layer values
===============================================

The routed database of run r05, written at 23:09 on 23 December
(``6_1_fill.odb``, SHA-256 beginning ``f983e96e``) was extracted with the
kit's calibre maximum rules, the rules of the slow corner. Its global routes
were priced with the platform's layer values, as the flow prices them, and
compared net by net with the extraction. Clock nets are left out. The same
comparison on the placed database of 22:38, routed in a scratch copy, gave
66.7% within 10%.

``make rc-correlation`` and ``make layer-rc`` repeat it on the newest database.

Correlation
-----------

============================================ ============ ==========
Nets over 200 um (6,419)                     platform     fitted
============================================ ============ ==========
estimate over extraction, median             1.037        0.982
10% and 90% points                           0.914, 1.205 0.877, 1.139
within 10% of extraction                     63.8%        67.9%
target                                       90%          90%
============================================ ============ ==========

The check fails with either set of values. The per-layer values move the
median but not the spread, which comes from the lengths. Over the same nets
the global route is 14% longer than the detailed route at the median, 32%
longer at the 90% point, and within 10% of it for only 33% of the nets. No
choice of one value a layer can bring that to 90%. A fit over the long nets
alone reached 68.5%. The estimate of length at global route has to improve
first, which is a setting of the router and not of the technology set-up.

Fitted values
-------------

The fit is a least-squares solution over 49,017 signal nets of 20 um and
more. Capacitance is fitted against the length that each net has on each
layer in the global route, so that the values make the flow's estimate meet
extraction on average. Resistance is fitted against the routed lengths and
vias, and matches the kit's rules to 0.2%.

====== ========== ========== =============== =============== ============ ============
Layer  routed mm  global mm  C fitted fF/um  C platform      R fitted     R platform
                                                             ohm/um       ohm/um
====== ========== ========== =============== =============== ============ ============
met1   1,515.7    1,642.6    0.1773          0.1903          1.662        1.665
met2   1,456.2    1,941.7    0.1662          0.1884          1.662        1.665
met3   1,320.2    1,731.6    0.1814          0.1768          0.2332       0.2322
met4   821.8      665.4      0.1673          0.1771          0.2324       0.2322
====== ========== ========== =============== =============== ============ ============

The capacitance fit has an R2 of 0.976 and a median error of 7.0% a net. The
fitted via resistances are 9.17 (mcon), 4.20 (via), 3.23 (via2) and 0.39
(via3) ohm, against the platform's 9.25, 4.50, 3.37 and 0.38.

The values are written as ``set_layer_rc -corner slow`` lines to
``build/checks/rc/layer_rc.tcl``. They set the flow's estimate only, when a
stage sources them after the platform's ``setRC.tcl``. The extraction rules
and the technology set-up stay as the kit gives them, so sign-off is not
affected. The fitted capacitance is lower than the platform's on met1, met2
and met4, so with these values the flow sees less wire load than before.
The global-route setup slack of this database (slow corner alone) rises from
0.299 ns with the platform's values to 0.347 ns with the fitted ones. They are
not yet read by the flow.

Not checked
-----------

- The fast corner was not fitted. Its values stay the platform's, from the
  calibre minimum rules.
- The clock nets were not compared, since the estimate prices the tree apart.

Run 10 corrects the reading above. Fitted on the routed lengths themselves,
one figure a layer still places only 60% of the long nets within 10%, so the
spread comes from the capacitance per um, which follows the neighbouring
wires, more than from the lengths.
