Pasig-RXC design plan
=====================

Pasig-RXC is the automatic-gain-switching receive combiner of a two-channel
FMCW radar IF chip. Each receive channel reaches the chip through two
attenuator paths, 24 dB apart, each with its own I/Q ADC. The high-gain path
(HG) is used while it stays in range. The low-gain path (LG) is equalized to
HG by an adaptive complex FIR and replaces it for chirps in which HG clips.
The path is chosen once per chirp, after the whole chirp has been seen, so
both paths are delayed by one chirp in SRAM buffers. A crossfade at the
boundary keeps the phase continuous for Doppler processing.

The block is one level, ``pasig_rxc``, laid out flat on sky130hd at 100 MHz.
This document is the specification of its function, pipeline, memories,
clocks, floorplan and budgets. The ports, registers, ring protocol and reset
behaviour are specified in ``interface.rst``.

Units
-----

Each channel has its own input stage, FIR, NLMS engine, two chirp buffers and
selector. The tap store and the register ring are shared.

=================== ====================== ==============================================
Unit                Module                 Function
=================== ====================== ==============================================
input stage         ``rxc_input``          registers both paths at the pins, counts
                                           clipped samples per chirp, makes the path
                                           decision
FIR                 ``rxc_fir``            complex FIR of ``TAPS`` taps on LG, output in
                                           HG scale
NLMS engine         ``rxc_nlms``           both tap sets, error, one tap update per
                                           cycle, round robin
reciprocal          ``rxc_recip``          approximate ``1/(P + eps)``
chirp buffer        ``rxc_chirp_buffer``   delay line of the chirp length in two
                                           512x32 SRAMs, one per path
selector            ``rxc_selector``       decision queue, crossfade, clip
                                           substitution, output formatting
channel             ``rxc_channel``        the units of one channel
tap bank            ``rxc_tap_bank``       one channel's store controller
tap store           ``rxc_tap_store``      two 256x32 SRAMs, save, restore and ring
                                           access of tap profiles
ring node           ``rxc_ring_node``      ring frames on ``ring_clk``
register file       ``rxc_config``,        registers, crossing to the core domain
                    ``rxc_config_core``
wrappers            ``rxc_sram_512x32``,   every SRAM, clock gate and synchronizer
                    ``rxc_sram_256x32``,
                    ``rxc_clock_gate``,
                    ``rxc_sync``,
                    ``rxc_reset_sync``
=================== ====================== ==============================================

``TAPS`` is the sizing parameter of the top, accepted from 4 to 10. It was set
once from the first synthesis to the value whose cell count is nearest 90,000,
which is 9 (see ``runs/``). ``D_REF`` is ``TAPS / 2`` rounded down, so 4.

Cycle convention
----------------

Every unit except the ring node runs on ``core_clk``. The datapath is free
running: a sample slot passes every unit in every cycle, valid or not, and
carries its flags with it. Cycle numbers below count rising edges of
``core_clk``. A value "at cycle t" is a register output during cycle ``t``.

The input stage registers the pins, so the LG sample on the pins in cycle
``n`` is the input register ``lg(n+1)``, and likewise ``hg(n+1)``.

Datapath
--------

Regressor and FIR
~~~~~~~~~~~~~~~~~

The regressor ``R(t)`` holds the last ``TAPS`` LG input registers:
``R(t)[j] = lg(t - j)`` for ``j = 0 .. TAPS-1``. The FIR uses the active tap
set as it is at cycle ``t``, ``W(t)[j]``, and computes

``y(t) = sat16( (S + 512) >>> 10 )``, with
``S = sum_j R(t)[j] * W(t)[j]``

as a complex product, separately for the real and imaginary part:
``Re S = sum (xr*wr - xi*wi)``, ``Im S = sum (xr*wi + xi*wr)``. The sum is
exact, ``>>>`` is an arithmetic shift, and ``sat16`` clamps to -32768 ..
32767. ``x`` is the 12-bit two's complement LG sample. ``w`` is the 16-bit
two's complement tap with 10 fraction bits (range about +-32). ``y(t)`` is in
HG LSBs and is ready at cycle ``t + 4``: two stages for the 12x16 products and
two for the adder tree, rounding and saturation.

The four FIR stages after the regressor have no reset, which saves clock
power on about 2,640 registers a channel. They are loaded in every cycle and
hold nothing across samples. The regressor and the taps are zero in reset, so
a reset with the clock running flushes them, and where the clock stops in
reset the first four ``y`` after it go only into buffer words whose flags are
clear and into errors that no update reads.

Datapath registers of four more units have no reset for the same reason,
1,074 a channel. Each is loaded in every cycle and holds nothing across
samples. Each reaches the pins or a register with state only under a flag
or an enable that is zero in reset and stays zero until the register has
been loaded since, so this holds whether or not the clock runs in reset.

==================== ============================================ ====== ==========================================
Module               Registers                                    Flops  Why no output sees them after reset
==================== ============================================ ====== ==========================================
``rxc_nlms``         ``step``, ``shift``, ``amount``, ``reach``,  716    they reach only the accumulate of the
                     ``sample``, ``gradient_rows_q``,                    target tap, which takes an update only
                     ``gradient``, ``error``,                            with ``allowed[7]``, and that needs a full
                     ``product_rows_q``, ``product``,                    window of valid LG samples after reset
                     ``product_sign``, ``current``
``rxc_selector``     ``base_1``, ``base_2``, ``base_3``           96     ``base_3`` reaches the pins only with
                                                                         ``valid_3``
``rxc_selector``     ``difference_1``                             34     it reaches the product rows only with the
                                                                         ``weight_1`` loaded beside it, which is
                                                                         zero in reset
``rxc_chirp_buffer`` ``capture``, ``word_p``                      180    the macro data is undefined anyway until
                                                                         the word is written, and the reset live
                                                                         flags mask the flags of the word
``rxc_input``        ``pin_hg_i``, ``pin_hg_q``, ``pin_lg_i``,    48     they pass only through the accept copies,
                     ``pin_lg_q``                                        which are zero in reset
