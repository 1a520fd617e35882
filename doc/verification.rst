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
