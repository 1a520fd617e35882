Pasig-RXC interface
===================

This is what an integrator and a testbench see of ``pasig_rxc``: its ports,
the register ring, the registers, the resets, and the outcome wherever two
requests meet on one resource. The function behind it is specified in
``plan.rst``.

Ports
-----

========================== ===== ===== ========== ==========================================
Port                       Dir   Width Clock      Function
========================== ===== ===== ========== ==========================================
``core_clk``               in    1                core clock, 125 MHz (100 MHz to release 1.3)
``core_rst_n``             in    1     async      core reset, active low
``ring_clk``               in    1                ring clock, 25 MHz
``ring_rst_n``             in    1     async      ring reset, active low
``adc_chN_hg_i``           in    12    core_clk   HG in-phase sample, two's complement
``adc_chN_hg_q``           in    12    core_clk   HG quadrature sample
``adc_chN_hg_valid``       in    1     core_clk   HG sample valid
``adc_chN_hg_ovr``         in    1     core_clk   HG converter overrange
``adc_chN_lg_i``           in    12    core_clk   LG in-phase sample
``adc_chN_lg_q``           in    12    core_clk   LG quadrature sample
``adc_chN_lg_valid``       in    1     core_clk   LG sample valid
``adc_chN_lg_ovr``         in    1     core_clk   LG converter overrange
``adc_chirp_start``        in    1     core_clk   first sample of a chirp, both channels
``fft_chN_i``              out   16    core_clk   output in-phase sample
``fft_chN_q``              out   16    core_clk   output quadrature sample
``fft_chN_valid``          out   1     core_clk   output valid
``fft_chN_chirp_start``    out   1     core_clk   first sample of a chirp
``fft_chN_path``           out   1     core_clk   the chirp's path, 1 for LG
``ring_in_valid``          in    1     ring_clk   ring word valid
``ring_in_data``           in    16    ring_clk   ring word
``ring_out_valid``         out   1     ring_clk   ring word valid, registered
``ring_out_data``          out   16    ring_clk   ring word, registered
``scan_en``                in    1                scan enable, 0 in function
``test_mode``              in    1                test mode, 0 in function
``scan_in``                in    16               scan chain inputs
``scan_out``               out   16               scan chain outputs
========================== ===== ===== ========== ==========================================

``N`` is 0 or 1. There is no back-pressure: the ADC side is sampled at every
rising edge of ``core_clk`` and the FFT side must take a sample in every cycle
in which valid is high. Every output is defined in every cycle: data and
``fft_chN_path`` are zero in cycles without valid, and ``ring_out_data`` is
zero without ``ring_out_valid``. ``scan_out`` is tied low in the RTL and
driven by the chains after scan insertion.

Release 1.4 is the 125 MHz grade: ``core_clk`` may run at 8 ns, and the
converters at 125 MS/s, one complex sample per channel per cycle. Releases
up to 1.3 are the 100 MHz grade. Both grades have the same function, cycle
for cycle, the same ports, registers, latency and ``ID`` value, and the same
port budgets in ns: 5.5 ns outside for the ADC inputs, 4.0 ns for the FFT
outputs and 18 ns each way for the ring ports on the 40 ns ``ring_clk``.
Ring operations and resets take the same number of ``ring_clk`` cycles in
both grades, so they span more ``core_clk`` cycles at 8 ns.

The top has two parameters: ``TAPS`` (taps per equalizer, default 9) and ``NODE_ID``
(ring node address, default 1).

The derivative Pasig-RXC-512 (see `The derivative Pasig-RXC-512`_) has the
same ports, timing and register map, and differs only in its chirp length and
``ID`` code.

ADC side
--------

A sample on the pins in cycle ``n`` appears on the FFT pins in cycle
``n + L + C``, ``C = 12 + D_REF`` (16 at the built ``TAPS`` of 9), for every sample, as
long as its chirp length ``L`` stays in force. Each channel's samples are
processed independently. ``adc_chirp_start`` marks the first sample of a chirp
for both channels.