==================== ============================================ ====== ==========================================

The counts are per channel, both chirp buffers together, and add up to the
change that synthesis shows. The power window keeps its reset. ``partial`` is a running sum, and
``square_rows_q``, ``entering`` and ``leaving`` feed it within two edges, so
a value left over from before a reset would stay in the sum. ``power`` and
``history`` feed the flag ``steady`` of the update. The SRAM write data,
address and write enables keep their reset, and so do the selector's
``product_rows_2`` and ``scaled_3``, whose gates hold the zero they take in
reset.

The desired signal is the HG sample ``D_REF`` cycles older than the newest
regressor entry: ``d(t) = hg(t - D_REF)``, sign-extended to 16 bits. The FIR
therefore pairs with HG when it holds the nominal gain on tap ``D_REF``, and
can absorb a path delay difference of either sign.

Taps
~~~~

Each tap is held as a 24-bit two's complement accumulator per component, with
18 fraction bits. The FIR uses bits 23..8. Loading a 16-bit value ``v`` sets the
accumulator to ``v * 256``. Saving rounds to nearest: ``sat16((acc + 128) >>> 8)``.

The default set has ``(NOMINAL_GAIN_I, NOMINAL_GAIN_Q)`` on tap ``D_REF`` and
zero on every other tap and on store slots ``TAPS`` to 15.

NLMS update
~~~~~~~~~~~

The round-robin index is ``k(t) = t mod TAPS``, from a counter that is
cleared by the core reset. The sample that enters the FIR at cycle ``t``
updates tap ``k(t)``.

- Power of the window: ``P(t) = sum_j (Re R(t)[j]^2 + Im R(t)[j]^2)``, exact
  and unsigned.
- Floor: ``Pe(t) = P(t) + EPS``, with ``EPS`` the ``POWER_FLOOR`` of the chirp
  to which ``lg(t)`` belongs (before the first chirp after a core reset, that
  of the latest configuration).
- Reciprocal, formed from the window four cycles older, ``Pe(t - 4)``: ``E``
  is the position of its leading one, ``m8`` the eight bits below it (zeros
  appended where ``E < 8``), and ``q9 = 512 - m8 - CORR[m8 >> 5]`` with
  ``CORR = {14, 33, 42, 44, 40, 33, 22, 8}``. Then
  ``1/Pe ~ q9 * 2^-(E+9)``. This is the subtract-and-correct divide of "CADE:
  Configurable Approximate Divider" (section II.B for the mantissa subtraction
  with its underflow correction, section II.C for the correction table
  indexed by the leading mantissa bits). Here the dividend is one, so the
  quotient mantissa is ``2 - m`` at half the scale. Each table entry is the
  error of that approximation at the middle of its eighth of the mantissa
  range, ``512 * m(1-m) / (2(1+m))``, rounded to nearest. The error left is
  under 3%, and it only scales the step.
- Step: ``mu = 2^-s`` with ``s = max(MU_SHIFT, S_MIN)``. ``S_MIN`` is 0 for
  ``TAPS`` of 6 and more and 1 for ``TAPS`` of 4 and 5 (see Step bound).
- Gradient factor, formed while the FIR runs: ``g = conj(R(t)[k(t)]) * q9``,
  that is ``(xr * q9, -xi * q9)``, 21 bits a component.
- Error: ``e(t) = sat16(d(t) - y(t))`` per component, ready at ``t + 5``.
- Product: ``p = e * g`` as a complex product (38 bits a component).
- Shift: ``sh = max(E + s - 9, 0)``, with the ``E`` of the same reciprocal,
  and ``delta = p >>> sh`` (arithmetic, rounding toward minus infinity).
- Accumulate: ``acc[k] = sat24(acc[k] + delta)`` at the end of cycle
  ``t + 7``. The new value is used by the FIR from cycle ``t + 8``.

The update is applied only when all of these hold, and is dropped otherwise:

- the channel's adapt enable is set,
- ``hg(t - D_REF)`` is valid and not overrange,
- every ``lg(t - j)``, ``j = 0 .. TAPS-1``, is valid and not overrange,
- no chirp start lies in ``lg(t - j)`` for ``j = 0 .. TAPS-2``, so the window
  lies inside one chirp,
- ``Pe(t) <= 2 * Pe(t - 4)``. A window whose power has more than doubled since
  the reciprocal was formed would get a step that is too large, so its update
  is dropped.

Each update carries the tap set that produced ``y(t)``, and lands there even
if a swap happened meanwhile (see Tap sets).

Loop delay and step bound
~~~~~~~~~~~~~~~~~~~~~~~~~

The NLMS loop is counted from the cycle a sample enters the FIR (cycle ``t``,
which is also the first cycle in which a tap written at the end of ``t - 1``
is used) to the cycle its update is used, ``t + 8``. So ``D = 8``, against the
limit of 10: FIR 4, error 1, complex product 2, accumulate 1. The reciprocal
and the gradient factor run beside the FIR and are not in the loop. An
assertion in ``rxc_nlms`` checks the count on every update.

A delayed round-robin update is stable for a single tone only while
``mu / TAPS < 2 sin(pi / (2(2D + 1)))``. With ``D = 8`` that is
``mu < 0.1845 TAPS``.

===== ============ ================= =======
TAPS  bound on mu  largest 2^-s      S_MIN
===== ============ ================= =======
4     0.738        0.5               1
5     0.923        0.5               1
6     1.107        1                 0
7     1.292        1                 0
8     1.476        1                 0
9     1.661        1                 0
10    1.845        1                 0
===== ============ ================= =======

Input stage and path decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chirp starts in every cycle in which ``adc_chirp_start`` is high while the
core accepts samples. Its decision window is its first ``L`` cycles, or fewer
if the next chirp starts earlier. The input stage counts HG and LG samples
that are valid with overrange set in the window. When the window closes, the
decision is pushed to the selector's queue. The channel's path mode in
effect for the chirp sets it:

