Run 1: trial synthesis and the choice of TAPS
=============================================

The whole RTL was synthesized at the slow corner (ss, 1.60 V, 100 C) with a
10 ns clock, flat, with registers kept as the RTL writes them, for every
value of ``TAPS`` that decides the size. The counts include the ten SRAM
macros. The cell area leaves out the macros' 2,657,733 um2.

===== ======= ========== ============== =======================
TAPS  cells   registers  cell area um2  estimated slack (ns)
===== ======= ========== ============== =======================
4     56,286  9,883      621,961        0.03
6     68,823  11,547     756,464        0.09
8     81,701  13,223     889,094        —
9     89,429  14,037     968,049        0.10
10    94,533  14,887     1,025,846      0.10
===== ======= ========== ============== =======================

Each tap adds about 6,300 cells for both channels, against the plan's 7,800.
The count nearest 90,000 is that of ``TAPS`` = 9, so the top's default is 9.
``D_REF`` stays 4, so the latency constant stays 16 cycles, and the step clamp
``S_MIN`` is 0.

The slack column is synthesis' own estimate of the layout, not a placed
figure. At ``TAPS`` = 9 its latest path ends in the NLMS update product
(``u_channel1.u_nlms.product``), at 4 in the window power and at 6 and 10 in
the FIR adder tree.

At ``TAPS`` = 9 one register of the FIR's imaginary adder tree
(``imag_tree_q[32]``) drives 332 register data pins. Synthesis leaves its
buffering to the layout, and the RTL should split it if placement shows the
net on a failing path.

The testbench's eight runs pass bit for bit against the model at ``TAPS`` = 9
after the cases were generated again for it.
