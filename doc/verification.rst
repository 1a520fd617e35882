Verification notes
==================

The top-level testbench is written from the specification and compares
every FFT output bit and every returned ring frame with the expected files
that ``tests/gen_cases.py`` writes from the reference model. Its twelve runs
take about 9 s in the sign-off's simulator. Twelve is the most that sign-off
takes, so path hold is tested in a section of its own at the end of
``clipping`` rather than in a run of its own. ``make test`` also runs them in
the four-state simulator, where the NLMS loop assertion in ``rxc_nlms`` is
evaluated on every update.

Surviving mutants
-----------------

The sign-off's mutation check catches 28 of 30 mutants over all modules and
passes its bar. Each survivor was built as a broken copy of the RTL, and every
run passed on it. None can change an output, for these reasons.

============================================ ==============================================
Mutant                                       Why no input shows it
============================================ ==============================================
``rxc_tap_bank``: ``set_valid[drain_set]``   A drained set is valid whenever a save is
stuck at 1 in the save                       due, because a save follows only an armed
                                             swap of the set that was active.
``rxc_tap_bank``: channel 1's set stays      The stale set holds exactly the rounded words
valid after its write-back                   just saved, ring reads and writes treat set
                                             and store alike, and the next prefetch into
                                             it reloads it from the store.
============================================ ==============================================

Checks that were tried on broken inputs
---------------------------------------

- The burst case of ``clipping`` fails with the power-doubling check of the
  NLMS update taken out, and so does ``workload``.
- The path hold case of ``clipping`` fails where path mode 3 is decided as
  automatic, with 1,324 and 1,067 output mismatches on the two channels and
  wrong status reads. On the ID register of revision 1, ``clipping`` and the
  three reset runs that read ID fail.
- The four-tap unit test (``tests/unit``) diverges without the step clamp.
- The loop assertion fires on a copy whose FIR is one stage shorter.
- The floorplan, route, SRAM clock, scan, four-state, equivalence and
  correlation checks each fail on a bad input (``make verify-selftest`` and
  the case under ``tests/cases``).

Runs of mended faults
---------------------

Faults found in the RTL after the locked set was written each have a run in
a set of their own, which the case generator writes with ``--set fixes`` at
8 ns for each product (``tests/cases/fixes`` and ``tests/cases/fixes_512``).
The locked testbench runs them unchanged (``make bench-fixes``, in ``make
test``), and ``make cases-check`` holds both sets to the generator. Each run
fails on the RTL before its mend (run r41).

============================ ======================================================
Run                          What it drives
============================ ======================================================
``fir_wrap``                 taps of -32768 - 32768j against LG samples of
                             -2048 - 2048j, every fourth and then every sixteenth
                             sample, so that one tap's imaginary sum reaches +2^27
``config_at_chirp_start``    one write after a ring reset that changes every
                             field, with the next chirp start 7 to 23 core cycles
                             after the ring edge that takes its data word, one
                             trial a cycle around the core's capture
``ring_reset_tap_command``   a ring reset in mid-chirp at ``L`` 97, then register
                             reads, a tap address and data, and ``TAP_CMD`` 2
``tap_rdata_core_reset``     a read command's result read back during and after a
                             core reset
============================ ======================================================

In ``config_at_chirp_start`` the generator places each chirp start against
the exact cycle in which the core captures the write, which it derives from
the ring timing that it models, and it refuses a write whose capture it
cannot place. Moved one cycle either way, that cycle made the run fail on the
mended RTL as well. The run is also part of the four-tap unit test.

Crossing resets
---------------

A reset of one domain reaches the other domain's end of each crossing at an
edge of that end's clock, and the words in flight have no reset, so the
receiving end takes a whole transfer or none of it. A sending end toggles
its request an edge after it loads the words, and its own reset cancels
that toggle. A simulation without delays clears every flop in the same
instant and cannot show the races, so ``tb/rxc_link_reset_tb.sv`` forces
reset copies late and places a reset just before the edge where a crossing
loads. ``make bench-link-reset`` runs it for either product in about a
minute, and ``make test`` runs it too. Its first run takes the other
domain's reset:

