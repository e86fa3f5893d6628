Speed trial of release 1.7: the 1.0 GHz grade
==============================================

Release 1.7 closes one layout at a core clock of 1.0 GHz at the slow corner
and signs it off under the 900 MHz and the 1.0 GHz limits (*Hauyne-VPU
architecture and implementation plan*, section Release 1.7). This record
holds the trial runs that came before the closing run: why the path script
and the flow's stage reports disagreed, the trial at 1.0 ns on the 1.6
outline, the steps of the plan that were and were not taken, and the
outline. All slacks are setup at the slow corner in ps, with the 1.0 GHz
constraints unless a grade is named.

The two timing readings
-----------------------

On the databases of the closing run of 1.6 (c16) the path script
(``make macro-paths``) and the flow's stage reports disagreed: -4.4 ps on
the local-store address at placement against a placement WNS of +145.6 ps,
and +42.8 ps on the accumulate paths at global routing against +51.7 ps.
The causes, each found by timing the same database in a session of its own:

1. **Placement: the report came from another database.** The placement
   repair ran at the start of the clock-tree step (``flow/cts_prepare.tcl``),
   and the placement figure was written there, after the repair, while
   ``3_place.odb`` was saved before it. The path script read the saved,
   unrepaired database. The repair now runs at the end of the placement
   stage (``flow/place_repair.tcl``, the placement step's post hook), so
   ``3_place.odb`` is the repaired database, and its figure is the one that
   is reported. On trial t17b both read +113.3 ps.
2. **Global routing: the saved database holds guides, not routes.** The
   router keeps its routes in memory and writes only the guides into the
   database, and an estimate from the guides after ``read_db`` counts more
   wire. The c16 global-route database read +42.8 ps from the guides, +47.9
   ps when routed again in one session, and +51.7 ps in the stage. The stage
   now writes its routes as segments (``5_1_grt.routes``, written by
   ``flow/grt_report.tcl`` through ``router_save_routes`` in
   ``tools/router.tcl``), and the timing of the saved stage reads them back.
   On t17b the stage's own reading gave +57.55 ps and the saved database
   with its routes +57.63 ps.
3. **The constraints were read before the wires.** The port budgets count
   from the register whose clock arrives nearest the mean, which the
   constraints pick when they are read. The path script read them before it
   estimated the wires. The common set-up reads them once the wires stand.
   This moves only the port paths; it was not measured on its own.
4. **The clock-wire value.** The clock-tree step prices clock wires on M5
   (``set_wire_rc -clock``), and the path script did not. The router prices
   clock wires by the layers on which they are routed in any case: the
   clock-tree database of t17b read +72.69 ps with and without the setting,
   so the common set-up leaves it out.

One timing set-up now serves both scripts: ``flow/timing_setup.tcl``, which
``flow/stage_timing.tcl`` (the stage reports) and ``flow/macro_paths.tcl``
(the path script) source. It loads both corners and the calibrated layer RC,
estimates the wires of the stage (placement, the stage's own global routes,
or the final extraction), and then reads the constraints of the grade.
``make stage-timing`` times the saved placement, clock-tree, global-route
and final databases with each grade's constraints into
``reports/grade_900`` and ``reports/grade_1ghz``. The in-session reports of
the clock-tree and global-route steps stay in the logs
(``margin_4_cts.txt``, ``margin_5_1_grt_session.txt``) and are not judged.

A gap that stays: the saved global-route database timed with its own routes
can read lower than the step's own reading. On t17b the two agree (+57.55
and +57.63 ps), but on the first trial t17a they read +72.30 and +65.76 ps,
and on the build of the new outline (the closing run's layout) +69.09 and
+61.36 ps. On the latter's worst path every net of the data path carries 1
to 4% more load when read back, and the step's reading was repeated exactly
by running the step again. The clock nets' layer setting, the thread count
and pin access changed nothing. The router evidently holds more of a route in
memory than the segments that it writes, and the cause was not isolated. The
reported figure is the saved database's, the lower one, so the gap can only
make the stage margin harder to meet.

A fault in the flow's overflow check, found in t17a: the router writes the
markers of an earlier route into the congestion report of a later route that
stored none (its GRT-1279 warning), and ``flow/grt_report.tcl`` read the last
report, so it stopped t17a on two overflowing edges that the final routes no
longer had. The check now clears the marker category and routes once more
without edits, which stores the overflow of the routes as they stand; in
t17a's clock-tree database routed in a session of its own, that route
stored the 2 markers of a route with overflow, so the check sees real
overflow.

Trial at 1.0 ns on the 1.6 outline
----------------------------------

Trial t17b is the RTL of 1.6, unchanged, synthesized at 1.0 ns (46,457
cells, 10,182 registers, area 12,726 um\ :sup:`2`; synthesis met 1,000 ps by
its own estimate with 5 ps to spare), placed and routed globally at 1.0 ns
on the 1.6 outline (344.304 x 76.950 um) with the common set-up, at 4
threads. The 1.6 closing run's figures moved by 111 ps had predicted
shortfalls of about 55, 84, 104 and 40 ps against the stage margins; those
were for the netlist that synthesis had mapped for 1.111 ns. Mapped for
1.0 ns, nothing is short:

.. list-table:: Stage WNS of t17b at 1.0 ns (saved databases, common set-up)
   :header-rows: 1

   * - Stage
     - Margin
     - Setup WNS
     - Over the margin
     - Hold WNS (fast)
   * - placement
     - 90
     - +113.3
     - +23.3
     - -12.2 (not yet repaired)
   * - after the clock tree
     - 60
     - +72.7
     - +12.7
     - +10.0
   * - after global routing
     - 45
     - +57.6
     - +12.6
     - +10.1
   * - final (flow's extraction, t17b routed on)
     - 0
     - +55.3
     - +55.3
     -

Worst path of each group at each stage of t17b (``make macro-paths``; slack,
then the data path from the launching register's output or the input port,
split into cell and wire delay; the shortfall against the stage's margin is
the slack less the margin where that is negative, and none is):

.. list-table::
   :header-rows: 1

   * - Group
     - Placement (90)
     - Clock tree (60)
     - Global route (45)
     - Worst path at global routing
   * - accumulate loop, unit 0
     - +127.4 (709.3 / 5.3)
     - +72.7 (766.9 / 8.3)
     - +66.3 (769.2 / 5.9)
     - ``u_mac0.e2_acc_pick[2]`` to ``u_mac0.gen_acc[0].value[53]``
   * - accumulate loop, unit 1
     - +122.8 (745.9 / 4.7)
     - +79.0 (763.1 / 13.6)
     - +65.4 (774.9 / 10.3)
     - ``u_mac1.e2_acc_pick[1]`` to ``u_mac1.gen_acc[3].value[58]``
   * - multiply-add unit 0, any path
     - +113.3 (737.3 / 3.6)
     - +72.7 (766.9 / 8.3)
     - +57.6 (765.4 / 4.8)
     - ``u_mac0.e3_shift[2]`` to ``u_mac0.wb_data[26]`` (E3 rounding and clamp)
   * - multiply-add unit 1, any path
     - +121.3 (759.7 / 6.4)
     - +75.2 (703.2 / 5.2)
     - +58.4 (742.3 / 17.8)
     - ``u_mac1.e1_opb[49]`` to ``u_mac1.e2_sum[44]`` (E1 products)
   * - F2, bank read to thread queue
     - +170.8 (483.2 / 46.5)
     - +95.4 (541.9 / 43.3)
     - +124.2 (550.7 / 21.2)
     - ``u_imem0.u_ram_low/rd_out[24]`` to ``gen_thread[0]`` queue entry
   * - local-store address and enables
     - +240.1 (453.4 / 153.6)
     - +176.0 (574.3 / 74.5)
     - +212.7 (520.1 / 67.5)
     - ``u_dma.dma_ls_pair`` to ``u_lmem2.u_ram/addr_in[4]``
   * - packer issue word
     - +159.3 (681.6 / 28.6)
     - +112.4 (650.7 / 42.5)
     - +88.8 (746.0 / 22.0)
     - ``u_packer.pend_q[3]`` to ``u_packer.iw_op[43]``
   * - operand network
     - +286.3 (566.4 / 13.4)
     - +236.3 (563.6 / 13.4)
     - +222.8 (574.1 / 13.7)
     - register bank 0 to ``u_mac0.e1_opa[63]``
   * - dispatch port, inputs / outputs
     - +230.8 / +334.6
     - +178.5 / +297.4
     - +179.5 / +314.2
     - ``disp_retire_ready`` to ``u_dispatch.disp_retire_data[7]``
   * - DMA port, inputs / outputs
     - +129.6 / +229.2
     - +88.2 / +179.2
     - +119.9 / +174.9
     - ``dma_rsp_ready`` to ``u_dma.buffer_count[1]``
   * - register port, inputs / outputs
     - +943.3 / +5283.0
     - +870.3 / +5272.5
     - +871.0 / +5265.5
     - ``cfg_rst_n`` to its synchronizer (the 1 ns bound)

The accumulate paths' worst start is the accumulator's thread select
(``e2_acc_pick``), with about 770 ps of cells and under 15 ps of wire. The
lane sums, the pair and four-lane forms, the saturation and the form select
are one cone after synthesis, so the path script does not tell the forms
apart; it names the ends. The multiply-add paths are all cell delay, so the
placement of the units' registers (spans of 140.5 and 88.0 um) costs them
almost nothing.

Steps of the plan
-----------------

The plan takes the time in the order Vt, placement, RTL, clock, each judged
by the accumulate paths' own slack at placement and global routing before
the next. The trial left the accumulate paths at +66.3 and +65.4 ps at
global routing against the 45 ps margin, 21 ps over it, so no step was
needed to reach the clock, and none was taken:

- **Vt.** Not taken as a step. Synthesis mapped for 1.0 ns and the repairs
  use SLVT where they need it: 5.4% of the cells of t17b are SLVT (1.5% in
  1.6), 9.6% and 9.3% in the two multiply-add units; the limit is 35%. The
  leakage is in the power of the closing run of each grade.
- **Placement of the accumulate loops.** Not taken: the loops' wire delay
  is 5 to 15 ps.
- **RTL.** Not taken: no RTL change, so the RTL freeze of 1.6 (``c3f5848``)
  stands, and the bench's 3,523 cycles and 2.812 operations per cycle with
  it.
- **Useful skew.** Not taken: the tree is built as in 1.6.

No multicycle or false path was added.

Outline
-------

The netlist of 1.7 is the 1.6 RTL mapped for 1.0 ns: 7,964.5 um\ :sup:`2` of
cells at their scan-flop area against 7,920.8 in 1.6. On the 1.6 outline it
gives 52.21% starting utilization with the spares (t17b, measured by
``scripts/utilization.py``), 0.21 points from 52%, outside the 0.18 points
of one snapping step, so the fast grade is not a drop-in and the outline was
fixed again by the method of 1.6.

The outline script rounded the height to whole rows and the width to the
grid one after the other; for this netlist that gives 344.736 x 76.950 um of
core, 51.77%, also outside the step. It now compares the outlines within a
row and four grid steps either way and takes the one whose starting figure
lies nearest 52%, the aspect deciding a tie. Trial o17 ran floorplan and
placement on the outline it computed (``DIE_AREA`` left empty): die
345.600 x 76.950 um (26,594 um\ :sup:`2`, 1:4.49, 283 rows as in 1.6), 81
spare clusters as in 1.6 (the tile rows from the macros' south edge, which
stays at 34.656 um on the M4 tracks), predicted 52.00% and measured 52.01%
with the spares, and the floorplan check passed (107 items). ``DIE_AREA`` is
set to that outline in ``flow/config.mk``. The die is 1.296 um wider than in
1.6, with the same height and pin order; the integration notes give both.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - t17a
     - 1.6 RTL at 1.0 ns, 1.6 outline, old order (repair inside the clock-tree step), 8 threads
     - +115.6 / +83.5 / +72.3 in the flow's reports; global routing first stopped by the stale overflow report; routed on, sign-off timing of both grades passed
   * - t17b
     - as t17a with the repair in the placement stage, the routes written and the common set-up, 4 threads
     - +113.3 / +72.7 / +57.6, final +55.3; the sign-off command on both grades passed every check but record (no row yet): setup +174.5 ps at 900 MHz and +63.5 ps at 1.0 GHz, hold +9.4 ps, 44.34 and 46.27 mW
   * - o17
     - floorplan and placement on the outline computed for the 1.7 netlist
     - 345.600 x 76.950 um, 81 clusters, 52.00% predicted, 52.01% measured
