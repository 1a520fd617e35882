Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and reported faults with a failing case each. A second review of
the plan followed with five more cases. The plan in ``plan.rst`` and
``interface.rst`` contains every fix below. Each row names the testbench run
(``+test=NAME`` of the top-level testbench), the unit test or the layout run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a core reset or power-up, the buffers return up to 1,023 unwritten
       words whose stored valid and chirp start reach the FFT pins.
     - serious
     - A fill mask per buffer, cleared by the core reset and by every change
       of ``L``, holds valid and chirp start low until the word was written
       after the clear.
     - ``resets_core``, ``resets_sweep``, four-state check after reset
   * - 2
     - A change of ``L`` from 1,024 to 512 loses 47 samples, and from 512 to
       1,024 sends 435 twice.
     - serious
     - The new ``L`` applies at the next chirp start, older words are masked,
       and the interface states the idle gap (old ``L`` plus 18) that loses
       nothing.
     - ``chirp_length``
   * - 3
     - Chirp ``k`` clips on HG from sample 0 and the crossfade mixes the
       clipped 2,047 into its first output.
     - serious
     - The window covers the first ``W`` samples of the new chirp, and a
       clipped HG sample gets zero weight.
     - ``clipping``
   * - 4
     - A chirp longer than ``L`` clips on HG only after the decision window,
       and the clipped sample goes out.
     - serious
     - Decision over the first ``L`` samples; a later clipped HG sample in a
       chirp on HG goes out from LG and is counted.
     - ``clipping``
   * - 5
     - With every chirp on profile 0 the store is never read again, so host
       writes to profile 0 never reach the FIR.
     - serious
     - Ring reads and writes of a profile held in a tap set go to the set and
       the store. The first profile is loaded before the first chirp.
     - ``taps``
   * - 6
     - A core reset leaves zero taps numbered as profile 0, which later
       overwrite its saved taps; a sequence change after the prefetch saves
       one profile's taps under another number.
     - serious
     - Each set carries its profile number and a valid bit; each profile a
       saved bit cleared by reset; the profile is fixed at the prefetch; only
       adapted sets are written back.
     - ``taps``, ``resets_core``
   * - 7
     - With chirps back to back, updates still in the loop after a swap land
       in the new profile.
     - serious
     - The swap is at ``ts = c + D_REF``; each update carries its set; the
       write-back waits for the loop to drain; the new set adapts only on
       windows inside the new chirp.
     - ``taps``, ``resets_core``
   * - 8
     - A single tone at ``TAPS`` = 4, ``mu`` = 1 and loop delay 10 diverges.
     - serious
     - The step is a power of two, clamped in hardware below
       ``2 sin(pi/(2(2D+1)))`` times ``TAPS`` for the built ``D`` = 8.
     - unit test ``tests/unit`` (single tone at ``TAPS`` = 4, largest step)
   * - 9
     - Counted from the sample through the FIR, the planned loop has no
       register to spare.
     - serious
     - The gradient factor is formed beside the FIR, so the loop is 8 cycles.
     - assertion in ``rxc_nlms`` on every update, in every run
   * - 10
     - The SRAM read is timed on a 25 C view; a hot macro would miss by up to
       2.8 ns.
     - serious
     - Capture flops at the pins, every SRAM figure marked as an estimate on
       the typical view.
     - sign-off timing of the SRAM paths, runs r05, r08 and r11
   * - 11
     - A ring reset alone after one transfer makes the core load reset values;
       tap accesses are accepted while the core is in reset.
     - serious
     - Each reset reaches the other domain and clears both ends of both
       handshakes; core resources are refused while the core is not up; the
       configuration is sent again after a core reset; minimum reset length
       of 8 ``ring_clk`` cycles.
     - ``resets_core``, ``resets_ring``, ``resets_sweep``
   * - 12
     - Saving a tap drops its 8 fraction bits.
     - minor
     - Round to nearest at the save.
     - ``taps``, ``resets_core``
   * - 13
     - ``L`` = 16 at ``TAPS`` = 10 needs more store cycles than the chirp has;
       chirps 500 cycles apart at ``L`` = 1,024 leave two decisions pending.
     - minor
     - Minimum ``L`` and chirp spacing of 64; a decision queue read at each
       stored chirp start.
     - ``short_chirps``
   * - 14
     - The stage budget of 9.3 ns left out uncertainty, scan and derate.
     - minor
     - Every stage is sized against 8.0 ns.
     - placed timing at the slow corner, runs r02 and r08; sign-off, run r11
   * - 15
     - A soft blockage pushes the ``dout0`` capture flops away from the SRAM,
       for 50 to 73 fF against 27.6 fF.
     - minor
     - The capture, write and address registers are placed at the pins before
       global placement, and only the rest of the channel is blocked.
     - SRAM register placement and sign-off's electrical check, runs r03,
       r06, r08 and r11
   * - 16
     - The 56% utilization was not defined.
     - minor
     - Synthesized cells plus macros over the core at the floorplan; both
       figures are reported.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - 17
     - A flat level would take hours and more memory than the machine has.
     - not accepted
     - The layout tool took 80,000 cells to GDS in minutes here, and a
       sign-off of this size fits in 48 GB when it runs alone.
     - full-size flow in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The macros clocked 1.5 ns ahead of their capture flops lose their read
       data before capture, while the timing view credits extra setup.
     - serious
     - Capture flops are clocked in step with their macro; only the write and
       address registers may be clocked later.
     - ``scripts/check_sram_clock.tcl`` on the routed layout, runs r03, r06 and r11
   * - 19
     - A lagging reciprocal lets one strong burst move a tap by about the
       whole nominal gain.
     - serious
     - An update whose window power ``Pe(t)`` exceeds twice ``Pe(t-4)`` is
       dropped.
     - ``clipping``, which fails with the check taken out
   * - 20
     - ``L`` from 512 to 256 with chirps at 0 and 400 leaves a stale decision
       in the queue, and every later chirp uses its predecessor's.
     - serious
     - The queue is flushed when the first masked word reaches the selector,
       so only the decisions of output chirps remain.
     - ``chirp_length``
   * - 21
     - Writing one tap of an unsaved profile makes its other slots valid with
       power-up contents.
     - serious
     - The first write fills the other 15 slots with the default set before
       the saved bit is set; prefetch waits for the command.
     - ``taps``
   * - 22
     - A chirp right after the core reset runs before its configuration and
       taps arrive.
     - serious
     - The first configuration applies at once, and samples are ignored until
       the first chirp start after the first profile is loaded.
     - ``resets_core``