- Delays of 0.05 to 2.4 ns on the receiving end's copy, with the tap store's
  copy twice as late as the crossing end's.
- Resets 0.12 to 3.5 ns before the loading edge and before the edges a period
  either side of it, 126 trials at each of three edges: the core's take of
  ``MU_SHIFT`` 7 after ``CHIRP_LEN`` 256 and ``CTRL`` 0x0009, a tap bank's
  accept of a write, and the ring end's take of the report that completes a
  read.
- The core's configuration must be the one from before or after the take,
  the job must start on the command's own bank, profile, slot and data, and
  ``TAP_RDATA_I`` must read the previous or the new result.

Its second run (``+sender``) takes each sending end's own reset at the edge
where that end loads its words, with a core edge 0.02 ns after each ring
edge:

- The sending end's own reset and link reset 0.1 to 2.4 ns late, the
  receiving end's link synchronizer sampling the pin 0 to 2.4 ns late, and
  the reset 0.05 to 3.5 ns before the loading edge and the edge after it,
  168 trials for each direction.
- Where the reset falls before the loading edge, the words whose load
  enables see it at once keep their old values: the low six bits of ``L``
  and the fields of ``CTRL`` in the ring end's send after ``CHIRP_LEN`` 127,
  ``CTRL`` 0x0016 and ``CHIRP_LEN`` 192, and the low byte of each half of the
  read result in the core end's report of a read.
- The core must hold ``L`` 127 or ``L`` 192 with the ``CTRL`` of the same
  transfer, a later write of ``CHIRP_LEN`` must reach it, and
  ``TAP_RDATA_I`` must read the previous or the new result.

The testbench also checks that each forced copy follows its synchronizer by
its delay. It fails where the words in flight are cleared with the link
reset, where an end takes the other domain's reset asynchronously, or where
a sending end's own reset can clear or toggle its request while the words
load. The status trials pass on the RTL without ``send_armed`` as well,
because a report is loaded two to three core cycles after a ring edge, so
the ring end samples it 16 ns or more later, after its link synchronizer
has caught the reset.

Crossing latency
----------------

The interface's time bounds follow from the crossings' latencies.
``make crossing-latency`` runs the same testbench with ``+latency`` over 29
ring_clk phases and three seeds at core periods of 8 and 10 ns. Where a
synchronizer's input changed within 1 ns before its edge, its first flop
keeps the old value at random, as if it resolved a cycle late. The largest
figures of run r43, in ``ring_clk`` cycles:

============================================== ============ ============ ============ ============
Figure                                         release 1.8  release 1.8  now          now
                                               8 ns         10 ns        8 ns         10 ns
============================================== ============ ============ ============ ============
configuration data word to the core's capture  4.62         4.77         5.62         5.77
tap write data word to ``TAP_STATUS`` bit 0    12.00        12.00        12.00        16.00
clear, with no swap waiting
``core_rst_n`` rising to the ring end's ready  10.99        10.99        10.99        13.96
age of the ring end's status copy              5.60         5.49         5.60         7.27
============================================== ============ ============ ============ ============

The configuration takes one ``ring_clk`` cycle more, for its send's
``send_armed`` stage. A report takes one ``core_clk`` cycle more, which at
10 ns can push its toggle past a ring edge, so a status transfer then takes
four ring cycles instead of three. Each bound of the interface grew by the
largest growth seen, rounded up: 9 cycles for a configuration write, 36 for
``TAP_STATUS`` bit 0, 21 for ready and 10 for the age of a status copy (8,
32, 18 and 8 in release 1.8). The figures are the largest of 174 runs, not
a proof of the worst case. The derivative gives the same figures
(``make crossing-latency-512``). A runt
clock from an enable cleared at a gate's edge needs delays in the gates and is
left to timing analysis of the reset paths.

Scan capture
------------