- Automatic (0): LG if the HG count is above ``CLIP_THRESHOLD``, else HG.
- Forced (1 for HG, 2 for LG): that path, whatever the counts.
- Hold (3): the channel's previous decision, HG after a core reset. The back
  end uses it to keep the path fixed through a calibration sequence, since
  it need not read the path first and race the next chirp start.

The entry also carries the crossfade setting in effect for that chirp. The
two counts and the decision are reported in the status registers in every
mode.

Chirp buffers
~~~~~~~~~~~~~

Each path's buffer is a delay line of ``B`` cycles, written and read in every
cycle. ``B = L`` for odd ``L`` and ``B = L - 1`` for even ``L``, with one
register of padding after the read, so the delay is ``L`` either way. Sample
``n`` of the buffer's own write count goes to macro ``n mod 2`` at address
``(n div 2) mod 512``. As ``B`` is odd, one macro of the pair writes while the
other reads in every cycle. The capacity is 1,023 cycles, enough for chirps of
1,024 samples.

========= ============================================================
Path      32-bit word
========= ============================================================
HG        I (11:0), Q (23:12), HG valid (24), HG overrange (25),
          LG valid (26), chirp start (27), zero (31:28)
LG        ``y`` I (15:0), ``y`` Q (31:16)
========= ============================================================

The LG valid in the HG word is that of ``lg(t - D_REF)``, the LG sample of the
same pin cycle as the HG sample.

A word that the current delay line has not written is never output. The
buffer masks read data (valid and chirp start) unless the word was written at
or after the last clear. Clears come from the core reset and from every chirp
start that changes ``L`` (even where ``B`` stays the same), and take effect
with the write of that chirp's first sample. In terms of the input: a sample
of input cycle ``n`` under the old length is still output only if
``n + B_old < s``, where ``s`` is the input cycle of the first chirp start
with the new length. The decision queue is flushed when the first word
masked by that clear reaches the selector. Every chirp whose start is output
has popped its decision by then, and the decisions of chirps whose starts are
dropped never reach the selector.

Selector
~~~~~~~~

At each unmasked stored chirp start, the selector pops the next decision.
With an empty queue it takes HG and no crossfade. The chirp then goes out on
its path. HG samples are sign-extended to 16 bits. LG samples are ``y``.

- Crossfade: where the chirp's path differs from the previous chirp's, and
  the crossfade is enabled with ``W = 2^XFADE_LOG2`` samples, sample ``i`` of
  the chirp, counted in cycles from its start, valid or not
  (``i = 0 .. W-1``), goes out as
  ``old + (((new - old) * (i + 1) + W/2) >>> XFADE_LOG2)``, where ``old`` and
  ``new`` are the values of the two paths for that sample and ``W/2`` is zero
  for ``W = 1``. A window cut short by the next chirp start ends there.
- Clipped HG: an HG sample whose stored overrange flag is set gets no weight.
  In the crossfade window that sample goes out as the LG value. In a chirp sent
  on HG, such a sample also goes out as the LG value, in the window or not,
  and is counted in the channel's substitution count where the output is
  valid.
- Output: ``fft_chN_valid`` is the stored HG valid and LG valid, unmasked.
  ``fft_chN_chirp_start`` is the unmasked stored chirp start. Data and
  ``fft_chN_path`` are zero in cycles without valid. ``fft_chN_path`` is the
  chirp's path (1 for LG).

After a core reset the previous path is HG.

Latency
~~~~~~~

A sample on the ADC pins in cycle ``n`` is on the FFT pins in cycle
``n + L + C``, for every sample, where ``L`` is the chirp length in effect
for its chirp and ``C = 12 + D_REF`` (16 at the built ``TAPS`` of 9). The limit is 18.

=================================================== ==============
Segment                                             Cycles
=================================================== ==============
input register                                      1
``D_REF``, the HG alignment that the FIR consumes   4 at TAPS = 9
FIR pipeline                                        4
buffer write register                               1
buffer delay ``B`` and padding                      ``L``
SRAM read (address register, macro, capture)        2
selector (difference, product, round)               3
output register                                     1
total                                               ``L + 16``
=================================================== ==============

The HG path reaches its buffer through a delay line of ``D_REF + 4`` registers,
so both buffers write the words of one pin cycle together.

Tap sets and tap store
----------------------

Each channel holds two tap sets of 24-bit accumulators, the active set that
the FIR uses and a shadow set. Each set carries a profile number, a valid bit
and an adapted bit. The store keeps, per channel, 16 profiles of 16 slots in
one 256x32 macro, address ``{profile, slot}``, word ``{Q, I}`` of 16 bits
each. Each profile has a saved bit, cleared by the core reset. A profile
whose saved bit is clear restores, and reads back, the default set.

The profile sequence (``SEQ_LEN`` entries of ``PROFILE_SEQ``) assigns a profile
to each chirp in turn, from entry 0 after a core reset. The position moves by
one at each chirp and wraps to 0 when it stands at or beyond the last entry,
read at the time of the move.

For chirp ``k`` with profile ``p(k)``, whose first sample enters the input
register in cycle ``c``:

1. Swap at cycle ``ts = c + D_REF``, when ``d(ts)`` is the chirp's first HG
   sample. If ``p(k)`` differs from the active set's profile, the shadow set
   (loaded with ``p(k)``) becomes active and the old active set drains. If it
   is the same, nothing changes and adaptation continues.
2. Write-back: eight cycles after the swap, when every update in flight has
   landed, the drained set is written to the store if an update has been
   applied to it since it was loaded (even one that changed no tap), rounded
   to 16 bits, with zero in slots ``TAPS`` to 15 if the profile was never
   saved, and its profile's saved bit is set. The set is then invalid.
3. Prefetch: the profile of chirp ``k + 1`` is read from the sequence now and
   is fixed from here on. If it differs from ``p(k)``, it is loaded into the
   shadow set (from the store, or the default set if not saved). A new
   sequence or ``NOMINAL_GAIN`` that takes effect at chirp ``k + 1`` therefore
   first applies to the profile and default set of chirp ``k + 2``.