Review of the 8 ns grade
------------------------

The 125 MHz grade keeps the function, the ports and the outline of release
1.3 and moves the core clock from 10 to 8 ns. Each budget case that the
grade changes was worked through the requirements, the plan and the
constraints, and each has its check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The functional-mode scan ports were held to a fixed 4.0 ns in the
       sign-off configuration, while the SDC gives them 40% of the period,
       3.2 ns at 8 ns, so the sdc check fails on the first run.
     - minor
     - Both hold them to 40% of their clock's period (``input_pct`` and
       ``output_pct``), which follows the grade.
     - sign-off ``sdc`` check, run r29
   * - 24
     - The crossing bound between the two clocks was 10 ns with the reason
       "one core_clk period", which is no longer one period at 8 ns.
     - minor
     - The bound is ``core_period``: 8 ns in func mode, 40 ns in shift mode,
       where the handshakes do not run. The receiver takes the data two of
       its cycles after its first synchronizer flop has caught the request,
       so data and request within one core period have settled by then.
     - sign-off ``constrained``, ``exceptions`` and ``crossings``, run r29
   * - 25
     - The locked cases time ring operations and resets in 10 ns core cycles
       against the 40 ns ring. At 8 ns eight of the twelve runs fail, so the
       grade's own ratio (five core cycles a ring cycle, a ring edge 1 ns
       after a core edge) would go untested.
     - serious
     - The case generator takes the core period; the 10 ns set regenerates
       byte for byte, and the 8 ns set is written beside it. The locked
       testbench runs it at 8 ns, the reset tests among them.
     - ``make bench-8ns`` (twelve BENCH PASS), ``make cases-check``, both in
       ``make test`` and ``make signoff``
   * - 26
     - The ADC inputs keep 5.5 ns outside, so 2.2 ns remain inside at 8 ns
       less the derate on the tree's insertion. Release 1.3's layout reads
       -1.357 ns on ``adc_chirp_start``, whose path held an and-or gate and a
       fanout to both channels, and -1.214 ns on the words, whose registers
       sat about 1 mm from their pins.
     - serious
     - The chirp start pin drives flops only (rows 29 to 33), and every
       register of an ADC pin is placed at the free site nearest its pin
       before global placement.
     - sign-off ``slack``, runs r27 to r29
   * - 27
     - The SRAMs drive read data after the falling edge, so the read window
       shrinks from 5.0 to 4.0 ns. On a hot view the read could miss by up
       to 3.8 ns, against 2.8 ns at 10 ns.
     - serious
     - No change: the kit gives the macros a typical view only, which
       sign-off derates by 10%. The window and the hot-view case stand in
       ``doc/integration.rst`` as a risk of the grade.
     - sign-off ``slack`` on the typical view (an estimate), run r29
   * - 28
     - Release 1.3's power goal of 273 mW does not scale with the clock, and
       power at 8 ns runs about a quarter higher for the same work.
     - minor
     - The goal is energy a cycle outside the SRAM allowance,
       ``(power_mw - 80) * period_ns`` at most 2,100 pJ, from the workload
       run at 8 ns.
     - sign-off ``goals``, run r29