Chirps must start at least 64 cycles apart. A change of ``L`` takes effect at
the next chirp start. Samples before it are still output only if their input
cycle ``n`` satisfies ``n + B_old < s`` (``s`` the input cycle of that chirp
start, ``B_old`` the old buffer delay), so an idle gap of at least the old
``L`` plus 18 cycles ahead of the change loses nothing. The decisions of the
dropped chirps are discarded with them.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A frame is three consecutive
valid words: header, address, data. A header is the first valid word after a
cycle without valid, or the first valid word after a complete frame.

============ ========= ====================================================
Word         Bits      Field
============ ========= ====================================================
header       15:12     node address
header       11:10     operation: 0 none, 1 read, 2 write, 3 reserved
header       9:8       status, sent as 0: 0 not taken, 1 done, 2 error,
                       3 busy
header       7:0       tag, passed through unchanged
address      15:0      register address
data         15:0      write data; read data on the way out
============ ========= ====================================================

Every word leaves the node exactly three ``ring_clk`` cycles after it
arrived, with its valid bit. A frame whose node address equals ``NODE_ID``,
whose operation is not 0 (none) and whose status is 0 is taken: the node
sets the status and, for a read, puts the register's value in the data word
(zero on error or busy). A write takes effect only with status 1. Any other
frame, an incomplete frame and words between frames pass unchanged.

Status 2 (error) is returned for an unknown address, a write to a read-only
register, operation 3 (whose data word passes unchanged), and an access to a
core resource (``TAP_CMD`` and the registers from 0x20 on) while the core is
not up. Status 3 (busy) is returned for a write to ``TAP_CMD`` while a tap
command is still running.

The core is up, as the ring node sees it, from the time the core has received
its configuration after a core reset and reported itself ready, until the
next assertion of ``core_rst_n``. A ring reset alone leaves it up, and the
status copies read zero after it until the core reports again.

Registers
---------

All registers are 16 bits. Unlisted bits read as zero and are ignored on
write.

====== ================== ====== ========= ============================================
Addr   Name               Access Reset     Fields
====== ================== ====== ========= ============================================
0x00   ID                 RO     0x52xx    15:8 0x52, 7:4 TAPS, 3:0 revision 2
0x01   CTRL               RW     0x0003    0 ch0 adapt enable, 1 ch1 adapt enable,
                                           3:2 ch0 path mode, 5:4 ch1 path mode
                                           (0 automatic, 1 HG, 2 LG, 3 hold)
0x02   CHIRP_LEN          RW     1024      10:0 L, used clamped to 64 .. 1024
0x03   XFADE              RW     0x000E    2:0 XFADE_LOG2 (used clamped to 6),
                                           3 crossfade enable
0x04   MU_SHIFT           RW     4         3:0 step exponent ``s``, used no lower
                                           than S_MIN
0x05   POWER_FLOOR        RW     1024      15:0 ``EPS``
0x06   CLIP_THRESHOLD     RW     0         10:0 HG clips allowed in a chirp on HG
0x07   NOMINAL_GAIN_I     RW     16229     default tap, real (Q6.10, 24 dB)
0x08   NOMINAL_GAIN_Q     RW     0         default tap, imaginary
0x09   SEQ_LEN            RW     0         3:0 sequence length minus one
0x0A   PROFILE_SEQ0       RW     0         entries 0..3, entry j in bits 4j+3..4j
0x0B   PROFILE_SEQ1       RW     0         entries 4..7
0x0C   PROFILE_SEQ2       RW     0         entries 8..11
0x0D   PROFILE_SEQ3       RW     0         entries 12..15
0x10   TAP_ADDR           RW     0         3:0 slot, 7:4 profile, 8 channel
0x11   TAP_WDATA_I        RW     0         tap to write, real
0x12   TAP_WDATA_Q        RW     0         tap to write, imaginary
0x13   TAP_CMD            WO     0         1:0 command: 1 write tap, 2 read tap,
                                           0 and 3 none; reads as 0