The store macro serves one access a cycle. The order of work is write-back,
prefetch, then a ring command. With chirp starts at least 64 cycles apart,
write-back, prefetch and one ring command fit between swaps.

After a core reset, the first configuration is applied at once, entry 0 of the
sequence is loaded into the active set, and only then does the core start
accepting samples, from the next chirp start on the pins.

Ring access to the tap store is specified in ``interface.rst``.

Clocks, resets and modes
------------------------

============ ================ ================================ =============================
Clock        Port             Period                           Domain
============ ================ ================================ =============================
core_clk     ``core_clk``     8 ns (10 ns up to release 1.3)   every unit except the ring
                                                               node and register file
ring_clk     ``ring_clk``     40 ns, asynchronous to core_clk  ring node, register file
shift        both ports       40 ns                            scan shift, each domain on
                                                               its own clock
============ ================ ================================ =============================

- Modes: ``func`` (``scan_en`` = 0, ``test_mode`` = 0), ``shift``
  (``scan_en`` = 1, ``test_mode`` = 1) and ``capture`` (``test_mode`` = 1,
  ``scan_en`` switching), which Scan capture below defines.
- Resets ``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and
  released through a two-flop synchronizer in their own domain, bypassed by
  the pin in ``test_mode``. Each also clears the other domain's end of the
  crossing through a synchronizer, which samples it at that domain's clock
  edge, so a reset never cuts off a take or a command's accept in the cycle
  that loads it.
- Crossing: a request/acknowledge toggle handshake in each direction, each
  toggle through a two-flop synchronizer, the data held by the sender until
  the acknowledge returns. Either reset clears both ends of both handshakes,
  with each request toggle cleared by the receiving end's link reset. That
  net also clears the receiving end's request synchronizer and acknowledge,
  so the toggle and that end enter reset together: at an edge of that end's
  clock for the other domain's reset, and at once for its own. A sending end
  loads its words at one edge and toggles the request at the next, through
  ``send_armed``, which its own link reset clears, so a reset that meets the
  load cancels the send. The held words (``cfg_data``, ``cfg_load`` and
  ``cmd_data`` at the ring end, ``status_data`` at the core end, 309 flops)
  have no reset, since the other end may still take them in the cycles
  before it sees the reset, and the toggles qualify them. A transfer
  replaces the core's configuration only with ``cfg_load`` set, which the
  ring end sets when a configuration register was written since its last
  send or the core has had no configuration since its reset.
- Full scan with 16 chains: chains 0 to 14 on ``core_clk``, chain 15 on
  ``ring_clk``. The scan ports stand in the RTL with the outputs tied low and
  are stitched after placement. No chain ends on the first stage of a
  synchronizer.
- Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``rxc_clock_gate``,
  test enable on ``scan_en``. Gated banks: each tap register, the register
  file, the clip counters and the banks under Clock gates below.

Scan capture
~~~~~~~~~~~~

The tester loads and unloads the chains in shift mode and captures between
them. Its protocol is as follows.

- Clock: the tester's 25 MHz clock (40 ns) drives ``core_clk`` and
  ``ring_clk``. In load and unload both ports pulse, with ``scan_en`` and
  ``test_mode`` high and both resets high, for the length of the longest
  chain.
- ``scan_en`` falls after the last load edge and rises again for unload. It
  changes between 0 and 16 ns after a rising edge of the test clock, counted
  from the clock's mean arrival at the registers, which leaves 23.7 ns for
  its spread to every scan flop and clock gate at 40 ns with 0.3 ns of
  uncertainty. ``test_mode`` stays high throughout.
- Capture pulses one clock only, once or twice at 40 ns, while the other
  port stays low. A crossing between ``core_clk`` and ``ring_clk`` therefore
  starts at a register that holds its loaded value for the whole capture,
  and is timed with a bound of one test period from the last load edge. No
  pattern pulses both clocks.
- Resets: ``core_rst_n`` and ``ring_rst_n`` are high in load and unload. In
  capture the tester may drive either one as a pattern input, changing it
  between 2 and 16 ns after a rising edge of the test clock. With
  ``test_mode`` high they reach the registers past the synchronizers, so
  the capture mode times their recovery and removal at every register of
  both clocks, and the reset logic's faults can be tested. The 2 ns keep a
  reset released at the edge from racing the clock at the synchronizers'
  first stages, which take the pins directly.
- Inputs: ``adc_*``, ``ring_in_*`` and ``scan_in`` hold the pattern's values
  through capture. Outputs are strobed under the budgets of shift mode.
- Unknown captures: the SRAM macros are enabled in every load shift and read
  and write at shifting addresses, so after load their contents and read
  words are unknown. After the first capture pulse every register whose
  next state depends on an SRAM read output is unknown (the read-capture
  registers at each macro). After a second pulse so is every register whose
  next state depends on one of those or on a read output. The tester masks
  these registers on unload, and every other scan register is compared.
  The spare cells' flops are on no chain and are not observed.

The ``capture`` mode's constraints (``constraints/capture.sdc``) hold
``test_mode`` at 1, run both clocks at 40 ns with the uncertainties and
derates of the other modes, and give ``scan_en`` and both resets an input
delay on each clock, 0 to 16 ns for ``scan_en`` and 2 to 16 ns for the
resets.

Clock gates
~~~~~~~~~~~

Each clocked sky130 scan flop draws about 4.7 uW from its clock pin alone in
the workload, whatever its data does. A bank that holds its value in most
cycles therefore takes its clock through a gate whose enable is the one
condition under which the bank loads. The register keeps its asynchronous
reset, and every enable also holds the gate open while that reset is
asserted, so the reset value loads at an edge too. ``status_data`` has no
reset (Crossing, above). A gate costs about as
much as two clocked flops, so banks under about eight flops stay on the free
clock. The registers of an SRAM pin (address, write data and read capture)
stay on the free clock as well, since the flow's SRAM clock groups take only
registers on the macro's own clock net.

In each row below the enable is the condition under which the bank loaded
before, so the bank holds the same value in every cycle.