Review of the input-stage change
--------------------------------

The change that makes ``adc_chirp_start`` drive flops only (``rtl/rxc_input.sv``)
moves logic across a register of the input stage, so it was reviewed
against the requirements and the plan before its layout by a reviewer who
had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 29
     - Each copy of ``accept`` equals the old registered copy in every cycle,
       in and out of reset, so no output changes; the plan's rule that ADC
       pins go straight to flops now holds for the chirp start too.
     - note
     - none needed
     - a lockstep simulation of the old and new input stage (six seeds of
       500,000 cycles with random resets, three broken copies caught), the
       locked testbench at 10 and 8 ns, ``make equiv`` on a fresh synthesis
   * - 30
     - An and-or level now stands between the copies and the LG sample
       words, in front of the FIR's first product stage, which had about
       0.09 ns in hand on the placement estimate.
     - should fix
     - Judged on layouts: the builds of run r28 and the release layout
       close those paths.
     - sign-off ``slack``, runs r28 and r29
   * - 31
     - Placing every register of an ADC pin at the pin puts the chirp start
       copies mid-height, 250 to 750 um from the words they gate, on the
       stage that row 30 names.
     - should fix
     - Judged on layouts: with the registers at the pins the release layout
       meets setup with +0.338 ns, and the word gates' paths with more.
     - run r28, builds 2 and 9, run r29
   * - 32
     - The copies equal the registers that they copy from reset on, so a
       synthesis that merges equal registers would fold them back.
     - note
     - Synthesis keeps every register; the netlist and the routed layout
       hold all 18 copies.
     - sign-off ``rtl`` and ``equiv``, run r29
   * - 33
     - A mutant that drops the ready term of the copies shows at no pin
       within the specification, as the same mutant of the old term did.
     - note
     - none; a survivor there is listed with the others
     - sign-off ``mutants``, run r29

Review of the area and energy recovery
--------------------------------------

