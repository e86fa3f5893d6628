Power on the filter-chain workload
==================================

Release 1.2 draws 65.0 mW on the filter-chain workload at the typical
corner, as the sign-off power check gives it (``power_mw``, closing run
``c12``). This record takes that power apart before release 1.3 changes
anything, lists the changes in the order of their expected saving, and
gives each change's measured saving beside it.

The figures of the first part come from run ``d1``: the flow of commit
``04ec607`` to GDS at eight threads, whose design files equal those of c12
(``1f06575``), and ``signoff run --only power`` on its layout. Its
``power_mw`` is 65.014 mW, the figure of c12. The tables come from ``make
power-breakdown`` (``scripts/power_breakdown.py``), which splits the power
check's instance table by unit and by class. A cell that belongs to no unit
by its name, such as synthesized logic or a buffer of the layout, takes the
unit of the registers and macros that its output reaches first. The access
rates come from ``make activity`` (``scripts/workload_activity.py``), a trace
of the bench's workload run in the RTL of the same commit. The power check
counts the whole run of 6,340 cycles (7,043 ns), of which 3,523 cycles lie
between the first launch and the last retire. Rates below are over the whole
run unless the window is named.

Where the power goes
--------------------

Of the 65.0 mW, 24.0 mW is the 3 mW per macro that the sign-off limits add
to each ``fakeram_256x64`` for the static drop. No change of the design
moves that part. The rest, 41.0 mW, is what Liberty gives the cells and
macros on the workload's activity.

.. list-table:: Power by class, run d1 (mW), and closing run c13 of release 1.3
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - c13 cells
     - c13 total
   * - macros (Liberty)
     - 8
     - 19.416
     - 0.151
     - 1.031
     - 20.598
     - 8
     - 6.889

   * - clock tree
     - 551
     - 1.294
     - 2.918
     - 0.002
     - 4.215
     - 621
     - 2.402

   * - clock gates
     - 32
     - 0.013
     - 0.001
     - 0.000
     - 0.015
     - 80
     - 0.085

   * - registers
     - 10,155
     - 9.716
     - 0.636
     - 0.027
     - 10.379
     - 10,159
     - 5.740

   * - hold buffers
     - 4,161
     - 0.211
     - 0.093
     - 0.001
     - 0.304
     - 1,471
     - 0.178

   * - combinational
     - 47,547
     - 1.662
     - 3.824
     - 0.018
     - 5.504
     - 41,155
     - 4.698

   * - total
     - 62,454
     - 32.313
     - 7.622
     - 1.079
     - 41.014
     - 53,494
     - 19.992

Power outside the macros is 20.4 mW, and half of it is the internal power
of the registers, nearly all of it drawn at the clock pin in every cycle,
whether the register loads or not.

.. list-table:: Power by unit, run d1 (mW), and closing run c13 of release 1.3
   :header-rows: 1

   * - Unit
     - Clock tree
     - Registers
     - Combinational and other
     - Total
     - c13 total
   * - thread contexts
     - 1.098
     - 2.771
     - 0.350
     - 4.219
     - 1.542

   * - multiply-add 0 and 1
     - 0.955
     - 3.200
     - 2.955
     - 7.109
     - 4.387

   * - DMA port
     - 0.656
     - 1.645
     - 0.671
     - 2.972
     - 1.257

   * - load/store
     - 0.244
     - 0.830
     - 0.232
     - 1.307
     - 1.419

   * - shuffle
     - 0.225
     - 0.546
     - 0.200
     - 0.971
     - 1.057

   * - slot packer
     - 0.295
     - 0.430
     - 0.242
     - 0.967
     - 0.917

   * - register banks
     - 0.202
     - 0.214
     - 0.542
     - 0.958
     - 0.760

   * - dispatch
     - 0.182
     - 0.512
     - 0.102
     - 0.796
     - 0.803

   * - register port and fetch
     - 0.100
     - 0.230
     - 0.010
     - 0.340
     - 0.334

   * - instruction banks (macros, their clock branch)
     - 0.124
     - 
     - 10.286
     - 10.410
     - 3.855

   * - local store (macros, their clock branch)
     - 0.135
     - 
     - 10.336
     - 10.471
     - 3.216

   * - layout buffers and logic of no unit
     - 
     - 
     - 0.495
     - 0.495
     - 0.445

The macros
~~~~~~~~~~

