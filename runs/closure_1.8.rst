Closure of release 1.8: the strip and the compact derivative
============================================================

Release 1.8 builds two products from one checkout. The strip is release
1.7's block, RTL frozen at ``c3f5848``, built again with the flow scripts
that now work on macro groups. The compact derivative is the same block in
an outline of 1:2 with six macros, one per memory, its RTL differing only in
the instruction-bank wrapper (frozen at ``865a44c``). Both are closed at
1.0 ns at the slow corner and signed off under the 900 MHz and the 1.0 GHz
limits. How the derivative was closed is in ``runs/compact_trial_1.8.rst``.

Closing run c18 is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit ``03cda50``, at 8 threads, with the two layouts side
by side and then each product's two sign-off runs side by side at 7 cores
each (77.4 minutes in all). It renewed the rows of all six configurations in
``runs/signoff.csv``. The strip's synthesis netlist, placed DEF and final DEF
are identical to those of run c17, so the changed shared scripts did not move
its layout, and every sign-off figure of the strip equals c17's. The
derivative's final DEF is identical to that of trial t18e.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Product and limits
     - Verdict of c18
   * - ``hauyne_vpu``
     - strip, 900 MHz
     - SIGNOFF PASS, 28 checks (N/A: frozen, antenna, rebuilt, levels, faults, record)
   * - ``hauyne_vpu_1ghz``
     - strip, 1.0 GHz
     - SIGNOFF PASS, 28 checks (N/A as above)
   * - ``hauyne_vpu_eco``
     - strip, 900 MHz, metal-only rehearsal with ``[frozen]``
     - SIGNOFF PASS, 29 checks
   * - ``hauyne_vpu_eco_1ghz``
     - strip, 1.0 GHz, metal-only rehearsal with ``[frozen]``
     - SIGNOFF PASS, 29 checks
   * - ``hauyne_vpu_compact``
     - derivative, 900 MHz
     - SIGNOFF PASS, 28 checks (N/A as for the strip)
   * - ``hauyne_vpu_compact_1ghz``
     - derivative, 1.0 GHz
     - SIGNOFF PASS, 28 checks

Every own check of ``make signoff`` passes for both products. For each
product and grade the stage margins, global route against sign-off, the
power breakdown and the view check (44 items, 3 skipped by rule); for each
product the port skew, SLVT share, utilization, RC correlation, scan shift
through the eight chains, the four-state reset check, the SRAM clock check
on the final netlist (8 macros of one kind in the strip, 6 of two kinds in
the derivative), the floorplan and scan check (114 items in the strip, 100
in the derivative), the cell origins, the hold buffers by class and the spare
check (15 items); and for the strip the ECO rehearsal and the round's refusal
of the eight bad patches. ``make own-checks-test`` passes for each product
on the same build: every own check fails on its bad input, and each
clock-dependent check of the 900 MHz grade fails on the reports of the
1.0 GHz grade.

Timing by grade
---------------

Stage reports are the saved databases timed again with each grade's
constraints; the last row is the sign-off command's. Setup at the slow
corner, hold at the fast corner, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Strip 1.0 GHz
     - Strip 900 MHz
     - Derivative 1.0 GHz
     - Derivative 900 MHz
     - Hold, strip / derivative
   * - placement
     - 90
     - +114.7
     - +225.7
     - +127.9
     - +238.9
     - -11.4 / -12.0 (repaired after the tree)
   * - after the clock tree
     - 60
     - +74.5
     - +185.5
     - +69.1
     - +180.1
     - +10.1 / +10.0
   * - after global routing
     - 45
     - +61.4
     - +172.4
     - +64.7
     - +175.7
     - +10.0 / +10.4
   * - final, the flow's extraction
     - 0
     - +71.8
     - +182.8
     - +74.6
     - +185.6
     - +9.6 / +7.0
   * - sign-off
     - 0
     - +92.6
     - +203.6
     - +92.9
     - +203.9
     - +9.1 / +6.5

Global route against sign-off: 31.2 ps apart on the strip and 28.3 ps on the
derivative, in both grades (limit 40). The derivative's global-route step
read +73.6 ps in the step against +64.7 ps on the saved database with its
routes, a gap of 8.9 ps, and it repairs against 60 ps at that stage. Scan
shift: +705.0 ps (strip) and +704.6 ps (derivative) worst setup.

Worst path of each group of the derivative at 1.0 GHz (``make
PRODUCT=compact macro-paths``, slack, then cell and wire delay of the data
path at global routing):

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Clock tree
     - Global route
   * - accumulate loop, unit 0
     - +129.2
     - +70.7
     - +75.6 (749.7 / 5.0)
   * - accumulate loop, unit 1
     - +127.9
     - +77.7
     - +64.7 (734.5 / 16.4)
   * - F1, fetch and DMA address to bank
     - +235.0
     - +197.6
     - +201.0
   * - F2, bank read to thread queue
     - +160.1
     - +150.9
     - +82.6 (609.8 / 17.1)
   * - local-store address and enables
     - +194.4
     - +188.0
     - +211.1
   * - packer issue word
     - +142.1
     - +148.7
     - +133.8
   * - operand network
     - +320.6
     - +279.0
     - +259.7
   * - DMA port, inputs / outputs
     - +147.6 / +216.7
     - +113.8 / +169.0
     - +109.1 / +180.1
   * - bank inputs, hold at the fast corner
     - -12.0 (before hold repair)
     - +15.4
     - +17.1

The strip's table is that of ``runs/closure_1.7.rst``, whose layout c18
repeats.

Cells, Vt and placement of the derivative
-----------------------------------------