Release 1.5 was to recover the layout flow's growth at 8 ns as a drop-in
replacement for release 1.4. Each case that the job names was worked
through the requirements, release 1.4's hand-off notes and the flow, and
each has its check. No RTL change reached layout (run r32), so no RTL review
was held for it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The energy budget line: a layout that saves buffers but grows the
       clock tree or the logic can pass the 2,100 pJ bound that the chip was
       given while missing the 1,975 pJ target.
     - should fix
     - Sign-off keeps the 2,100 pJ goal; the target is judged on sign-off's
       8 ns workload and split by group and class before and after, and its
       miss stands in ``signoff/pending`` (``energy_target``).
     - ``make power-breakdown`` and ``make area-classes``, runs r31 and r32
   * - 35
     - The area budget line: sign-off's ``cell_area_um2`` and the table of
       runs count different cells, so a saving could be claimed on the
       router's figure.
     - should fix
     - The target and the new goal (no growth over 1,260,011 um2) use
       sign-off's figure, which ``make area-classes`` reproduces to 0.01%
       and splits by class.
     - sign-off ``goals``, ``make area-classes``, runs r31 and r32
   * - 36
     - The hold order at global routing: a session loads one corner, and the
       last setup session gave slack back and left hold at +0.075 ns.
     - serious
     - Setup and power at the slow corner, then rounds of hold at the fast
       corner and a setup check that removes and downsizes nothing, until
       both margins hold; a last report at each corner fails the stage.
     - ``5_1_6_setup_end.txt`` and ``5_1_6_hold_end.txt`` of every build,
       run r32 (build u: +0.358 and +0.150 ns)
   * - 37
     - The IR-drop share that the chip was given: a new layout that drops
       more than release 1.4's 0.74% eats the chip's 1.26%.
     - serious
     - A sign-off goal holds ``ir_drop_pct`` to 0.74%; main's candidate
       reads 0.741% and is not released.
     - sign-off ``ir`` and ``goals``, run r32
   * - 38
     - The insertion that the chip was given: every port budget counts from
       the mean insertion, so a tree that moves it by more than 0.1 ns
       shifts the chip's port timing.
     - serious
     - Main's candidate stays within 0.03 ns of release 1.4 at each corner
       (3.681, 2.053, 1.368 ns), with a port skew of 0.195 ns.
     - sign-off ``clocks`` figures, run r32
   * - 39
     - The drop-in abstract: a new layout could move a pin or an
       obstruction that the chip's floorplan relies on.
     - serious
     - ``make check-views`` holds the abstract's geometry to release 1.4's
       committed LEF; only the pins' antenna figures may differ.
     - ``make check-views`` and its self-test, CI

Reviews of the derivative Pasig-RXC-512
---------------------------------------

