Run 2: first placement at TAPS = 9
==================================

The synthesized netlist at ``TAPS`` = 9 (89,364 cells, 967,271 um2 of cells)
was placed on the outline that 56% utilization and an aspect of 1.6 give:
a core of 3,218 x 2,016 um and a die of 3,238 x 2,031 um (6.58 mm2). Scan
flops were swapped in after the floorplan, the SRAM pin registers fixed at
their macros before global placement, and the 16 chains stitched after it.
Clocks are ideal at this stage.

The floorplan check passes all 74 items: utilization at the floorplan
55.9%, placed 59.3% without taps and fill, aspect 1.597, every macro fixed
with its halo and its top edge 0.8 to 1.5 um above a 6.9 um routing cell
boundary, chains 0 to 14 of 894 or 895 flops on ``core_clk`` and chain 15 of
620 on ``ring_clk``.

Lines from the placement report::

    tns max -12.49
    wns max -0.91
    core_clk period_min = 10.91 fmax = 91.64
    hold violation count 0

The worst path runs from the HG delay line's chirp-start bit
(``u_channel1.hg_line[223]``) through the comparison of the chirp length,
the buffer delay and the read address to
``u_channel1.u_lg_buffer.address_q[8]``: a comparator, a subtraction and the
address adder in one cycle, with the chirp-start bit fanned out to every
bit. The synthesis report shows the other slow stages: the NLMS accumulate
(shift, add, saturate and the tap write in one cycle), the tap-set select and
the acceptance gate into the FIR's first stage, the end of the FIR adder tree
and the selector's crossfade product.

The fix is in the RTL: each of these stages moves work across an existing
register where the arithmetic allows, or duplicates the high-fanout control,
without a cycle more of latency or of NLMS loop. The WNS is 0.41 ns outside
the 0.5 ns target for this stage. Nothing after detailed placement was run.