==================== ======================================== ====== ================================ ==========================================
Module               Registers                                Flops  Enable                           Why it is exact
==================== ======================================== ====== ================================ ==========================================
``rxc_config_core``  ``cfg``, ``cfg_valid``                   153    ``take`` with ``cfg_load``       both loaded only on such a ``take``
``rxc_config_core``  ``tap_cmd``                              44     ``take``                         loaded only on ``take``, with a gate of
                                                                                                      its own for the link reset
``rxc_config_core``  ``status_data``                          112    ``send`` outside the link reset  loaded only on the edge that arms a
                                                                                                      send, so still held until the
                                                                                                      acknowledge returns
``rxc_config``       ``tap_rdata``                            32     the report that completes a      loaded only by that report
                                                                     read command
``rxc_selector``     ``entry``                                128    ``stored & ~flush``              the one write of the queue, which a flush
                                                                                                      overrides
``rxc_tap_bank``     ``seq_last``, ``profile_seq``, ``gain``  100    ``take_settings``                loaded only on ``take_settings``
``rxc_tap_store``    ``cmd_wdata``                            32     ``accept != 0``                  loaded only on an accepted command
``rxc_tap_store``    ``result``                               32     ``running`` and                  the body keeps the priority of bank 0
                                                                     ``result_valid != 0``
``rxc_nlms``         ``set_rdata``                            32     ``set_read``                     loaded only on ``set_read``
``rxc_input``        ``chirp_adapt``, ``chirp_mode``,         48     ``!accepting | start``           the settings follow the configuration
                     ``chirp_length``, ``chirp_fade``,                                                until the first accepted chirp start, then
                     ``chirp_mu``, ``chirp_floor``,                                                   load at each start
                     ``chirp_threshold``
``rxc_input``        ``decision_path``, ``decision_fade``,    26     ``close``                        loaded only when the clip window closes,
                     ``hg_clips``, ``lg_clips``                                                       while ``decision_push`` keeps the free
                                                                                                      clock
``rxc_selector``     ``subst``                                16     ``valid && !path && hg_ovr`` and the former count condition
                                                                     ``subst != '1``
``rxc_nlms``         ``active_set``, ``tap_set``              10     ``start_line[D_REF-1]`` and      the former swap condition
                                                                     ``swap_armed``
``rxc_channel``      ``length``                               11     ``hg_word[27]``                  took ``chirp_length`` at a chirp start and
                                                                                                      held its own value otherwise
``rxc_tap_bank``     ``saved``                                16     ``mark_saved``                   the one write of the profile flags
``rxc_chirp_buffer`` ``delay_q``, ``pad_q``                   10     ``clear``                        loaded only on ``clear``
==================== ======================================== ====== ================================ ==========================================

The selector, tap bank, NLMS engine, input stage and channel stand once per
channel, and the chirp buffer twice, so these 28 gates hold 1,219 flops in
all. The fill count of a chirp buffer stays on the free clock, since
synthesis keeps one count for both buffers of a channel, which a gate in
each buffer would split in two.

Three more banks were loaded in every cycle with a value that differs only
now and then. Each takes an enable from a one-flop flag that marks the
cycles in which the loaded value can differ, and in every other cycle the
load would have taken the value the bank already holds. The flags
``weighted_2``, ``weighted_3`` and ``chirp_new`` are new flops
on the free clock, reset with the bank they serve.

==================== ======================================== ====== ================================ ==========================================
Module               Registers                                Flops  Enable                           Why it is exact
==================== ======================================== ====== ================================ ==========================================
``rxc_selector``     ``product_rows_2``                       92     ``weight_1 != 0`` or             a zero weight gives zero rows, and
                                                                     ``weighted_2``                   ``weighted_2`` marks the cycle after a
                                                                                                      non-zero weight, so the rows take the zero
                                                                                                      once and then hold it
``rxc_selector``     ``scaled_3``                             34     ``weighted_2`` or ``weighted_3`` zero rows give a zero term, so the same
                                                                                                      holds one stage on
``rxc_nlms``         ``floor_q``                              16     ``floor_new``                    a copy of ``chirp_floor`` one cycle old,
                                                                                                      and the input stage's ``chirp_new`` marks
                                                                                                      the cycle after its settings loaded
==================== ======================================== ====== ================================ ==========================================

These 6 gates hold 284 flops, so the 34 gates of the two tables hold 1,503
flops in all.

Clock tree
~~~~~~~~~~

The clock network took 95.9 mW of release 1.2's 223.6 mW outside the SRAM
allowance (run r23), two thirds of the tree's own share in its leaves, so
the tree is planned from the leaves up.

- Sinks: about 13,450 on ``core_clk`` (3,600 of them behind gates) and 620
  on ``ring_clk``. A register pin loads 2.44 fF with reset and 1.78 fF
  without.
- Leaf slew: sign-off allows 150 ps at register clock pins at the typical
  corner. The library's clock buffers switch 1.6 times slower at
  ss_100C_1v60 than at tt_025C_1v80, so the leaves aim at 0.2 ns at the slow
  corner, about 125 ps at the typical one, and leave 25 ps for the wire
  beyond the leaf's own pin. The tree builder's own aim, 0.163 ns, had
  given a leaf about nine registers.
- Leaf size: at 0.2 ns a ``buf_6`` or ``clkbuf_8`` leaf drives about
  0.07 pF, some 20 registers with their wire, so a cluster may take up to
  32 registers within 160 um and the slew decides each leaf. 13,450 sinks
  then need some 1,000 leaves rather than 1,500.
- Levels: from the west pin a trunk of two or three large inverters
  reaches the core's centre (1.6 mm), then about four levels of fanout 5
  to 10 cover the core down to the leaves. Each SRAM group adds its root
  and, for the write and address registers, one delay stage, and the tree
  balances gated and free branches and the port registers with small
  cells, so the deepest sink lies 12 to 18 levels down.
- Gates: each clock gate stands at the centre of the registers that it
  clocks, so that its branch starts there. The tap store's two gates stand
  at their macros' clock pins (below).