The derivative holds chirps of up to 512 samples in ten 32x256 SRAMs on a
new outline at the 125 MHz grade, from the same RTL, testbench, constraints
and flow as the full product. Its plan was reviewed from the requirements
and the plan before the work started (rows 40 to 44). The derivative's
specification and floorplan plan were then reviewed before any layout by a
reviewer who had no part in them, from the requirements and the plan, who
found the faults of rows 45 to 53. The plan and the specification contain
every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The plan clocked the macros 1.5 ns ahead of their capture flops, so
       at 8 ns every chirp-buffer read would be captured in the span where
       the model's read data turn unknown, which no timing check sees.
     - serious
     - Every macro keeps the full product's SRAM clock groups, with the
       check of their bounds at both corners.
     - ``make check-sram-clock-routed-512`` on the routed layout, run r35
   * - 41
     - The first floorplan put each channel's FIR and NLMS west of the
       macro rows, about 0.45 mm2 in some 0.53 mm2 left beside the
       tap-store macro, at about 86% local density.
     - serious
     - Each channel's logic goes in the central band under its own row, and
       the floorplan check holds a local density bound beside the
       utilization.
     - ``make check-floorplan-512``, placement and global route of the
       first floorplan (run r34)
   * - 42
     - The derivative's budgets were the 10 ns figures (8.0, 4.2 and
       5.7 ns), and no register can be added.
     - serious
     - The budgets are restated at 8 ns (6.1, 2.2 and 3.7 ns) and every
       long crossing is judged at global route.
     - global-route slack of each crossing, runs r34 and r35
   * - 43
     - A chirp length written above 512 left the latency rule undefined: with
       600 written, ``L + 16`` taken from the written value predicts
       ``n + 616`` where the part gives ``n + 528``.
     - serious
     - ``L`` in the latency rule is the length in use, which the case
       generator marks on every input sample. The register reads back
       what was written.
     - ``+test=chirp_length`` of the derivative's case set (writes of 511,
       512 and 600)
   * - 44
     - Two products would take CI past its 30-minute aim: a second flow
       after the first, and a fresh synthesis of release 1.4 for a netlist
       proof.
     - serious
     - The full product's RTL is proved equal to release 1.4's through one
       plain synthesis, and the two flows run side by side with the
       router's threads split.
     - CI's time and peak memory on a clean clone: 11.9 minutes and
       9.9 GB, run r35
   * - 45
     - The IR-drop estimate of "near 0.74%" missed that met4 stops at the
       macros' halos: about 36 met5 straps a rail feed the band, at about
       3.5 mA each, so the drop is nearer 1.2%, and the chip's share was
       not stated.
     - serious
     - The plan gives the estimate of about 1.2% against the limit of 2%,
       and the integration notes give the chip the rest of the measured
       drop.
     - sign-off ``ir`` on the derivative, the integration notes
   * - 46
     - The derivative's bench would have run the full product's 10 ns cases
       (``ID`` 0x52xx, ``CHIRP_LEN`` reset 1024, chirps of 1,024), and the
       four-state and reset checks passed no define, so they would pass on
       the wrong logic.
     - serious
     - The model and case generator take the product; the derivative has
       its own 8 ns case set with runs at ``L`` of 511, 512 and 600, and the
       four-state and reset checks take its define and period.
     - ``make test-512``, sign-off ``bench`` on the derivative
   * - 47
     - The floorplan check knew only the full product's wall (two columns,
       four rows, 150 um channels) and held no density bound, so it would
       fail the derivative or leave its macros unchecked.
     - serious
     - The check holds every macro to its product's table and bounds the
       local density of the placed cells.
     - ``make check-floorplan-512`` and its bad inputs
   * - 48
     - FIR and NLMS "under the LG pair" do not fit: about 0.46 mm2 under the
       pair for 0.45 mm2 of cells, while each channel needs about 1.26 mm2
       at the placer's density, all of its half band.
     - serious
     - The plan leaves each channel's logic to fill its half of the band,
       with no fences, and judges the worst path class first.
     - placement and global route by path class, run r34
   * - 49
     - The crossing table left out the longest crossings: the decision push
       (about 2.7 mm, to a clock-gate enable), status to the ring node
       (about 3 mm), the fill count shared by both buffers of a channel,
       and the HG line's last step (one stage of up to 1.5 mm).
     - should fix
     - Every crossing of 1 mm or more is listed with its length and end.
     - global-route slack of each listed crossing, run r35
   * - 50
     - One write register serves both macros of a pair, which now stand side
       by side, 540 um apart.
     - should fix
     - The register stands at the first macro's pins; the far macro's input
       is buffered to the 0.15 ns slew limit, and the clock-group check
       holds the register against both macros, since it finds every
       register that feeds a macro.
     - ``make check-route-512``, ``make check-sram-clock-routed-512``
   * - 51
     - A row flush with the east core edge leaves the east macro's port-1
       tie pins (``csb1``, ``addr1[1:3]``) only the 10 um to the die edge.
     - minor
     - The row stops 20 um inside the east edge.
     - the derivative's macro table, global route of run r34
   * - 52
     - The outline figures ignored the row snapping and the macro width
       (479.78 um): the core is 2,867.2 x 1,784.3 um and the band about
       989 um.
     - minor
     - The plan gives the snapped figures.
     - floorplan log of run r34, ``make check-floorplan-512``
   * - 53
     - The documents disagreed on the stage budget (about 6.0 and 6.1 ns),
       and the review, integration and verification notes left out the
       derivative.
     - minor
     - The plan gives 6.1 ns (about 6.0), and each of those notes has a
       section for the derivative.
     - this section, the integration and verification notes

Review of the wire estimate and the trunk
-----------------------------------------

