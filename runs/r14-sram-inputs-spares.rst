Run 14: buffers at the SRAM inputs, and spare cells
====================================================

The worst slew of run 10 was an SRAM address pin at 0.410 ns at the slow
corner, while the macros' views are characterized to 0.04 ns of input slew.
The block also carried no spare cells for metal-only fixes. Both are placed
by two hooks around the repair step of placement, ``flow/sram_inputs.tcl``
(before it) and ``flow/spares.tcl`` (after it).

SRAM inputs
-----------

We traced the slow pins on the run 10 layout. The switching SRAM inputs were
driven straight from their write and address registers, ``sdfrtp_1``, the
weakest scan flop, 20 to 30 um from the pin, and each such output also
carried the next scan input or the other bank's pin. A few pins hung on
repair buffers 130 to 200 um away (``load_slew29662`` at 198 um gave
0.38 ns). The worst was ``u_channel0.u_lg_buffer.bank[1]...u_macro/addr0[0]``
at 0.410 ns in sign-off.

Each switching SRAM input (address, data in, chip select and write enable)
now gets a ``buf_4`` named ``sram_in_*`` on the free site nearest the pin,
within 32 um, placed FIRM so that legalization moves the other cells round
it. The buffer and its net to the pin are dont_touch, so no repair removes
or resizes it or puts a cell between it and the pin, and hold buffers go in
ahead of it. The 146 inputs that a tie cell drives (every ``wmask0`` bit,
88 ``addr1`` bits, every ``csb1`` and eight ``csb0``) never switch and get no
buffer, so 420 buffers were placed, at a median of 16.7 um and at most 28 um
from their pins.

The buffer adds one stage between the write and address registers and their
macro, so the clock tree's search for them (``flow/cts.tcl``) and the SRAM
clock check now look five levels back in place of three. With three, 38 of
the 286 registers fell out of their macros' clock groups.

The timer takes ``set_max_transition`` only on the design, ports and clocks,
so the SDC cannot hold the SRAM pins apart. The flow's run-time Liberty of
the SRAMs now sets 0.15 ns on every input (``flow/platform.py``), which the
repairs take as the pins' limit, and ``make check-route`` fails where the
routed layout exceeds it (``sram_input_slew_ns`` in its report).
``[[timing.macro_pin]]`` gives the figure and the reason. Sign-off itself
still holds those pins to the design limit of 0.75 ns.

Spare cells
-----------

A cluster holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one
``mux2_2``, one ``buf_2`` and one ``dfrtp_2``, with one ``conb_1`` whose low
output ties every input. Outputs are open, and every instance is named
``spare_<cluster>_<n>``. The spare gates come to 1% of the cells placed at
that step, 125 clusters, which are shared over a grid of 12 by 8 tiles in
proportion to each tile's cells and aimed at the centre of their share of
the tile's cells. Clusters keep 40 um from every macro, out of the rows of
SRAM registers and pin buffers. An earlier trial without that distance left
23 nets in the channel between two SRAMs routed at two to five times their
span. Every spare but the flop is dont_touch. The flops are left free,
since a dont_touch flop stops the clock tree builder.

Results
-------

The hooks were developed on builds that also carried changes of runs r12
and r13 from the working tree, so the design-wide figures of those builds
cannot be credited to the hooks alone. Sign-off's electrical and slack
checks ran on the last of them (``--only electrical,slack``), and passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed

=============================================== ============= =============
Figure                                          run r10       last trial
=============================================== ============= =============
worst SRAM address slew, slow corner (sign-off) 0.410 ns      0.091 ns
worst SRAM input slew, slow corner              0.433 ns      0.103 ns
SRAM input setup slack, slow corner             7.19 ns       6.89 ns
SRAM input hold slack, fast corner              0.32 ns       0.33 ns
spare clusters, spare gates and tie cells       0             125, 1,125
=============================================== ============= =============

The equivalence check, the scan shift through all 16 chains, the SRAM clock
check and sign-off's ``constrained`` check passed on that build with the
spares in place. The spare flops' tied clock pins show as 125 unclocked
register pins in ``check_setup``, which ``constrained`` accepts.

Not checked
-----------

- The pin slew figures of the layout of record are those of run r15.
- The tied SRAM inputs have no buffer. They carry a constant.
- No metal-only fix was tried on the spares.
