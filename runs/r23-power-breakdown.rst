Run 23: where release 1.2's workload power goes
===============================================

Release 1.2 signs off at 303.6 mW on the ``workload`` run at tt_025C_1v80
(run r22). Nothing said where that power goes, so we took sign-off's own
power inputs for the release 1.2 layout (final DEF SHA-256
``5502bc50...5a15d8``, the layout of r22) and split the figure before
changing anything. ``make power-breakdown`` does it: it reads the sign-off
folder's database, typical extraction, port loads and per-pin activity
(``scripts/power_breakdown.tcl``), traces both clock networks from their
ports, and writes the tables below (``scripts/power_tables.py``).

The sign-off folder is that of a whole sign-off of the release 1.2 DEF in
the working tree, whose ``power_mw`` of 303.620 mW equals r22's.

Reproduction
------------

The instance powers of that session add up to 223.620 mW; with the
allowance of 8 mW for each of the ten SRAMs that gives 303.620 mW, exactly
sign-off's figure. The script fails where the two differ by over 1%, and
``make power-selftest`` shows it failing against a figure 5% higher.

By group
--------

The register clock pins are the internal power of every register with
all its pins held still but the clock, plus the share of each clock net's
switching that charges pins rather than wire (from the extracted pin and
wire capacitance of that net). Macro clock pins are counted in the same
row for their pin capacitance only; the macros' own internal power is in
the SRAM row.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal mW
     - Switching mW
     - Total mW
   * - clock tree buffers and inverters
     - 2,778
     - 15.55
     - (below)
     - 15.55
   * - clock gates
     - 39
     - 0.13
     - (below)
     - 0.13
   * - clock wires
     - 
     - 
     - 10.97
     - 10.97
   * - register and macro clock pins
     - 14,059
     - 56.09
     - 13.20
     - 69.29
   * - registers, data and outputs
     - 
     - 7.20
     - 6.65
     - 13.85
   * - logic gates
     - 77,001
     - 22.62
     - 30.69
     - 53.31
   * - buffers and inverters added by the layout flow
     - 27,049
     - 6.28
     - 27.86
     - 34.14
   * - hold buffers
     - 431
     - 0.12
     - 0.09
     - 0.21
   * - SRAM macros, by their Liberty
     - 10
     - 25.93
     - 0.08
     - 26.17
   * - SRAM allowance
     - 10
     - 80.00
     - 
     - 80.00

Leakage is 0.16 mW in all, 0.16 of it in the SRAMs. The clock network,
from the port to the register pins, takes 95.9 mW, 43% of everything but
the SRAM allowance. Of a register's 4.9 to 5.7 uW, about 4.7 uW is its
clock pin (``sdfrtp_1``: 0.048 pJ a cycle, 2.44 fF), whatever its data do.

By unit
-------

Logic between registers goes to the unit of the nearest register, macro or
port that it feeds. The clock network is a row of its own; the SRAMs'
Liberty power is in their unit (chirp buffers 11.2 mW a channel, tap
store 3.9 mW).

.. list-table::
   :header-rows: 1

   * - Unit
     - Channel 0 mW
     - Channel 1 mW
   * - FIR
     - 44.39
     - 43.91
   * - NLMS
     - 20.05
     - 20.33
   * - chirp buffers
     - 15.84
     - 16.11
   * - selector
     - 3.45
     - 3.50
   * - channel pipeline (delay lines, decision and control)
     - 1.81
     - 2.13
   * - input stage
     - 1.35
     - 1.37
   * - tap store (shared)
     - 7.22
     - 
   * - register ring and configuration (shared)
     - 2.06
     - 
   * - clock network (shared)
     - 39.85
     - 
   * - top level and ports
     - 0.27
     - 

Clock gates
-----------

The RTL instantiates 39 gates. 2,032 of the 13,449 ``core_clk`` sinks
(15.1%) are behind one.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Sinks each
     - Enable high
     - Gate open
   * - NLMS tap values, 18 a channel (``u_nlms.set[s].tap[j].u_gate``)
     - 48-bit tap
     - 48
     - 4.4 to 5.0% of cycles
     - the same
   * - input stage counters, one a channel (``u_input.u_count_gate``)
     - clip and sample counters
     - 34
     - 83.8%
     - 83.8%
   * - configuration registers (``u_config.u_gate``, on ``ring_clk``)
     - command and settings
     - 236
     - 0.58%
     - 0.15%