The flow release that prices a net by its neighbours and signs off both
products from one trunk was reviewed from the requirements, its plan and
the project's records before the work started. The plan contains every
fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - The rule for taking a method let timing at global route get worse:
       the crowding factors act only on the estimate from layer values,
       which read -0.208 ns at global route on release 1.4 against +0.338
       ns at sign-off and priced nets under 5 um at 2.4 times, so a fit
       0.29 ns pessimistic would pass, a median over all nets could hide
       one length class, and hold was never judged.
     - serious
     - A method is taken only if the median is within 5% in every length
       class and the near-critical endpoints' global-route slack against
       sign-off (setup slow, hold fast) is no worse than the rules' in mean
       and spread.
     - held-out comparison by length class and by endpoint at both
       corners, ``make wire-study``, run r36
   * - 55
     - The judged fit was not the one shipped: each product's values were
       to be refitted on its own layout after the fit from the other
       product was judged.
     - serious
     - Each product would ship the fit judged on it, made on the other
       product's layout; the own-layout refit prices only placement and
       the clock tree.
     - run r36 (neither method taken, so none is shipped); the derivative's
       release 1.1 prices placement and the tree with the values fitted on
       its own release 1.0 layout (``LAYER_RC``, run r37)
   * - 56
     - A restated margin could leave the trunk's route check failing:
       global-route WNS against sign-off was 0.003 to 0.039 ns on one path
       each, while detailed routing took release 1.4 from +0.326 to +0.232
       ns in the router's report.
     - serious
     - A margin is restated only from the worst drop of each near-critical
       endpoint between global route and the routed layout, on a layout
       that the method was not fitted on, with the figures derived from it.
     - per-endpoint figures of run r36; no method was taken, so the 0.3 ns
       margin and the power session's figures stand
   * - 57
     - Shared flow changes moved both products, and the full product's
       fallback to release 1.4 needed commit ``a9aa9fb``'s flow while main's
       built run r33's candidate.
     - serious
     - Every change enters by a setting of each product's configuration;
       main's ``make signoff`` signs off each product's release or new
       release, and CI runs the flow that it signs off.
     - each product's DEF digest after the other's change and both
       products' sign-off from main, run r37; CI on a clean clone
   * - 58
     - A marginal first method would shut out the second: with B tried only
       if A was not taken, A at 82.0% and 81.0% against the rules' 81.7% and
       80.0% would be taken and B never tried.
     - serious
     - B is tried unless A reaches 90% at both corners, and the better of
       the two on the held-out product is taken.
     - both methods' held-out figures in one table, run r36

Review of the hand-off release
------------------------------

The release that adds scan capture, current density and the kit's full
rules was reviewed from the requirements, its plan and the project's
constraints, sign-off configuration and integration notes before the work
started. The plan contains every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 59
     - The capture simulation could not pass and a capture SDC could leave
       ``scan_en`` untimed: the chirp-buffer macros read and write at
       shifting addresses in every load shift, so their read-capture
       registers take a word that no reference loaded with the final state
       holds, and an SDC that holds ``scan_en`` at 0 times nothing new.
     - serious
     - The protocol lists the registers whose capture is unknown (those
       whose next state depends on an SRAM read output, and after a second
       pulse those behind them) and the simulation compares every other
       scan register; the capture mode leaves ``scan_en`` switching under
       an input delay of 0 to 16 ns.
     - ``make scan-capture`` on both products (no mismatch in four
       patterns, 13,774 and 13,756 registers compared after one pulse,
       fails on a netlist with one gate inverted), run r39; the capture
       mode's ``scan_en`` paths at every corner in the sign-off, run r40
   * - 60
     - The RMS half of the current-density check would read a clock leaf
       about six times low: a formula of capacitance, supply, frequency
       and toggle rate gives the mean current, and the kit's limits are
       stated at 90 C against the block's 100 C corner; a narrowed strap
       tests the DC half only.
     - serious
     - Each segment's RMS current comes from its downstream capacitance,
       the fast corner's supply and the driver's transition as a triangular
       pulse; the DC limits are scaled to 100 C by Black's equation with
       n = 2 and Ea = 0.9 eV (factor 0.680); each half has a failing input.
     - ``make current-density`` and ``make current-density-selftest``
       (narrowed strap, narrowed clock stub, raised SRAM power), runs r39
       and r40
   * - 61
     - Block fill would break the kept abstract and serve no check: the
       stock fill puts met5 squares in the gaps between the block's met5
       straps, where the chip's wires run, while the abstract shows the
       gaps free, and the kit's density deck bounds each metal from above
       only.
     - serious
     - No block fill; the integration notes say where the chip's fill may
       go; sign-off runs the density deck and Magic's rules on the unfilled
       GDS streamed with the kit's cells.
     - the sign-off of both products with ``decks.density`` and
       ``decks.magic``, with Magic's run time, run r40
   * - 62
     - Undoing the derivative's clock-tree change would miss its goals and
       move the chip again, since chips balanced to release 1.1.
     - serious
     - Each new release keeps its mean insertion within 0.1 ns of its last
       release's at every corner, and the cause of release 1.1's growth is
       isolated and recorded, not undone.
     - run r38 (the tree's depth, not the met3 price), and insertion at
       each corner beside the last release in run r40
   * - 63
     - A capture mode would fail against the locked limits: the locked
       clock entries bind in func and shift only, and the reset crossing
       entry covers func only, while in capture the reset pins reach every
       register past the bypassed synchronizers.
     - serious
     - Each product's configuration gives capture its clock entries (40 ns,
       0.05 and 0.3 ns), port entries and a reset crossing entry of its
       own, each with its reason; the resets are timed as inputs of the
       test clock, recovery and removal at every register.
     - the capture mode in the sign-off of both products, run r40
   * - 64
     - The IR goal on the worse rail does not hold the VSS share, Magic
       needs the GDS streamed with the kit's cells, and with no block fill
       fill's effect on timing is the chip's to bound.
     - minor
     - ``make current-density`` holds each rail to its share; the platform
       streams the kit's cell GDS; the integration notes state the fill
       bound.
     - run r40