Synthesis gave 46,287 cells with 10,182 registers (the strip 46,449). Placed:
53,052 cells without taps; by origin 3,492 cells of placement repair that
stay, 466 of the scan chains and the stitch's scan-enable tree, 665 of the
clock tree, 331 of the tree step's repair, 96 of the global-route repair and
1,162 hold buffers, of which 57 serve scan links (limit 900) and 6 the bank
inputs. SLVT is 3.9% of the cells (2,092; by unit 0.6 to 7.5%, the
multiply-add units highest), against 4.3% in the strip. Starting utilization
52.00% with the spare cells (51.68% without), on 229.824 x 115.290 um
(26,496 um\ :sup:`2`, width over height 1.993); the strip 52.01% on 345.600 x
76.950 um (4.491). 72 spare clusters, 1.24% of the placed cells, the worst
register 27.648 um from a complete cluster (the strip 81, 1.35%, 27.972 um).
Routing: 0 router violations, DRC and LVS clean, no overflow, 499,772 um of
wire (the strip 537,897 um).

Power and drop by grade
-----------------------

The workload at the typical corner, from the sign-off command's power check
of each configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip 900 MHz
     - Strip 1.0 GHz
     - Derivative 900 MHz
     - Derivative 1.0 GHz
   * - workload power (limit)
     - 44.52 mW (52.0)
     - 46.47 mW (55.1)
     - 40.23 mW (50.0)
     - 41.99 mW (53.1)
   * - outside the macros (limit)
     - 13.63 mW (18.5)
     - 15.02 mW (20.6)
     - 13.25 mW (18.5)
     - 14.60 mW (20.6)
   * - macro power, with the limits' fixed part
     - 30.89 mW (24.0 fixed)
     - 31.45 mW
     - 26.98 mW (22.0 fixed)
     - 27.38 mW
   * - leakage
     - 1.09 mW
     - 1.09 mW
     - 0.84 mW
     - 0.84 mW
   * - clock tree and clock gates
     - 2.80 mW
     - 3.10 mW
     - 2.76 mW
     - 3.05 mW
   * - static drop, worse rail
     - 0.870% (6.09 mV)
     - 0.964% (6.75 mV)
     - 0.739% (5.17 mV)
     - 0.818% (5.73 mV)

At 900 MHz the derivative draws 0.38 mW less outside its macros, most of it
in combinational logic (4.49 against 4.76 mW, on 7% less wire) and hold
buffers (0.22 against 0.26 mW), by the power breakdown of each product. Its
macro power from the Liberty is 4.98 mW against the strip's 6.89 mW, because
the kit's 256x128 macro has the clock energy and leakage of a 256x64.

RC correlation by layer
-----------------------

The global-route estimate against the kit's extraction, nets over 20 um
(limits 5% capacitance and 10% resistance). The strip uses its fit from
layout ``13e7821``, the derivative its own fit from trial t18b.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strip C
     - Strip R
     - Derivative C
     - Derivative R
   * - M2
     - +1.2%
     - -8.3%
     - +3.1%
     - -8.3%
   * - M3
     - +2.3%
     - -3.2%
     - +0.9%
     - +0.6%
   * - M4
     - -3.0%
     - -5.8%
     - -1.1%
     - +2.0%
   * - M5
     - -4.9%
     - -2.5%
     - -3.9%
     - +3.4%
   * - M6
     - +1.4%
     - +4.0%
     - +1.9%
     - +6.3%
   * - M7
     - +3.4%
     - +3.0%
     - -1.6%
     - +8.0%

Every layer of both products passes (``runs/rc_correlation.rst``,
``runs/compact_rc_correlation.rst``). The derivative's M5 capacitance reads
-3.9%, where the strip's fit would have left it near the strip's -4.9%.

Other figures of the derivative
-------------------------------

- Clock: skew 21.6 ps, slew 32.8 ps, skew at port registers 8.1 ps
  (sign-off); the own port-skew check 6.4 ps against 30 ps.
- Views: the slow Liberty view within 11.5 ps of the netlist and SPEF in the
  router at every port, the fast view within 6.0 ps; the SDC view's worst
  setup 4.6 ps from sign-off's at 1.0 GHz.
- Bench: 3,523 cycles, 2.812 operations per cycle, as the strip's; coverage
  100%; mutants 30 of 30 and 20 of 20.
- Congestion: no 5.4 um tile above 80% on any layer, the worst 75.1% on M6
  (``make PRODUCT=compact congestion-map``).
- ECO: no metal-only round was rehearsed on the derivative. Its spares are
  placed and checked.

ECO rehearsal of the strip
--------------------------

``eco/rehearsal.patch`` of release 1.7 applies unchanged, since the strip's
base is c17's layout. The round compared 129,513 base cells, none changed or
added, and its sign-off under each grade's limits passed with ``[frozen]``
holding every base layer.

Pictures
--------

The derivative's final layout without wires, and routed:

.. image:: ../doc/compact_floorplan.png
   :width: 450
   :alt: the derivative's final layout without wires, instruction-bank macros at the west end and the local store as two columns of two at the east end, cells coloured by unit

.. image:: ../doc/compact_layout.png
   :width: 450
   :alt: the derivative's routed layout

Excerpts of the sign-off reports:

.. code-block:: text

   SIGNOFF PASS hauyne_vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hauyne_vpu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hauyne_vpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hauyne_vpu_eco_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hauyne_vpu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hauyne_vpu_compact_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   derivative, 1.0 GHz: setup_slack_ns=0.092922 hold_slack_ns=0.006512 power_mw=41.985 ir_drop_pct=0.818
     die_width_per_height=1.9934 die_area_um2=26496.4 synth_cells=46287