0x14   TAP_STATUS         RO     0         0 busy, 1 last command refused
0x15   TAP_RDATA_I        RO     0         tap read back, real
0x16   TAP_RDATA_Q        RO     0         tap read back, imaginary
0x20   CH0_HG_CLIPS       RO     0         HG clips in ch0's last decision window
0x21   CH0_LG_CLIPS       RO     0         LG clips in ch0's last decision window
0x22   CH1_HG_CLIPS       RO     0         as 0x20 for ch1
0x23   CH1_LG_CLIPS       RO     0         as 0x21 for ch1
0x24   PATH_STATUS        RO     0         0 ch0 last decision, 1 ch1 last decision,
                                           2 core ready
0x25   CH0_SUBST          RO     0         ch0 clipped HG samples of chirps sent on
                                           HG that went out as LG, saturating
0x26   CH1_SUBST          RO     0         as 0x25 for ch1
====== ================== ====== ========= ============================================

Registers 0x01 to 0x0D form the configuration. The status registers 0x20 to
0x26 are copies that the core sends through the crossing, and a copy is at
most 10 ``ring_clk`` cycles old when it is read. They read as zero after a
core reset until the core reports again.

A channel in path mode 3 (hold) keeps, for each chirp, the path of its last
decision, which is the one that ``PATH_STATUS`` shows once the previous
decision window has closed. The clip counts do not change it, and after a
core reset it is HG. The clip counters and their status registers count as
in the other modes, and a chirp on the same path as the one before it has no
crossfade. The host can thus freeze the path without reading it first.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

After any write to 0x01 to 0x0D, the ring node sends the whole configuration
to the core in one handshake. A configuration captured by the core in cycle
``c`` takes effect at the first chirp start at the input stage after ``c``, for
every field. A write is in effect for every chirp that starts on the pins 9
``ring_clk`` cycles or more after its data word arrives. Each chirp is
processed with the configuration in effect at its start, including its
crossfade setting in the selector, but a new profile sequence or
``NOMINAL_GAIN`` shapes the tap sets one chirp later, as the design plan
gives under Tap sets. Several writes between two chirp starts take effect
together. After a core reset the first configuration to arrive takes effect
at once.

Nothing else changes the core's configuration. After a ring reset alone the
core keeps its configuration until the next write to 0x01 to 0x0D, which
sends all of 0x01 to 0x0D as they then stand, reset values included.

Tap access
~~~~~~~~~~

The host writes ``TAP_ADDR`` (and ``TAP_WDATA_I``/``_Q`` for a write) and then
``TAP_CMD``. A command uses ``TAP_ADDR`` and ``TAP_WDATA_I``/``_Q`` as they are
when ``TAP_CMD`` is written. ``TAP_STATUS`` bit 0 is set from that write until
the core reports the command done, at most 36 ``ring_clk`` cycles after the
data word of the write arrives, the waits below included. A reset in between
clears it (see Resets). A read's result is then in ``TAP_RDATA_I``/``_Q``.

- A write goes to the store. If the profile is held in a tap set of that
  channel and the slot is below ``TAPS``, the set's tap is overwritten too
  (fraction bits cleared). An NLMS update landing on that tap in the same cycle
  is lost. Later updates add to the written value.
- The first write to a profile whose saved bit is clear first fills its other
  15 slots with the default set, then writes the slot and sets the saved bit.
- A read returns the live tap of a set that holds the profile (rounded to 16
  bits), else the store word, or the default set for a profile never saved.
- A command waits while the channel's store is busy with write-back or
  prefetch, and from the cycle after a swap until that swap's write-back and
  prefetch are done. A command started before then can reach a set up to 4
  cycles after the swap (``TAPS + 3`` for a first write), the draining set
  included, whose write-back follows the command. A write to the profile
  being saved therefore survives either way.
- A profile written by the ring while it is being prefetched cannot occur,
  because the command waits for the prefetch.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers: ``core_rst_n`` on ``core_clk`` and ``ring_rst_n`` on
``ring_clk``. Each also reaches the other domain through a synchronizer,
which asserts it there at the second edge of that domain's clock. The
minimum length of each reset is 8 ``ring_clk`` cycles (320 ns), which covers
the synchronizers in both directions.

