Run 3: clock tree and the SRAM clock groups
===========================================

Each SRAM drives unknown read data just after its next rising edge, so the
registers that capture ``dout0`` must not be clocked after the macro, and
its write and address registers must not be clocked before it. The stock
tree treats the macro's ``clk0`` as one sink among 13,300 and gives no such
bound. Before the tree is built we therefore give every macro a small tree
of its own at its pin edge (``flow/cts.tcl``): a ``clkbuf_16`` root,
``clkbuf_8`` leaves over clusters of up to eight sinks for the macro and its
capture registers, and the same for the write and address registers behind
one more ``clkbuf_4``, all under dont_touch. The tree builder balances each
group's root as one sink. ``scripts/check_sram_clock.tcl`` compares the late
arrival at each ``clk0`` with these registers at both corners and fails
where a capture register is more than 0.1 ns later, or a write or address
register more than 0.1 ns earlier. On the placed design, with no tree, it
failed on every macro (capture registers up to 12 ns after their macro).

The first try put each group on one ``clkbuf_16``. The arrivals were right,
but the slew at the far registers was 518 ps at the slow corner. Leaves of 16
sinks cut along x still left 311 clock pins over the 150 ps that sign-off
allows at the typical corner, because the tap store's pins run up its west
edge. Clusters halved across their longer side until eight or fewer remain
cured the SRAM buffers, but not the tap store:

::

    FAIL slow  u_tap_store.u_store1.u_macro  clk0  4.411  capture 32 latest  4.539 (+0.127)

The tap store's capture registers (``store_word``) have an enable, which
synthesis builds as an ``a22o`` in front of the data pin. The floorplan's
pin-register placement followed only buffers and inverters from ``dout0``,
so these 32 registers were left to the placer, which put them 350 um from
their macro, and their leaf had a long wire. ``flow/place_sram_regs.tcl``
now also passes one enable gate at the pin, and places 74 registers at each
tap store macro instead of 42.

=========================== ========== ============== ================ ================
Tree                        slew slow  clock pins     worst capture    worst write or
                            (ps)       over 150 ps    after macro (ns) address before
                                       (typical)                       macro (ns)
=========================== ========== ============== ================ ================
one buffer a group          518        not measured   +0.066           0.013
leaves of 16 along x        347        311            not measured     not measured
leaves of 8, longer side    329        25             +0.101 (fail)    0.096
halved to 8 or fewer        298        5              +0.127 (fail)    0.091
same, registers at the pins 165        not measured   +0.003 (routed)  0.106 (fail)
write leaves one stage on   224        not measured   +0.000 (routed)  none; 0.18 to
                                                                       0.63 after
=========================== ========== ============== ================ ================

The first four rows are on placement estimates after the tree, the last two
on extracted wires after routing (``make check-sram-clock-routed``). The
first row also found only 14 and 12 of the tap stores' 32 capture
registers, because the check followed ``dout0`` through too few levels.

With the registers at their pins, the tree had a latency of 4.1 to 4.2 ns at
the slow corner and about 1.7 ns at the fast one, with 15 levels, and the
tree builder reported 114 ps of skew against the 150 ps bound. The extra
stage for the write and address registers puts them 0.18 to 0.63 ns after
their macro at the slow corner (0.05 to 0.23 ns at the fast one), and the
tree builder then counts 651 ps of skew, most of it this planned offset. The
latency fell to 3.1 to 3.8 ns. Timing was repaired after the SDC was read
again against the built tree, with both corners loaded: setup slack was
+0.33 to +0.41 ns and hold +0.15 ns on placement estimates. The typical
slews above come from our own session (placement estimates), not from
sign-off.