The tree for ``core_clk`` is built with a skew bound of 450 ps (150 ps on
the derivative), after each
SRAM has been given a small tree of its own at its pin edge: ``clk0`` on a
leaf of its own, the ``dout0`` capture registers on leaves of up to eight
sinks that arrive in step with it, and the write and address registers one
buffer stage later. The main tree balances the root of each group as one
sink. A capture register may trail its macro by at most 0.1 ns, and a write
or address register may never lead it by more, which
``scripts/check_sram_clock.tcl`` checks at both corners on the routed
layout. The tap store's macros are clocked through a gate opened by the
registered select that the macro samples at the same edge, since the
macro's Liberty power counts every clock edge, selected or not, and the
store is selected in 0.15% of cycles. Those two macros get no group: the
gate stands at the clock pin and the main tree balances it like any gated
branch, with the macro's registers on ordinary leaves. With the gate as the
leaf of a group, the tree had held every other sink back to the gate's
arrival, 0.5 ns later, for 4.6 mW more in the tree (run r24). The port registers and the gated and free branches are balanced by
the main tree.

Clock tree at 8 ns
~~~~~~~~~~~~~~~~~~

The 8 ns grade keeps the leaves' settings (0.2 ns slew at the slow corner,
up to 32 registers within 160 um), since the leaves are sized by sign-off's
typical-corner slew limit and not by the period. What the period changes is
the cost of insertion: every port budget counts from the mean arrival, and
the 5% derate on it takes about 0.1 ns of a port path for each ns of
insertion at the slow corner. The plan is therefore the shortest tree that
the builder balances, with the ports' registers inside its spread. The full
product's builder may spend up to 450 ps of skew on timing, which gives a
shallower tree, and two ``clkbuf_8`` between the clock pin and the tree's
root bring its mean arrival to 3.596 ns at the slow corner, 0.11 ns earlier
than release 1.8's (run r46); the derivative keeps a bound of 150 ps and no
root buffers:

- Trunk: three inverters carry ``core_clk`` from the west pin about 1 mm
  each towards the core's centre, and levels 4 to 9 distribute it.
- Gates and SRAM groups: the 75 clock gates and the SRAM groups' roots sit
  at level 10; each gate stands at its registers, and each SRAM group has
  its ``clk0`` leaf, capture leaves in step with it and one later stage for
  the write and address registers.
- Leaves: 8,213 of the 13,458 sinks lie 11 levels down and the deepest 14.
- Port registers: the ADC registers stand at their pins at the west edge,
  near the clock pin; sign-off holds every register on a port path within
  500 ps of the mean arrival at every corner (a block with macros).

Release 1.4 reaches a mean arrival of 3.692 ns at the slow corner (3.236 to
4.094 ns), 2.068 ns at the typical and 1.372 ns at the fast corner, with
1,523 tree cells, and the port registers within 0.455 ns of the mean (run
r29). The SRAM groups' bounds and the gated banks are checked at both
corners on the routed layout by ``make check-sram-clock-routed``, and the
ports' registers by sign-off's ``clocks`` check.

The skew and the port skew
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's clock skew of 0.858 ns (0.766 ns in release 1.3) is sign-off's
spread of the registers' clock arrivals at the slow corner, 3.236 to 4.094
ns, and both ends are the SRAM groups as planned: the earliest sinks are
capture registers of the LG chirp buffers, which arrive with their macro's
pin leaf, and the latest are the HG buffer's write and address registers,
which come one buffer stage after the macro so that they never lead it. Its
port skew of 0.455 ns (0.283 ns in release 1.3) is the same early capture
registers, which drive the FFT outputs: ``u_channel1.u_lg_buffer.capture[31]``
at 3.237 ns against the mean of 3.692 ns. The ADC registers, which release
1.4 placed at their pins on the west edge, lie well inside that bound at
sign-off, but on some layouts come early at the slow corner and late at the
fast one: their branch is long wire and large buffers, whose delay grows
less from the fast to the slow corner than that of the gates and small cells
in front of most registers. That is what narrows the chirp-start input's
window at global routing (``doc/margins.rst``).

Main's flow (run r32, build u) keeps the tree's settings and reaches a mean
of 3.681, 2.053 and 1.368 ns at the slow, typical and fast corners, within
0.1 ns of release 1.4's, with a clock skew of 0.846 ns and a port skew of
0.195 ns (the selector's FFT chirp-start register, 3.486 against 3.681 ns;
the LG capture registers no longer lead by 0.455 ns). Its tree has 1,745 cells, 223 more than release 1.4's, for
2.3 mW more; which of the flow's changes grew it was not isolated. For a
next layout we plan the same trunk and levels, the SRAM groups as they
stand (their bounds decide the capture registers' arrival), and the port
registers left inside 0.2 ns of the mean at every corner, well inside the
0.5 ns bound.

Memories
--------

Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683 x 417 um) hold the chirp
buffers, a pair per path per channel. Two
``sky130_sram_1kbyte_1rw1r_32x256_8`` (480 x 398 um) hold the tap store.
Macro area is 2.66 mm2. Only port 0 is used, because its pins lie on the
south and west edges. Port 1 is held deselected.

The macros register their inputs on the rising edge and drive read data after
the falling edge. The macro model drives unknown values from just after the
next rising edge, so each ``dout0`` bit is captured at that rising edge by a
flop at the pin. The capture flops are clocked in step with their macro, and
only the write and address registers may be clocked later. The kit gives
these macros a 25 C typical view only, so every SRAM timing figure is an
estimate on that view, derated by 10%.

Floorplan
---------

The outline is 1.6 times wider than tall, at a starting utilization of 56%,
counted as synthesized cell area plus macro area over the core area at the
floorplan, before scan, taps and buffers. With about 1.05 mm2 of cells the
core is about 3,250 x 2,030 um and the die about 6.7 mm2, under the limit of
7 mm2. The outline is fixed at RTL freeze.