``make scan-capture`` runs a load, a capture and an unload of every scan
register of the routed netlist in the four-state simulator, as the tester
applies them. The chains are loaded at 40 ns with both clocks, ``scan_en``
falls 10 ns after the last load edge, and one clock pulses once or twice
while the other stays low. ``scan_en`` rises 50 ns after the last capture
edge, and the chains are unloaded. ``test_mode`` and both resets stay high,
and the inputs hold random values through the capture. The reference is the
synthesized netlist before scan insertion. It takes the same load through a
mux in front of each register's D at the last load edge, sees the same
capture edges, and its registers are read directly. Every routed scan flop
must have exactly one register of the same name there.

The SRAMs are shells with unknown read outputs in both netlists. After one
pulse the registers whose D reads a macro output are not compared, and after
two also those that read one of them. Both lists are taken from the routed
netlist and must match the reference's. A compared register that comes out
unknown fails the check, so a register missing from the lists would show.
The spare flops are on no chain and are not compared.

The lists come out the same in both products. The 304 registers that read a
macro are the read-capture registers of the two chirp buffers of each
channel and the store words of the two tap banks, and the 1,574 behind them
are in the chirp buffers, the NLMS taps and current word, the selectors and
the tap store's result. The spare flops number 141 (142 in the derivative).

========== ====== ================== ================== ==========
Clock      Pulses Compared           Changed            Mismatches
                  (full, derivative) (full, derivative)
========== ====== ================== ================== ==========
core_clk   1      13,774, 13,756     5,173, 5,119       0, 0
core_clk   2      12,200, 12,182     5,301, 5,033       0, 0
ring_clk   1      13,774, 13,756     102, 38            0, 0
ring_clk   2      12,200, 12,182     182, 78            0, 0
========== ====== ================== ================== ==========

A register is counted as changed where its captured value differs from the
loaded one, and a pattern in which none changes fails. The simulator builds
and runs both netlists in 3 to 4 s, and the check takes 23 to 30 s with the
netlist reading. ``make scan-capture`` takes 3.5 minutes (4.4 for the
derivative), because it first runs the chain trace and the scan shift check.
With the gate before ``u_channel0.clear_pad_1`` turned from ``and2`` into
``nand2``, the check fails in both core patterns (``make verify-selftest``).

The check does not cover timing. Gates have no delay and flops 1 ns, so
hold and setup in capture, the crossings and the resets switching are left
to timing analysis, which does not yet run this mode. Neither does it cover
the macros themselves or the primary outputs, and four random patterns
exercise only part of each register's logic. Equivalence with the RTL
covers that logic in ``func`` mode. No lockup latches are in either
netlist, because every chain keeps to one clock.

The derivative's case set
-------------------------

Pasig-RXC-512 runs the locked testbench on a case set of its own, which
``tests/gen_cases.py --product pasig_rxc_512`` writes at 8 ns into
``tests/cases/pasig_rxc_512``. The reference model takes the longest chirp
(512 or 1024), and the clamp of ``L``, the ``CHIRP_LEN`` reset value and the
``ID`` part code follow it, as "Pasig-RXC interface", section "The derivative
Pasig-RXC-512", gives them. The full product's two sets are unchanged byte for
byte, and ``make cases-check`` compares all three with what the generator
writes.

The derivative's test names carry the folder (``+test=pasig_rxc_512/workload``),
and the testbench reads the files below ``tests/cases``. We tried this with
sign-off's design and bench checks before the set was committed. Every run
read its own files, and a workload run with one expected word changed failed.
Sign-off names the runs without the folder part (``run/test=workload``), so a
``[power]`` workload for the derivative is named as ``test=workload``.

Runs
~~~~

Every run does what its name says in the locked set, with chirps of at most
512 samples. A run that the table calls unchanged has the stimulus of the
8 ns set, and only its expected ``ID`` (0x5392) and ``CHIRP_LEN`` reset value
(512) differ.