================ ====================================== ==============================================
Event            Core domain                            Ring domain
================ ====================================== ==============================================
core reset alone datapath, buffers' fill counts,        register file kept; ``TAP_CMD`` and the status
                 decision queue, tap sets, saved bits,  registers (0x20 on) refused (error) until the
                 configuration and status cleared;      core is up again; a tap command in flight is
                 FFT outputs zero; ADC ignored          dropped: ``TAP_STATUS`` bit 0 clears within two
                                                        ``ring_clk`` cycles, bit 1 and ``TAP_RDATA``
                                                        keep their values, and the host issues the
                                                        command again once the core is up; the whole
                                                        configuration is sent again when the reset ends
ring reset alone keeps running on its last              register file to reset values; ring outputs
                 configuration; handshake ends          zero; a tap command that the core has not
                 cleared                                started is dropped, and one that it has started
                                                        completes but is not reported; ring input
                                                        ignored
================ ====================================== ==============================================

After ``core_rst_n`` rises, the core takes the first configuration, loads the
first profile of the sequence, reports ready, and accepts ADC samples from the
next chirp start on the pins. Samples before that chirp start are ignored, so
the first output is that chirp's first sample, ``L + C`` cycles later. A read
of ``PATH_STATUS`` whose data word arrives 21 ``ring_clk`` cycles or more after
the rise (or after that of ``ring_rst_n``, where it rises later) returns bit 2
set.

After ``ring_rst_n`` rises, the node handles frames whose header arrives at
the third rising edge of ``ring_clk`` after the rise or later. Words that
arrive earlier are dropped, and the first valid word handled is a header.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - configuration capture and chirp start in the same core cycle
     - the configuration waits for the next chirp start
   * - change of ``L`` with data in flight
     - older samples output only while ``n + B_old < s``; their decisions discarded
   * - ring tap write and write-back of the same profile
     - the write survives (see Tap access)
   * - ring tap write and NLMS update on one tap in the same cycle
     - the ring write wins in that cycle
   * - ring tap command and prefetch
     - the command waits for the prefetch
   * - two host writes to ``TAP_CMD``
     - the second gets busy (3) and is dropped
   * - register write during a configuration transfer
     - the register changes; the configuration is sent again after the transfer completes

The derivative Pasig-RXC-512
----------------------------

Pasig-RXC-512 is the same block for chirps of up to 512 samples, built from
the same RTL with the define ``PASIG_RXC_512``. Its cell is still called
``pasig_rxc``, with the same ports, clocks, port budgets, register map and
function, cycle for cycle, for every chirp length from 64 to 512. It runs at
the 125 MHz grade (``core_clk`` at 8 ns) from its first release. Only these
differ:

===================== ======================== ======================================
Item                  Full product             Derivative
===================== ======================== ======================================
``ID`` bits 15:8      0x52 (``ID`` 0x5292)     0x53 (``ID`` 0x5392)
``CHIRP_LEN`` reset   1024                     512
``L`` in use          ``CHIRP_LEN`` clamped to ``CHIRP_LEN`` clamped to 64 .. 512
                      64 .. 1024
longest delay         1,023 cycles             511 cycles
chirp buffers         eight 512x32 SRAMs       eight 256x32 SRAMs
===================== ======================== ======================================

``CHIRP_LEN`` keeps its 11-bit field and reads back what was written, so a
host that writes 600 reads 600 and gets chirps of 512 samples, as the full
product gives 1,024 for any value above 1,024. ``L`` in the latency rule is
always the length in use: with 600 written, a sample leaves ``512 + 16``
cycles after it arrived. Software tells the two products apart by bits 15:8
of ``ID``.

Each path's buffer is a pair of 256-word macros that hold sample ``n`` in
macro ``n mod 2`` at address ``(n div 2) mod 256``. A pair holds 512 words,
and since the sample read in a cycle is never the one written in it, the
longest delay is 511 cycles. An odd ``L`` is the buffer delay itself and an
even one adds the padding register, as in the full product, so ``L`` of 512
reads at a delay of 511.