- Buffer wall, east of centre: two columns of four 32x512 macros, 60 um between
  columns. Channel 0 owns the top two rows, channel 1 the bottom two. Within a
  channel the two rows face each other across a 150 um inner channel, and the
  outer rows sit flush with the core edge. The west column holds HG, the east
  column LG.
- West band: input registers along the west edge, then each channel's FIR and
  NLMS engine (channel 0 north, channel 1 south). The tap store macros sit at
  the north and south core edges next to the buffer wall, facing their
  channel. The ring node is near its pins on the north edge.
- East strip: selectors and output registers, beside the mouths of the inner
  channels and the output pins.
- Each macro's capture, write and address registers are placed at its pins
  before global placement. The rest of each inner channel is kept free of
  other logic by soft blockages.
- Each channel's HG delay line (``hg_line``, whose stages meet only each
  other) is held through global placement in a box of the west band beside
  its inner channel's mouth, between the ADC inputs and the HG buffer's
  write registers; left free, it drifted into the east strip, and its words
  crossed the buffer wall twice (run r46).
- Power: met1 rails, met4 vertical and met5 horizontal straps, met5 across the
  SRAMs to their met4 supply stripes. Signals use met1 to met4.
- Supply feed: met5 is the top metal, so the chip's grid meets the block's
  met5 straps at the core's west and east edges only. The IR drop is judged
  with each strap fed at both of its ends, and no other point.

Timing budgets
--------------

At the slow corner (ss, 1.60 V, 100 C, 5% OCV, 0.3 ns setup uncertainty) a
stage of the 8 ns grade has 6.1 ns for logic and wire after clock to output,
setup, the scan multiplexer, the derate and the skew between gated and free
branches. Releases up to 1.3 ran at 10 ns and had 8.0 ns.

============================== ========== ==========
Item                           8 ns grade 10 ns
============================== ========== ==========
period                         8.0        10.0
setup uncertainty              0.3        0.3
clock to output and setup      0.9        0.9
scan multiplexer               0.2        0.2
5% derate on the path          0.3        0.4
gated against free skew        0.2        0.2
logic and wire                 6.1        8.0
============================== ========== ==========

The port budgets count from the tree's mean arrival, and the 5% derate on
that arrival (about 4 ns at the slow corner) costs a port path some 0.4 ns
more, since the launch is late-derated and the capture early-derated.

=========================== =========== ========== ========== =================================
Ports                       Outside     Inside     Inside     First or last cell
                                        at 8 ns    at 10 ns
=========================== =========== ========== ========== =================================
ADC words and flags         5.5 ns      2.2 ns     4.2 ns     a pin register, nothing between
``adc_chirp_start``         5.5 ns      2.2 ns     4.2 ns     eight flops, nothing between
FFT outputs                 4.0 ns      3.7 ns     5.7 ns     an output register
scan ports, func mode       40%         4.5 ns     5.7 ns     the chain's first or last flop
ring ports                  18 ns       21.7 ns    21.7 ns    ring_clk at 40 ns in both grades
=========================== =========== ========== ========== =================================

Inside is the period less the outside budget and the 0.3 ns uncertainty,
before the derate on the arrival. The 2.2 ns of an ADC input must also hold
the hold delay that the fast corner asks on the same path, since its
minimum outside delay is zero. Hold is met at the fast corner with 50 ps of
uncertainty.

The SRAMs drive read data after the falling edge, so the read path from the
macro's clock to its capture flop has half a period, 4.0 ns at 8 ns against
5.0 ns at 10 ns. The typical view gives 0.38 to 0.53 ns from the falling
edge to the pin, 0.6 ns with the 10% derate, which leaves about 3 ns for the
wire and setup at the pin. That is an estimate, since the kit has no slow
view of the macros. A hot macro, which the design review put at a miss of
up to 2.8 ns at 10 ns, would miss by up to 3.8 ns at 8 ns.

The derivative Pasig-RXC-512
----------------------------

Pasig-RXC-512 is the same design for chirps of up to 512 samples, at the
125 MHz grade from its first release. Its interface is specified in the
interface document, section "The derivative Pasig-RXC-512". The RTL is the
full product's with the define ``PASIG_RXC_512``, which sets the longest
chirp to 512 (``MAX_CHIRP_LEN``), the part code to 0x53 and the chirp
buffers' address width to 8 bits, and puts each buffer in a pair of
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Nothing else changes, so the
latency is ``L + 16`` with ``L`` the length in use, the NLMS loop is 8
cycles and ``TAPS`` is 9. Without the define the RTL elaborates to release
1.4's logic, which an equivalence proof against release 1.4's RTL holds.

Derivative memories
~~~~~~~~~~~~~~~~~~~

Ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (479.78 x 397.5 um) give
1,907,125 um2: eight for the chirp buffers, a pair per path per channel, and
the tap store's two as before. Sample ``n`` goes to macro ``n mod 2`` at
address ``(n div 2) mod 256``. A pair holds 512 words and the word read in a
cycle is never the one written, so the longest delay is 511 cycles, which an
odd ``L`` of 511 uses directly and an ``L`` of 512 reaches with the padding
register. Only port 0 is used. The read timing is that of the full
product's tap-store macros, from the same 25 C typical view, so every SRAM
timing figure of the derivative is an estimate as well.

Every macro keeps the full product's clock groups: ``clk0`` on a leaf of its
own, the capture registers on leaves in step with it, and the write and
address registers one stage later, checked at both corners on the routed
layout (a capture register at most 0.1 ns behind its macro, no write or
address register ahead of it by more). The tap store's two macros stay
behind their clock gates with no group.

Derivative outline
~~~~~~~~~~~~~~~~~~

The outline is counted as for the full product, from the derivative's first
synthesis (98,359 cells):

====================================== ===================
Item                                   Value
====================================== ===================
synthesized cell area                  969,934 um2
macro area                             1,907,125 um2
core at 56% utilization                5,137,605 um2
core, 1.6 times wider than tall        2,867.1 x 1,791.9 um
die, 10 um margin                      2,887.1 x 1,811.9 um
die area                               5,231,186 um2
====================================== ===================

