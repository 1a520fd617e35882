Run 19: the SRAM slew limits as a removal and an addition
=========================================================

Cause
-----

The technology set-up may only tighten or remove a limit of the kit. The
run-time copies of the SRAM Liberty views replaced the kit's 0.04 ns
``max_transition`` on ``addr0``, ``addr1`` and ``wmask0`` with 0.15 ns,
which reads as a relaxation, and the generator's comment, the technology
document and sign-off's macro-pin reason said "no cell meets it", which was
not measured.

Measurement
-----------

Slew at the output of the library's strongest drivers, each driving only an
SRAM input's 6.89 fF with no wire, from an ideal input edge (the timer of
this machine on the kit's Liberty; 0.02 and 0.05 ns input edges change the
figures by under 1 ps):

========================= =================== =================== ===================
Cell                      ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
                          rise, fall (ns)     rise, fall (ns)     rise, fall (ns)
========================= =================== =================== ===================
``buf_16``                0.0458, 0.0405      0.0294, 0.0251      0.0225, 0.0193
``buf_12``                0.0425, 0.0379      --                  --
``clkbuf_16``             0.0507, 0.0456      --                  --
``bufbuf_16``             0.0494, 0.0439      --                  --
``inv_16``                0.0299, 0.0145      --                  --
``clkinv_16``             0.0236, 0.0240      --                  --
========================= =================== =================== ===================

At the slow corner, where the flow repairs limits and sign-off judges
them, no buffer meets 0.04 ns even at the bare pin. The 16-drive inverters
do. At the typical and fast corners ``buf_16`` meets it too. The SRAM views
are typical views (25 C, 1.8 V), and their setup and hold tables on these
pins are flat (0.103 and -0.056 ns at every slew of the table, up to
0.04 ns).

Fix
---

``flow/platform.py`` now removes the kit's limit and adds a tighter one
than the design limit:

- It reads every pin and bus group of each kit view and stops unless the
  limits it finds are exactly 0.04 ns on ``addr0``, ``addr1`` and
  ``wmask0`` (``KIT_SRAM_LIMITS``).
- It removes them and puts 0.15 ns on every input, the clock pins included
  (before, ``clk0`` and ``clk1`` kept the library's default of 0.5 ns), and
  checks that every input holds that one limit.
- ``tests/unit/platform_limits.py`` (run by ``make test``) gives it each kit
  view as it stands and with three faults::

    PASS: sky130_sram_2kbyte_1rw1r_32x512_8, kit view: written, 9 limits of 0.15 ns
    PASS: sky130_sram_2kbyte_1rw1r_32x512_8, changed limit: stopped (the slew limits of ... are {'addr0': '0....)
    PASS: sky130_sram_2kbyte_1rw1r_32x512_8, limit on csb0: stopped (...)
    PASS: sky130_sram_2kbyte_1rw1r_32x512_8, missing limit: stopped (...)
    (the same four for sky130_sram_1kbyte_1rw1r_32x256_8)

The comment in the SDC, ``doc/technology.rst`` and the reason of
``[[timing.macro_pin]]`` in ``signoff/pasig_rxc.toml`` now say it in these
terms, with the inverters' figures.

Before and after
----------------

================================== ===================================== =====================================
Input of the copies                before                                after
================================== ===================================== =====================================
addr0, addr1, wmask0               0.15 ns, in place of the kit's 0.04   kit's 0.04 removed, 0.15 ns added
din0, csb0, csb1, web0             0.15 ns added                         0.15 ns added
clk0, clk1                         library default, 0.5 ns               0.15 ns added
final DEF of ``make final``        ``6f90726a...`` (commit 23c84a0)      ``6f90726a...`` (commit e9a0933)
================================== ===================================== =====================================

The new limit on the clock pins changed nothing in the layout: the build
with the new copies (``build/r17d``) gave the same final DEF as the build
before them. The worst slew on any SRAM input of the release layout is in
run r20.

Not checked
-----------

- Slew was measured for the strong drivers named above, not for every cell
  of the library.
- Inverters at the pins were not tried in the layout.