The kit's view of ``fakeram_256x64`` charges 1.345 pJ on each edge of
``clk``, with no condition on ``ce_in``, 0.013 pJ on each edge of the other
inputs and 129 uW of leakage. Every macro is clocked in every cycle, so each
draws 2.421 mW at its clock pin, although the instruction banks are accessed
in a third of the cycles and the local-store banks in under 30%.

.. list-table:: Macros, run d1 (mW) and their access on the workload
   :header-rows: 1

   * - Macro
     - Access rate
     - Reads
     - Writes
     - ``clk``
     - Other inputs
     - Output switching
     - Leakage
     - c13 internal
   * - ``u_imem0.u_ram_low``, ``_high``
     - 0.332
     - 1,852
     - 256
     - 2.421
     - 0.005
     - 0.016, 0.010
     - 0.129
     - 0.810

   * - ``u_imem1.u_ram_low``, ``_high``
     - 0.325
     - 1,802
     - 256
     - 2.421
     - 0.005
     - 0.020, 0.012
     - 0.129
     - 0.791

   * - ``u_lmem0.u_ram``
     - 0.295
     - 1,383
     - 488
     - 2.421
     - 0.007
     - 0.017
     - 0.129
     - 0.630

   * - ``u_lmem1.u_ram``
     - 0.295
     - 1,380
     - 488
     - 2.421
     - 0.006
     - 0.022
     - 0.129
     - 0.628

   * - ``u_lmem2.u_ram``
     - 0.293
     - 1,369
     - 486
     - 2.421
     - 0.007
     - 0.027
     - 0.129
     - 0.626

   * - ``u_lmem3.u_ram``
     - 0.293
     - 1,372
     - 486
     - 2.421
     - 0.007
     - 0.028
     - 0.129
     - 0.626

Within the workload window the instruction banks are read in 51 to 53% of
the cycles and the local-store banks accessed in 38%. No instruction-bank
read is wasted on this workload: every bundle read is taken into its
thread's queue, none is dropped in F2. The local store is not so tidy. An
``LD`` at lane offset 0 uses only the bank of its word, but the load/store
unit enables the next bank too. On the workload that is 946 reads, 17% of
all local-store reads.

Registers, gates and datapaths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 10,155 registers, 2,048 (the register banks, 20%) are behind the 32
clock gates of release 1.2, whose enables are high in 1 to 14% of the
cycles. The rest are clocked in every cycle. The largest groups that load in
few cycles are these.