Faults in the RTL of release 1.7
--------------------------------

Five faults were found in the RTL of release 1.7 and Pasig-RXC-512
release 1.2, each with a failing case against the interface or the plan.
The locked runs reach none of them. Each has a run of its own beside the
locked cases, which fails on that RTL and passes on release 1.8's and
release 1.3's (run r41).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 65
     - A tap of -32768 - 32768j against an LG sample of -2048 - 2048j
       makes one tap's imaginary sum +2^27, which its 28 bits wrap to
       -2^27, so ``fft_ch0_q`` reads -32768 where the exact sum saturates
       to +32767, and smaller terms beside it give a wrong value in range.
     - serious
     - The imaginary products are formed negated, whose sum fits 28 bits,
       and the tap sum holds its complement (Im - 1), with the ones added
       back in the adder tree's constant row. Every other sum of products
       (NLMS gradient and error product, crossfade) was bounded at its
       largest legal operands and fits.
     - ``+test=fir_wrap`` of the fix sets
   * - 66
     - After a ring reset alone, any tap command sends the register
       file's reset values to the core as its configuration (L 1,024,
       adaptation on, automatic paths), which cuts off the chirp in
       flight.
     - serious
     - A transfer carries ``cfg_load``, set only when a configuration
       register was written since the last send or the core has had no
       configuration since its reset, and the core loads ``cfg`` only on
       such a transfer.
     - ``+test=ring_reset_tap_command`` of the fix sets
   * - 67
     - A configuration that the core captures one cycle before a chirp
       start reaches that chirp's input stage, but the tap banks latch
       the sequence and ``NOMINAL_GAIN`` from a copy one cycle older, so
       the chirp adapts under the new settings and fixes the next profile
       from the old sequence.
     - serious
     - The copy is taken out, and the banks latch ``cfg`` at the edge at
       which the input stage latches its settings.
     - ``+test=config_at_chirp_start`` of the fix sets (17 chirp starts,
       7 to 23 core cycles after the ring edge that takes the write's data
       word, around the capture), and at ``TAPS`` 4 in the unit test
   * - 68
     - ``TAP_RDATA_I`` and ``_Q`` read zero after a core reset, since they
       were read from the ring end's copy of the core's status, which the
       link reset clears.
     - serious
     - ``TAP_RDATA`` is a register of the ring domain on the ring reset
       alone, loaded by the report that completes a read command.
     - ``+test=tap_rdata_core_reset`` of the fix sets
   * - 69
     - A ring reset that meets the core's take of a transfer can load
       cleared words into ``cfg`` (L 64, every mode off), and one that
       meets a tap bank's accept can start a job on mixed fields, because
       the two ends of the crossing were cleared through synchronizers
       with no bound on their skew.
     - serious
     - Each end of the crossing takes the other domain's reset through its
       link synchronizer at an edge of its own clock, and the held words
       have no reset, so a take or an accept loads one transfer's words
       or none.
     - ``make bench-link-reset``: 126 trials at each of three loading
       edges with the core end's reset late by 0.05 to 2.4 ns
   * - 70
     - A ring reset at the ring end's own loading edge can toggle
       ``cfg_req`` while only part of the held words load, and the ring
       end's own link reset then clears the toggle, a change that the core
       end can take before its link synchronizer has caught the reset; the
       core keeps a configuration that no host wrote (L 255 from 127 and
       192). The core end's status send was built the same way.
     - serious
     - Each sending end toggles its request an edge after it loads the
       words, through ``send_armed``, which its own link reset clears, and
       each request toggle is cleared by the receiving end's link reset.
     - ``make bench-link-reset``, its second run: 168 trials in each
       direction with the sending end's own reset at its loading edge
