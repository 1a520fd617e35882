Run 6: second routed layout
===========================

The first routed layout (run 5) left four faults that the layout could mend:
the tap store's capture registers far from their macros, write and address
registers up to 0.106 ns before their macro, two pins over the slew limit
behind an antenna repair buffer, and 16 scan outputs with two drivers. This
run mends them, on the RTL of the time, in a build folder of its own
(``build/flow_next``) so that the sign-off of run 5 could go on.

- ``flow/place_sram_regs.tcl`` places the tap stores' capture registers at
  their pins (see run 3).
- ``flow/cts.tcl`` clocks the write and address registers one buffer stage
  after their macro, and gives the macro's ``clk0`` a ``clkbuf_4`` leaf of
  its own at the pin, which lies on the macro's side, away from the capture
  registers. That leaf had 190 ps of slew at the typical corner while it was
  shared with eight registers.
- ``flow/post_global_route.tcl`` repairs slew and load once more after the
  antenna repair, which splits long nets with buffers:
  ``antbuf46668/A 1.156 ns (at most 0.75)`` in run 5.
- ``flow/scan_stitch.tcl`` removes the tie cell that held each scan output
  low in the RTL. After stitching it was left on a net that kept the port's
  name, which a netlist written from the layout read as a second driver of
  ``scan_out[0]`` and the rest.

The SRAM check on the routed layout, slow corner::

    ok   slow  u_channel1.u_lg_buffer.bank\[0\].u_sram.u_macro  clk0  3.361  capture 32 latest  3.415 (+0.054)
    sram clock check: no capture register later and no write or address register earlier than its macro by over 0.1 ns

=============================== ============ ============
Figure                          run 5        run 6
=============================== ============ ============
global route overflow (tracks)  191          166
router DRC                      0            0
setup WNS, router (ns)          +0.506       +0.365
hold WNS, router (ns)           +0.055       +0.121
capture after macro, worst (ns) +0.003       +0.054
write before macro, worst (ns)  0.106        none (0.108 after at least)
clock pins over 150 ps, typical 0            0
standard cell area (um2)        1,313,217    1,320,480
=============================== ============ ============

The router's slack comes from its own extraction with the maximum rules at
both corners. The capture registers now trail their macro by 35 to 54 ps at
the slow corner, where they were level in the run before the macro had a leaf
of its own; that is inside the 0.1 ns bound and buys the sharp edge at
``clk0``. The write and address registers come 0.11 to 0.72 ns after their
macro, which costs hold buffers on their inputs and leaves the macros' setup
with 9 ns to spare. What this layout reaches at sign-off is in the runs
table.
