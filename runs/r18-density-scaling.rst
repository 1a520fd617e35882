Run 18: the router's density scaling at the slow corner
=======================================================

Cause
-----

The rules-based estimate of the global routes prices the sparsest quarter
of the long nets high and the densest quarter low (run r12: medians of
1.039 and 0.951 of extraction), and those two quarters hold most of the
nets outside 10%. The router can scale a layer's value between a lone and a
crowded wire, by two factors (its command and options are in
``tools/README.rst``, section "Density scaling"). Run r12 saw that
scaling act in a session of one corner only. With the slow corner now in a
session of its own (run r17), the plan was to derive one pair of factors
from the release layout's data and confirm it with one build.

What the router does
--------------------

Before deriving a value, we checked that the scaling acts on the estimate
that the flow times with. Each probe is one session of the slow corner on
the routed database of release 1.0 (run r16), estimating its global routes
and writing the SPEF, which was then compared byte for byte with the same
session without factors:

=========================================================== ================= =================
Set-up of the probe session                                 SPEF against none WNS (ns)
=========================================================== ================= =================
maximum rules, no factors                                   --                +0.527
rules, then factors 1 (lone) and 2 (crowded) on met1-met4   identical         +0.527
rules, then factors 2 and 1                                 identical         +0.527
factors 1 and 2 set before the rules are read               identical         +0.527
factors 1 and 2 marked as fitted, before and after the      identical         +0.527
rules
factors 1 and 2 with the fitted layer values, marked as     identical         +0.527
fitted, after the rules
fitted layer values, no rules, no factors                   --                +0.322
fitted layer values, no rules, factors 1 and 2              changed           -0.872
=========================================================== ================= =================

Layer values that are not marked as fitted end the rules when given after
them (the layer values then price the routes, with or without factors), so
the rules and the scaling cannot stand together. The router printed no
message in any of these sessions. Its own help says that estimates without
rules ignore the factors; what we see is the reverse: the estimate from the
rules ignores them, and the estimate from layer values takes them.

``make crowding-probe`` (``tools/crowding_probe.sh``) repeats the decisive
pair on the newest database. On the layout of commit ``e9a0933``::

    max_none: wns_ns 0.6361
    max_12: wns_ns 0.6361
    rules max: crowding factors 1 2 leave the estimate byte for byte as it was
    none_none: wns_ns 0.1303
    none_12: wns_ns -1.1006
    rules none: crowding factors 1 2 change the estimate

With the layer values, the response to the factors is not a simple blend:
on the long nets of release 1.0, factors of 1 and 2 raised the estimate by
a median factor of 1.307, 2 and 1 by 1.417 (10% to 90%: 1.185 to 1.746)
and 1 and 3 by 1.706.

Decision
--------

No pair of factors changes the rules-based estimate, so none was derived and
no confirming build was made. The scaling acts only on the layer values,
whose estimate reached 52.9% to 58.2% of the long nets within 10% (runs r12,
r13, r15) against 82.5% from the rules, and which priced short global
routes at up to 2.4 times their extraction (run r15). Leaving the rules for
the layer values to use the scaling was not tried: it would give up the
method that holds the global route within 0.3 ns of sign-off.

The item stands in ``signoff/pending`` as a ``tool:`` row
(``grt_density_scaling``), with this evidence. The wire-capacitance target
stays open at both corners (run r17: 82.5% slow, 81.6% fast).

Not checked
-----------

- The router's other option of the rules file, for widened wires, was not
  tried; its help speaks of wire widths, not of density.
- The probes ran on the slow corner only. The fast corner's estimate from
  the minimum rules was measured in run r17 without factors.