The die stays under the limit of 5,350,000 um2. The floorplan moves the core
edges to whole rows where the macros' top edges meet the routing grid, so
the core is 2,867.2 x 1,784.3 um: 56.2% at the floorplan, 1.607 times wider
than tall.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

The full product's wall of four macro rows is about 1,950 um tall and does
not fit a core of 1,792 um, so the derivative's floorplan is new and follows
the data flow from west to east, channel 0 north and channel 1 south.

- Each channel's four buffer macros stand in one row along its own core
  edge, 60 um apart for their west pins: channel 0 at the north edge in R0
  (pins down), channel 1 at the south edge in MX (pins up). West to east a
  row holds the LG pair and then the HG pair. The row stops 20 um inside
  the east edge, because the east macro has four port-1 tie pins on that
  edge, so it spans x from about 757 to 2,857 um.
- Each channel's tap-store macro stands in its row 60 um west of the LG
  pair (x about 217 to 697 um), beside the tap banks that it fills and
  saves.
- Between the rows lies the central band, about 989 um tall (969 um inside
  the halos) and the core's full width, 2.8 mm2. Each channel's logic,
  about 1.26 mm2 at the placer's density of 0.5, fills its half of the
  band, 1.29 mm2, so there is no room for fences. The placer is left to
  follow the data: the FIR and NLMS engine under and west of the LG pair,
  so the FIR outputs rise into the LG pair's write registers, the tap banks
  between them and the tap-store macro.
- Input registers stand at the ADC pins on the west edge, in each channel's
  half of the band. The HG words reach the HG pair through their delay line
  of ``D_REF + 4`` registers (8 at ``TAPS`` 9), but the NLMS engine reads
  the line at ``D_REF`` and at its end, so its last step into the HG pair's
  write register is one stage of up to 1.5 mm.
- The selectors and output registers stand at the east end of the band, at
  the FFT pins, which face the middle of each channel's half of the band.
- The ring pins stand on the north edge and the test pins on the south
  edge, west of the tap-store macros (about 200 um of edge), and the ring
  node near its pins.
- The capture, write and address registers of every macro are placed at its
  pins before global placement, and soft blockages keep the 60 um gaps
  between the macros of a row free of other logic.
- Each channel's HG delay line is held through global placement in a box
  of the band west of the HG buffers; left free, channel 0's drifted into
  the strip beside the upper tap store (run r46).

The placed cells of the full product took 1.26 mm2 of 0.97 mm2 synthesized,
so the derivative's cells should take about 1.27 mm2, some 45% of the
central band on average. The project's floorplan check holds a local density bound
beside the utilization. The floorplan is judged at placement and global
route: overflow (at most 10 tracks, aiming at release 1.4's 4), the density
and congestion maps, the length of the FIR-to-LG-buffer wires, and each
crossing's slack against the budgets below.

Derivative budgets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the 8 ns grade's budgets (see Timing budgets): 6.1 ns
of logic and wire a stage (about 6.0 ns), 2.2 ns from an ADC pin to its register
and 3.7 ns from an output register to its pin. The function is fixed cycle
for cycle, so no register can be added, and each long crossing must fit by
placement and buffering:

================================ ============ ===================================
Crossing                         Length       Stages
================================ ============ ===================================
ADC pin to input register        under 60 um  2.2 ns, the register at the pin
HG line end to the HG pair       up to 1.5 mm one stage into the write register
FIR output to the LG pair        about 0.5 mm one stage into the write register
write register to the far macro  about 0.5 mm one stage, ``word_q`` serves the pair
fill count (HG buffer) to LG     about 1 mm   one stage, shared after synthesis
LG capture to the selector       about 2 mm   one stage, through the bank mux
decision, input to selector      about 2.7 mm one stage, ends at a gate enable
tap store to the tap banks       about 0.5 mm one stage each way
status to the ring node          about 3 mm   crossing, 8 ns bound
output register to FFT pin       under 60 um  3.7 ns
================================ ============ ===================================

A repeated met3 or met4 wire of 2 mm takes about 1.3 ns at the slow corner,
so the longest single-stage crossing leaves some 4.7 ns of the stage to its
logic. The decision ends at a clock gate's enable, which must arrive before
the gate's earlier clock, so that path is judged on its own. Each crossing
is judged by its slack at global route.

Derivative clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the full product's leaves, 0.2 ns of slew at the slow
corner with up to 32 registers within 160 um, and the SRAM groups above,
with a skew bound of 150 ps. The clock pin is at the middle of the west edge,
so the trunk runs east along the middle of the band, where most registers
are, and the macros' groups hang off it at the north and south edges,
about 500 um away. The core is 10% narrower and 11% lower than the full
product's, so we expect a mean insertion slightly below release 1.4's 3.69 ns
at the slow corner, with the SRAM groups again at both ends of the spread.

Release 1.0 of the derivative reaches a mean arrival of 3.678 ns at the
slow corner, 2.052 ns at the typical and 1.363 ns at the fast corner, within
0.02 ns of release 1.4's, with 1,843 tree cells (14.11 mW), a clock skew of
0.802 ns and a port skew of 0.396 ns (run r35). We had expected the
smaller core to shorten the tree a little; it did not, so the core's size is
not what sets the insertion, and which branches set it was not traced. The
latest port register is a write-address register of channel 1's
LG pair, one stage after its macro as planned.

The power grid keeps the full product's scheme (met1 rails, met4 and met5
straps, met5 across the macros) and its feed points at both ends of every
met5 strap on the west and east core edges. The straps are 11% shorter, but
the band's logic now hangs from only the straps over the band, about 36 a
rail against some 74 over release 1.4's west band, since met4 stops at the
macros' halos. A strap fed at both ends with the band's current (about
3.5 mA a strap) gives some 21 mV, about 1.2%, against the limit of 2%, so
the chip keeps about 0.8% for its own grid. Release 1.0 measured 0.77% on
VDD and 0.76% on VSS (run r35), so the estimate was pessimistic, and the
integration notes give the chip 1.22% and 1.24%.