================ ======= ======== ====================================================
Run              Cycles  Time (s) Beyond or apart from the locked set
================ ======= ======== ====================================================
``workload``     8,474   0.15     twelve chirps of 512; 125.0 MS/s a channel
``resets_core``  10,887  0.19     unchanged
``resets_ring``  6,995   0.13     unchanged; ``CHIRP_LEN`` reads 512 after the ring
                                  reset
``resets_sweep`` 109,832 1.52     unchanged
``chirp_length`` 9,777   0.21     a plan of its own, below
``clipping``     11,006  0.31     unchanged
``taps``         16,980  0.28     twelve alternating chirps of 512 with one of the
                                  three mid-chirp reads in each, then seven chirps
                                  around the sequence change
``short_chirps`` 6,972   0.14     ``L`` 512 with starts 250 apart, two decisions
                                  pending
``saturation``   16,674  0.29     unchanged
``profiles``     16,146  0.25     unchanged
``multipliers``  23,724  0.52     unchanged
``resets_alone`` 69,165  0.96     the chirp after the core reset runs at the reset
                                  value of 512
================ ======= ======== ====================================================

The times are those of sign-off's Verilator build, one run after another on a
shared machine. Sign-off gives 6.8 s for all twelve.

``chirp_length`` scales the locked run's sections by half and adds the
derivative's own items:

- ``L`` 512 from the reset value, read back before the first chirp.
- 512 to 256 and back without the idle gap, the way back through a write of
  600, and with the gap of ``L`` + 18 through a write of 1024.
- Odd lengths, 10 used as 64, and 0x7FF used as 512.
- 600, 1024 and 0x7FF read back as written.
- 512 to 511 to 512 to 511 without a gap, so the longest delay of 511 cycles
  is used with and without the padding register.
- 600 and 512 written in turn while 512 is in use, which must keep every
  sample.
- ``L`` 256 to 128 with chirps 200 apart, whose first decision is stale.
- A default tap with an imaginary part (``NOMINAL_GAIN_Q`` of -1200), which
  no run of the locked set writes.

Every output sample leaves ``L`` + 16 cycles after it arrived, with ``L`` the
length in use, in every run.

Results
~~~~~~~

``make test-512`` runs the case check, the set at 8 ns, the model's tests,
sign-off's lock, design, bench, coverage and mutation checks on six cores,
and the twelve runs in the four-state simulator with the define. All of it
passed, and ``make test`` still passes for the full product.

=============================== ================= ================
Figure                          Derivative        Full product
=============================== ================= ================
lines covered                   99.90% (965/966)  99.79% (964/966)
branches covered                99.49% (392/394)  99.24% (391/394)
mutants caught, all modules     28 of 30          28 of 30
mutants caught, control logic   20 of 20          20 of 20
sign-off bench time, 12 runs    6.8 s             5.0 s
=============================== ================= ================

The two survivors are the tap-bank mutants of `Surviving mutants`_, which no
input can show. The code left uncovered is the default arm of the register
write, which no write that is taken reaches, and the scan path of the reset
synchronizer.

We also checked the checks:

- The derivative's set fails on the full product's RTL in Verilator in the
  five runs that read ``ID`` or ``CHIRP_LEN`` (``resets_core``,
  ``resets_ring``, ``chirp_length``, ``clipping``, ``resets_alone``), and
  ``resets_ring`` fails the same way in the four-state simulator.
- ``make cases-check`` fails on a changed case file, on a missing one and on a
  case file that the generator does not write.

Not run
~~~~~~~

- Gate-level runs, power and every layout check of the derivative, which has
  no netlist or layout yet.
- The four-tap unit test, which is of the full product's RTL.
- Sign-off's lock check had no locked copy beside the tree where these runs
  were made and reported nothing. We compared the locked files by hand, and
  they are unchanged.
- Sign-off reads ``signoff/power_sources_512.toml`` even for these checks,
  and that file comes from the derivative's layout. The runs above used an
  uncommitted copy of the full product's feed points in its place, which none
  of these checks reads.