Each gate lies within 3 to 190 um of the centre of its registers, which
spread over 100 to 340 um.

The bigger waste is the other way round: 2,372 registers in 247 banks are
clocked in every cycle while their outputs change in under 5% of them,
11.2 mW of register power. The largest:

.. list-table::
   :header-rows: 1

   * - Bank
     - Registers
     - Output changes a cycle
     - mW
   * - ``u_config_core.cfg``
     - 152
     - 0.0000
     - 0.72
   * - ``u_selector.entry`` (each channel)
     - 128
     - 0.0000
     - 0.61
   * - ``u_config_core.status_data``
     - 112
     - 0.0001
     - 0.53
   * - ``u_selector.product_rows_2`` (each channel)
     - 92
     - 0.004
     - 0.44
   * - ``u_nlms.sample`` (each channel)
     - 72
     - 0.045
     - 0.36
   * - ``u_tap_store`` and its banks: ``profile_seq`` (3 x 64), ``gain``
       (3 x 32), ``mem_wdata``, ``store_word``, ``result``, ``cmd_wdata``
     - 544
     - 0.0000 to 0.004
     - 2.58
   * - ``u_config_core.tap_cmd``
     - 44
     - 0.0000
     - 0.21

Clock tree
----------

``core_clk`` reaches its sinks through 13 to 17 levels; ``ring_clk`` has its
own tree of 8.

.. list-table::
   :header-rows: 1

   * - Levels
     - Cells
     - What they are
     - Wire mm
     - Wire pF
     - mW
   * - 1 to 3
     - 3 (inv_16, clkinv_16)
     - trunk from the west pin (x 75 um) along y 1,010 um to x 2,011 um
     - 2.9
     - 0.47
     - 0.22
   * - 4 to 11
     - 119
     - distribution over the core, 16.5 mm of it at level 11
     - 34.7
     - 5.67
     - 3.82
   * - 12 to 14
     - 682
     - cells that even out the branches, the SRAM groups' roots and
       delays (48), and 37 of the 38 clock gates on ``core_clk``
     - 56.2
     - 9.66
     - 8.78
   * - 15 and 16
     - 1,784 (1,065 of them buf_6)
     - leaves, each driving about nine registers at the 162.8 ps slew aim,
       and the SRAM groups' leaves
     - 163.7
     - 25.68
     - 26.42
   * - 17
     - 139
     - a last level over part of the FIR (x 716 to 1,636 um)
     - 8.6
     - 1.41
     - 0.12

The sinks sit at depth 13 (29), 14 (231), 15 (8,122), 16 (4,457) and 17
(610). The leaves take two thirds of the tree's power. Their number is
set by the slew aim, which the tree builder takes from the library at the
slow corner: at 162.8 ps a buf_6 drives about 0.045 pF, nine registers and
their wire. Sign-off's limit is 150 ps at the typical corner, where the
same cells switch about 1.6 times faster, and r22 read 103 ps.

What follows from it
--------------------

* Register clock pins (69.3 mW) are the largest group. Each register kept
  still by a clock gate saves about 7.5 uW with its share of the leaf
  wire and buffers, so gating the banks above is worth 10 to 14 mW.
* 5,284 FIR pipeline registers (carry-save rows, partial sums and output)
  are overwritten within four cycles of any reset. Without a reset they
  map to ``sdfxtp_1`` (0.040 pJ a cycle, 1.78 fF), about 1 uW less each.
* The tap store's two SRAMs are selected in 0.15% of cycles but charged
  on every clock edge by their Liberty (3.9 mW).
* The leaves are sized for the slow corner's slew, not sign-off's limit. A
  slew aim derived from the 150 ps limit, with larger clusters, gives
  fewer leaves and levels.
* The setup repair after the tree resizes 32,000 cells (23,000 of them
  up) to a 0.3 ns margin, and sign-off then reads 0.76 ns. Slack beyond
  the margin can be given back as smaller cells once the global routes
  are known.
* Hold buffers (0.21 mW) and leakage (0.16 mW) are not worth a change.
