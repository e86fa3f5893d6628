Closure of release 1.7: one layout at 900 MHz and 1.0 GHz
=========================================================

Release 1.7 adds the 1.0 GHz speed grade. The RTL of release 1.6 (frozen at
``c3f5848``) is unchanged; synthesis maps it for 1.0 ns, the flow closes it at
1.0 ns, and the one layout is signed off under the 900 MHz limits
(``signoff/hauyne_vpu.toml``) and the 1.0 GHz limits
(``signoff/hauyne_vpu_1ghz.toml``). How the time was found, and the trial
runs, are in ``runs/speed_trial_1.7.rst``.

Closing run c17 is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit ``df71d49``, at 8 threads, with the two grades'
sign-off runs side by side at 7 cores each (41.5 minutes in all). It renewed
the rows of all four configurations in ``runs/signoff.csv``. Its final DEF is
identical to that of ``main17``, the first build of the new outline on the
same flow (before the SPEF view change), on which every check but the view
check's SDC item and the records had already passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Limits
     - Verdict of c17
   * - ``hauyne_vpu``
     - 900 MHz
     - SIGNOFF PASS, 28 checks (N/A: frozen, antenna, rebuilt, levels, faults)
   * - ``hauyne_vpu_1ghz``
     - 1.0 GHz
     - SIGNOFF PASS, 28 checks (N/A as above)
   * - ``hauyne_vpu_eco``
     - 900 MHz, metal-only rehearsal with ``[frozen]``
     - SIGNOFF PASS, 29 checks
   * - ``hauyne_vpu_eco_1ghz``
     - 1.0 GHz, metal-only rehearsal with ``[frozen]``
     - SIGNOFF PASS, 29 checks

Every own check of ``make signoff`` passes: for each grade the stage margins,
global route against sign-off, the power breakdown and the view check (44
items each); and the port skew, SLVT share, utilization, RC correlation,
scan shift through the eight chains, the four-state reset check, the SRAM
clock check on the final netlist, the floorplan and scan check (107 items),
the spare check (15 items) and the round's refusal of the eight bad patches.
``make own-checks-test`` passes on the same build: every own check fails on
its bad input, and each clock-dependent check of the 900 MHz grade fails on
the reports of the 1.0 GHz grade (``make grade-checks-test``).

Timing by grade
---------------

Stage reports are the saved databases timed again with each grade's
constraints (``reports/grade_900``, ``reports/grade_1ghz``); the last row is
the sign-off command's. Setup at the slow corner, hold at the fast corner, in
ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - 1.0 GHz setup
     - 900 MHz setup
     - Hold
   * - placement
     - 90
     - +114.7
     - +225.7
     - -11.4 (repaired after the tree)
   * - after the clock tree
     - 60
     - +74.5
     - +185.5
     - +10.1
   * - after global routing
     - 45
     - +61.4
     - +172.4
     - +10.0
   * - final, the flow's extraction
     - 0
     - +71.8
     - +182.8
     - +9.6
   * - sign-off
     - 0
     - +92.6
     - +203.6
     - +9.1

Global route against sign-off: 61.4 against 92.6 ps, 31.2 ps apart (limit
40), the same in both grades. The in-step reading of the global-route step
was +69.1 ps, 7.7 ps above the saved database's (``runs/speed_trial_1.7.rst``).
Scan shift: +705.0 ps worst setup (on the 1 ns bound from ``rst_n``).

Worst path of each group at each stage at 1.0 GHz (``make macro-paths``;
slack, then cell and wire delay of the data path):

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Clock tree
     - Global route
     - Worst path at global routing
   * - accumulate loop, unit 0
     - +116.7 (751.3 / 2.1)
     - +89.4 (756.4 / 5.1)
     - +61.4 (767.3 / 4.0)
     - ``u_mac0.e2_sum[110]`` to ``u_mac0.gen_acc[0].value[61]``
   * - accumulate loop, unit 1
     - +120.7 (748.8 / 3.6)
     - +74.5 (738.7 / 4.2)
     - +65.8 (770.3 / 12.8)
     - ``u_mac1.e2_acc_pick[0]`` to ``u_mac1.gen_acc[3].value[1]``
   * - multiply-add unit 0, any path
     - +114.7
     - +77.2
     - +61.4
     - the accumulate loop
   * - multiply-add unit 1, any path
     - +120.7
     - +74.5
     - +65.8
     - the accumulate loop
   * - F1, fetch and DMA address to bank
     - +255.2
     - +144.9
     - +158.4 (619.8 / 45.8)
     - ``gen_thread[3]`` fetch count to ``u_imem1.u_ram_low/addr_in[0]``
   * - F2, bank read to thread queue
     - +174.2
     - +154.6
     - +156.0 (527.4 / 24.8)
     - ``u_imem0.u_ram_high/rd_out[31]`` to ``gen_thread[0]`` fetch state
   * - local-store address and enables
     - +246.8
     - +159.7
     - +169.9 (528.3 / 56.5)
     - ``u_lsu.e1_addr[6]`` to ``u_lmem2.u_ram/addr_in[5]``
   * - DMA read from the banks and the local store
     - +288.2, +379.4
     - +249.0, +344.7
     - +258.5, +369.9
     -
   * - packer issue word
     - +213.2
     - +127.5
     - +92.3 (665.2 / 58.4)
     - ``u_packer.iw_rsel[32]`` to ``u_mac0.e1_opa[42]``
   * - operand network
     - +362.2
     - +299.3
     - +282.2 (506.8 / 12.4)
     - register bank 3 to ``u_mac0.e1_opa[32]``
   * - dispatch port, inputs / outputs
     - +203.8 / +325.2
     - +187.6 / +277.5
     - +165.1 / +284.1
     - ``disp_retire_ready`` to ``u_dispatch.disp_retire_data[7]``
   * - DMA port, inputs / outputs
     - +137.6 / +219.6
     - +105.1 / +179.2
     - +101.8 / +183.0
     - ``dma_rsp_ready`` to ``u_dma.buffer_count[1]``
   * - register port, inputs / outputs
     - +943.9 / +5284.6
     - +876.7 / +5278.4
     - +877.2 / +5271.6
     - ``cfg_rst_n`` to its synchronizer (the 1 ns bound)
   * - bank inputs, hold at the fast corner
     - -11.4 (before hold repair)
     - +15.4
     - +21.8
     -

