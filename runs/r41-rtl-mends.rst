Run 41: five faults in release 1.7's RTL, mended
================================================

Five faults in the RTL of release 1.7 (and of Pasig-RXC-512 release 1.2,
which shares it) were mended together (``doc/design_review.rst``, rows 65
to 69). Each has a run beside the locked cases that fails on the RTL of
commit ``c9f6358`` and passes on ``6a6ddd0``, on both products. The locked
runs are unchanged and still pass. The layouts and sign-off of the mended
RTL are run r42.

Faults and mends
----------------

- FIR (row 65): ``Im S`` of one tap reaches +2^27 at x = -2048 - 2048j and
  w = -32768 - 32768j, which the 28-bit rows and tap sum wrapped to
  -2^27. The imaginary products are now formed negated (their sum lies in
  -2^27 to 134,213,632) and the tap sum holds the complement, Im - 1, with
  ``TAPS`` added back in the adder tree's constant row. No flop is added;
  ``rxc_fir`` alone grew by about 900 um2 a channel at synthesis, against
  6,862 um2 for rows and tap sums of 29 bits. Bounds at the largest legal
  operands: real tap sum +-134,215,680 (fits 28 bits); adder tree within 32
  bits; NLMS gradient at most 1,019,904 in 21 bits, error product at most
  66,840,035,328 in 38 bits, accumulate in 26 bits, window power in 27 bits;
  crossfade product at most 2,228,160 in 24 bits and its sum 135,167 in 19
  bits. None of those wraps.
- Tap command after a ring reset (row 66): the ring end kept one flag for a
  configuration write and a started command, and every send loaded the
  register file into ``cfg``. A transfer now carries ``cfg_load``, and the
  core loads ``cfg`` only with it.
- Configuration at a chirp start (row 67): the tap banks latched their
  sequence and ``NOMINAL_GAIN`` from a copy of ``cfg`` one cycle old in
  ``rxc_tap_store``. The copy (100 flops and a clock gate) is taken out and
  the banks latch ``cfg`` at the edge at which the input stage latches its
  settings. The other units that take settings at a chirp start (NLMS,
  chirp buffers, selector) take them from the input stage's registers.
- ``TAP_RDATA`` through a core reset (row 68): it was read from the ring
  end's copy of the core's status, which the link reset clears. It is now a
  32-flop gated register of the ring domain on the ring reset, loaded by the
  report that completes a read. The reference model had the same fault (it
  copied the core's result at every status refresh) and now loads only when
  a read completes; the locked case files are unchanged.
- A reset against a take (row 69): both ends of the crossing were cleared
  through synchronizers of unbounded skew. Each end now takes the other
  domain's reset as data into its link synchronizer (``rxc_reset_sync``
  input ``sync_rst_n``), and the held words (``cfg_data``, ``cfg_load``,
  ``cmd_data``, ``status_data``, 309 flops) have no reset. ``cfg_new`` had
  no reader left and was taken out.

Each fails before its mend
--------------------------

============================= ================================================== ==========
Run                           On release 1.7's RTL                               Mended
============================= ================================================== ==========
``fir_wrap``                  cycle 5699: ch0 ``q`` 8000, want 7fff; ch1 ``q``   pass
                              8000, want d7c4; 596 and 477 mismatches
``config_at_chirp_start``     200 and 200 mismatches from cycle 32298 (the       pass
                              trial whose capture falls one cycle before the
                              chirp start; the other 16 pass)
``ring_reset_tap_command``    cycle 1020: ch0 valid 0, want 029a/020b; 3,856     pass
                              mismatches a channel (3,592 on the derivative)
``tap_rdata_core_reset``      ring word 0000, want 4bda, 7 errors                pass
``make bench-link-reset``     take 15, accept 6, report 126 of 126 trials failed 0 of 378
============================= ================================================== ==========

The derivative's fix set fails the same way (``config_at_chirp_start`` from
cycle 26666, ``fir_wrap`` at the same values). ``config_at_chirp_start``
at ``TAPS`` 4 in the unit test failed from cycle 32276 and passes. Checks
of the checks: a FIR mended in all taps but tap 8 failed ``fir_wrap`` with
25 mismatches; the derived capture cycle moved one cycle either way made
``config_at_chirp_start`` fail on the mended RTL; in the crossing testbench,
words cleared with the link reset failed 84 report trials, the other
domain's reset taken asynchronously failed 6 accept trials, and a forced
copy on the wrong reset failed its lag check.

On the mended RTL at ``6a6ddd0``, each product: the locked runs at 8 ns
(12 of 12) and at 10 ns in sign-off's bench check (16 of 16), the four fix
runs, the crossing testbench, ``make cases-check`` (five sets), the model's
self-checks (62), the four-state runs of every locked run (24 of 24), the
unit test, and ``tools/reset_outputs.sh`` on the RTL. Sign-off's lock,
design, coverage and mutants checks, run on the mended branches before they
were merged: lines 99.79%, branches 99.25%, 28 of 30 mutants caught (the two
known tap-bank survivors), 20 of 20 in control logic.

Synthesis
---------

================== =============== =============== ===============
Product            Release 1.7 RTL Mended RTL      Change
================== =============== =============== ===============
Pasig-RXC          963,474 um2     967,275 um2     +3,801 um2
Pasig-RXC-512      969,934 um2     961,928 um2     -8,006 um2
================== =============== =============== ===============

The mends take out 101 flops and a clock gate (the copy and ``cfg_new``)
and add about 3 flops and a gate (``TAP_RDATA``'s 32 flops stand where
synthesis now drops 32 of the ring end's status copy), and 309 flops lose
their reset. The rest of each change is synthesis answering differently in
the datapath.

Not run
-------

- The equivalence of the mended RTL with release 1.7's, which differs in
  function by design; ``make equiv-rtl`` now proves the RTL equal to
  ``6a6ddd0``.
- A runt clock at a gate whose enable clears at its edge cannot show without
  delays; the mend takes away its cause and timing analysis of the reset
  paths covers the rest.
- A sending end's own reset landing at the edge where it loads its held
  words can still corrupt that load; the receiver takes it only if it sees
  the request edge before its own synchronized reset, and a core reset drops
  that command either way. It is listed here and was not mended.

Tried again
-----------

``make crowding-probe`` on release 1.7's layout: the router's crowding
factors 1 and 2 left the estimate under the extraction rules byte for byte
as it was (+0.396 ns), while they moved the layer-value estimate from
-0.111 to -1.113 ns, so ``grt_density_scaling`` stands.