.. list-table:: Wide registers that load in few cycles, run d1
   :header-rows: 1

   * - Registers
     - Bits
     - Load rate
     - Register power (mW)
   * - bundle queue entries of the four threads
     - 2,016
     - 0.07 per entry (one bundle every seven cycles per thread, two entries)
     - 2.29
   * - multiply-add accumulators and delay registers
     - 1,024
     - an update of one thread's register per multiply-add (0.5 of the cycles per unit, split over four threads)
     - 1.0 (estimate from the unit's share per bit)
   * - DMA request queue, bank stages and response buffer
     - 1,024
     - the DMA port is busy in 30% of the cycles, each entry or stage loads in a share of those
     - 1.2 (estimate from the unit's share per bit)
   * - load/store address registers
     - 192
     - an access of one thread's register
     - 0.1

A register with an enable and no clock gate is held by a multiplexer on its
input (9,109 ``AO32x1`` cells in the netlist, most of them such holds), so
gating these registers also removes logic.

The multiply-add units are idle in half of the cycles of the whole run and
in 9 to 12% of the window. Their input registers load from the operand
network in every cycle, but the operands barely move while a slot is empty
(2 to 3 bit toggles per empty cycle, against about 30 per valid cycle). The
E3 accumulator copy and the WB data register toggle mostly in cycles with no
result (81 to 84% of their toggles). The shuffle slot is empty in 85% of the
cycles, and 56% of its register toggles fall in stages that hold no
operation. The load/store unit's store-data register ``e1_opb`` makes 79% of
its toggles while no store is in E1.

The load/store unit and the local store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The load/store registers that drive and take the local-store pins sit
about 134 um from those pins on average, near the middle of the strip,
because most of the unit's nets run to the operand network, the register
banks and the multiply-add units. ``make lsu-nets`` (``scripts/lsu_nets.py``)
measures the nets between them on run d1.

.. list-table:: Nets between the load/store unit and the local store, run d1
   :header-rows: 1

   * - Paths
     - Nets
     - Wire (um)
     - Switching (mW)
     - Of it in the wire (mW)
     - Worst setup slack (ps)
   * - load/store registers to the bank pins
     - 1,105
     - 29,070
     - 0.387
     - 0.258
     - 187.0
   * - DMA registers through the bank multiplexer
     - 1,282
     - 27,702
     - 0.319
     - 0.203
     - 188.2
   * - read data to the load/store E3 registers
     - 656
     - 31,417
     - 0.118
     - 0.103
     - 521.1
   * - read data to the DMA capture registers
     - 841
     - 38,776
     - 0.128
     - 0.119
     - 374.3
   * - all, each net once
     - 2,781
     - 75,458
     - 0.550
     - 0.399
     - 

The distance costs about 0.4 mW of wire switching (0.6% of the block's
power) and no timing: the worst of these paths has 117 ps more slack than
the block's worst path (69.7 ps). The 463 hold buffers on them come from the
macros' 50 ps of input hold, not from the distance. With the registers that
touch the macros moved beside them, the script's estimate saves 0.18 mW on
these nets but adds 0.22 mW on the nets from the same registers to the
multiply-add units, the packer and the register banks (0.37 mW with the
whole unit moved). The DMA registers are as far from the macros as the
load/store registers. The estimate scales each net's wire power by the
change of its register distances and ignores cell density and new buffers.

Changes in order of expected saving
-----------------------------------

The changes below are listed in the order of their expected saving, which
was worked out from the tables above before any of them was made, and they
were made in that order. The expected figures take a register's power as
its unit's register power per bit, its clock branch in proportion, and the
load rates of the activity trace.

#. **SRAM clock gates.** Each macro is clocked through a kit clock gate
   (``ICGx1_ASAP7_75t_L`` in the RTL, sized up to ``ICGx4_ASAP7_75t_L`` and
   placed at the macro's clock pin by the clock-tree step) whose enable is
   the wrapper's chip enable and whose test enable is ``scan_en``, as for
   the register banks' gates. The macros' clock energy falls with their
   access rate: expected 2.421 mW x (8 - 2.49 edges per cycle) = 13.3 mW.
   All of it rests on the fakeram view, which charges its clock energy at
   every edge and draws nothing for ``ce_in``. A compiled SRAM usually stops
   its own internal clock when disabled, so against such a macro the saving
   would be only the gated branch (the gate's output net and the macro's
   clock pin, 25 fF, about 0.01 mW a macro at these rates) less the gates'
   own power. The data, address and enable pins toggle as before.
#. **Bundle queue entries.** Each entry of each thread's queue gets its own
   gate, enabled when a live bundle in F2 is written to it. Expected 3.0 mW:
   2.29 mW of registers and 0.91 mW of their clock branch at a load rate of
   0.07, and the hold multiplexers of 2,016 registers go.
#. **Multiply-add registers.** The accumulator and the delay register of each
   thread get a gate each, enabled by their update or by reset, and the E1,
   E2, E3 and WB data registers one gate a stage, enabled when the stage
   takes a multiply-add (E3 and WB only with a result). Expected 2.7 mW: 1.25
   for the 1,024 accumulator and delay bits updated for one thread at a
   time, 0.6 for the stage registers in the half of the cycles that the slots
   are empty, 0.55 of clock branch and about 0.3 of multiplier and adder
   toggles while the E3 and WB registers hold.
#. **DMA registers.** The two request queue entries, the two instruction-bank
   stages, the local-store stage and the three response buffer entries get a
   gate each, enabled by their load. Expected 1.5 mW: 1.05 of the 1,024
   registers and 0.42 of clock branch at load rates near 0.1. The edge
   registers and the response output register stay ungated, since they are
   the port registers whose clock skew the interface budgets hold.
#. **Local-store reads that no load uses.** An ``LD`` at lane offset 0 holds
   the bank pair against the DMA port as before, so no cycle count moves,
   but enables only the bank of its word. Expected 946 reads x 2.69 pJ over
   the run, 0.36 mW, on top of the gates of change 1. With change 1 no
   instruction-bank read is left to stop, because the workload makes none
   that no thread takes.
#. **Scan-link hold buffers.** Release 1.1 added 1,617 of them because its
   flops became LVT (35 ps clock to QN at the fast corner against 50 ps for
   RVT) while the chains, stitched by place before the clock tree exists,
   joined flops of different leaves in half of the links. The hold check at
   SI takes the launch clock early and the capture clock late above the
   point where the two clock paths meet, which costs a link across leaves
   9.3 ps on average and up to 25 ps. The chains are now stitched again
   after the tree is built (``flow/scan_order.tcl``), leaf after leaf, so
   95% of the links stay within one leaf. The SI hold check stays as it
   was. Expected power saving about 0.15 mW (the hold buffers draw 0.30 mW
   in all), the point being the count.
#. **Load/store placement: not changed.** By the estimate above, moving the
   registers would cost 0.04 to 0.18 mW and gain no timing.

Candidates left for later, each expected under 0.4 mW: the shuffle
pipeline registers (85% of the cycles empty, 0.55 mW of registers), the
load/store pipeline and address registers, and holding the register-bank
read selects while no slot reads (60% of the read-data toggles).

Measured savings
----------------

Each change was judged on a routed layout of its own build folder, with the
sign-off power check run on it (``signoff run --only power``), at six or
four threads. Run ``g2`` (changes 1 and 5, rebuilt from
synthesis) and run ``g4`` (all changes, from the placement of ``g3``) came after
``d1``. The units' rows of ``make power-breakdown`` separate the changes of
``g4`` from each other, since each touched other units' registers.

.. list-table:: Measured against expected (mW)
   :header-rows: 1

   * - Change
     - Expected
     - Measured
     - From
   * - 1 and 5, SRAM clock gates and single-bank LD
     - 13.3 and 0.36
     - 13.93 (macros 20.60 to 6.88, their clock branch 0.26 to 0.11, gates +0.04)
     - d1 to g2, 65.01 to 51.08 mW
   * - 2, bundle queue entries
     - 3.0
     - 2.75 (thread contexts 4.29 to 1.54)
     - g2 to g4
   * - 3, multiply-add registers
     - 2.7
     - 2.81 (both units 7.20 to 4.39)
     - g2 to g4
   * - 4, DMA registers
     - 1.5
     - 1.66 (DMA port 2.91 to 1.26)
     - g2 to g4
   * - 6, scan-link hold buffers
     - 0.15
     - 0.13 (all hold buffers 0.30 to 0.18, scan links 2,367 to 52)
     - d1 to g4
   * - 7, load/store placement
     - not made
     - 
     - 

In ``g4`` the shuffle and load/store units read 0.09 and 0.15 mW more than
in ``g2``, within the spread that a new placement brings. Run ``g4`` draws
43.99 mW in all and 13.10 mW outside the macros, against 65.01 and 20.42 mW
in ``d1``. The enables of the new gates are high in these shares of the
cycles of the whole run (``make activity`` on the release 1.3 RTL): 0.07 for
each queue entry, 0.50 and 0.49 for the multiply-add E1 and E2 stages, 0.10
for E3 and WB, 0.10 to 0.14 for the accumulators and delay registers, 0.01
to 0.04 for the DMA queue entries, bank stages and buffer entries, 0.22 for
the DMA local-store stage, and 0.26 to 0.33 for the SRAMs.

Run ``g3`` is the first layout of all the changes, and it failed the
workload on the final netlist (four retire messages missing), in the sign-off
power check and in a four-state simulation of the netlist, while its placed
netlist passed. The clock-tree step had joined the gates of the
instruction-bank macros beside a buffer of the DMA stage's gated tree,
because the leaf it chose clocked registers behind that gate, so the macros
were clocked only when the DMA stage loaded. The step now counts a register
behind a gate on the net that clocks the gate, and stops (FLW 957) if a
macro's gate would still hang below another gate. Run ``g4`` is ``g3`` with
that fix and the chain order of change 6.

Closing run
-----------

The closing run of release 1.3 (``c13``, commit ``9dc64f6``, ``closure_1.3.rst``)
made the same final layout as ``g4``, and its power check reads the same.

.. list-table:: Targets of release 1.3, closing run c13
   :header-rows: 1

   * - Target
     - Release 1.2 (c12)
     - Required
     - c13
   * - ``power_mw`` on the workload
     - 65.0 mW
     - at most 52.0 mW
     - 44.0 mW
   * - ``power_mw`` less ``macro_power_mw``
     - 20.4 mW
     - at most 18.5 mW
     - 13.1 mW
   * - hold buffers on scan links (``make hold-buffers``)
     - 2,367
     - at most 900
     - 52
   * - ``bench_cycles``, ``bench_ops_per_cycle``
     - 3,523, 2.812
     - 3,523, at least 2.8
     - 3,523, 2.812

Of the 44.0 mW, 24.0 mW is the fixed 3 mW per macro of the sign-off limits,
so the power that the design itself moves fell from 41.0 to 20.0 mW. The
gates are 80 ``ICG`` cells drawing 0.085 mW in all.