At 900 MHz every setup figure of the table is 111.1 ps higher. The
multiply-add units' registers span 143.2 and 92.3 um at global routing, and
their worst paths carry under 13 ps of wire.

Vt, cells and placement
-----------------------

SLVT is 4.3% of the 54,765 standard cells of the final netlist (2,330; LVT
17,009, RVT 35,426), against 1.5% in release 1.6 and the limit of 35%. By
unit, with each cell in the unit of the registers that its output reaches
(``reports/slvt_by_unit.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
   * - multiply-add 0
     - 9,949
     - 7.0%
   * - multiply-add 1
     - 8,508
     - 7.4%
   * - thread contexts
     - 6,770
     - 6.2%
   * - register banks
     - 6,684
     - 2.1%
   * - shuffle
     - 5,914
     - 3.1%
   * - DMA port
     - 3,948
     - 0.7%
   * - slot packer
     - 3,693
     - 3.0%
   * - load/store
     - 3,565
     - 1.4%
   * - dispatch, register port, fetch, macro gates, other
     - 5,734
     - 1.2%

Synthesis gave 46,449 cells (the sign-off's count; 46,457 in synthesis's own
report) with 10,182 registers. Placed: 54,765 cells without taps; by origin
(``make cell-origins``) 5,656 cells of placement repair, of which 4,349 stay,
721 of the tree, 1,088 of the tree step's repair and 1,968 hold buffers. Of
the hold buffers 57 serve scan links (limit 900) and 347 the bank inputs.
Starting utilization 52.01% with the spare cells (51.65% without), on the
outline of 345.600 x 76.950 um (26,594 um\ :sup:`2`). 81 spare clusters,
1.35% of the placed cells, the worst register 27.972 um from a complete
cluster. Routing: 0 router violations, DRC and LVS clean, no overflow.

Power by grade
--------------

The workload (``test=workload``) at the typical corner, from the sign-off
command's power check of each grade; the 1.0 GHz run sets ``+period_ns=1.0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - workload power (limit)
     - 44.52 mW (52.0)
     - 46.47 mW (55.1)
   * - outside the macros (limit)
     - 13.63 mW (18.5)
     - 15.02 mW (20.6)
   * - macro power, of which 24.0 mW fixed by the limits
     - 30.89 mW
     - 31.45 mW
   * - leakage
     - 1.09 mW
     - 1.09 mW
   * - clock tree and clock gates
     - 2.80 mW
     - 3.10 mW
   * - static drop, worse rail
     - 0.870% (6.09 mV)
     - 0.964% (6.75 mV)

Leakage is 1.09 mW against 1.08 mW in release 1.6: the SLVT that the 1.0 GHz
netlist adds costs about 0.01 mW at the typical corner. The breakdown by
unit and class is ``reports/grade_900/power_breakdown.txt`` and
``reports/grade_1ghz/power_breakdown.txt`` of the run; the multiply-add units
take 2.30 and 2.17 mW at 900 MHz and 2.52 and 2.38 mW at 1.0 GHz.

Other figures
-------------

- Clock: skew 31.5 ps, slew 32.7 ps, skew at port registers 9.2 ps
  (sign-off); the own port-skew check 7.8 ps against 30 ps.
- RC correlation of the pre-route estimate against extraction, nets over
  20 um: every layer passes; worst capacitance M5 -4.9% (limit 5%), worst
  resistance M2 -8.3% (limit 10%).
- Views: the slow Liberty view within 11.9 ps of the netlist and SPEF in the
  router at every port, the fast view within 4.9 ps; the SDC views within
  3.2 ps of sign-off's worst setup in both grades, now that the SPEF view is
  the sign-off command's extraction (the router's own read 20.8 ps later,
  which failed the view check on the build before the change).
- Bench: 3,523 cycles, 2.812 operations per cycle, unchanged; coverage 100%;
  mutants 30 of 30 and 20 of 20.

ECO rehearsal per grade
-----------------------

``eco/rehearsal.patch`` was made again on this base by ``make
eco-patch-rehearsal``: 12 spares of 7 kinds in ``spare_c024`` and
``spare_c032``, 78 changes. The round compared 129,513 base cells, none
changed or added, and rerouted the 30 nets of the patch and no other. Its
sign-off under each grade's limits passed with ``[frozen]`` holding every
base layer.

Picture
-------

``doc/floorplan.png`` (the placed cells by unit, with the spare clusters)
and ``doc/layout.png`` (the routed layout) are from run c17.
