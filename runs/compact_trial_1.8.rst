Trial of the compact derivative (release 1.8)
=============================================

The compact derivative is the strip's cluster in an outline of 1:2 with one
SRAM macro for each memory (*Hauyne-VPU architecture and implementation
plan*, section Release 1.8: the compact derivative). This record holds the
trial runs before its closing run: the outline, the floorplan decisions, the
pin-access trial of the 256x128 macros, the congestion map, the worst path of
each group at each stage, and the faults that the trials found. Every trial
ran the whole flow to GDS at a core clock of 1.0 ns at the slow corner
(``make PRODUCT=compact layout``, build folder ``build/compact``), and all
slacks are setup at the slow corner in ps with the 1.0 GHz constraints
unless a grade is named.

Outline
-------

The outline is fixed from the derivative's own netlist by the method of the
strip (``flow/outline.tcl``), which now works on macro groups: each end of
the die holds a group of columns, each column a stack of macros from the
core's north edge down, with a lower macro at least a halo and a channel
below the one above. With one macro in each column the model gives the
strip's figures unchanged (the strip's outline report of the rebuild s18 is
identical to run c17's). The tap model cuts each row at every macro halo it
meets, so the rows in the gap between the two local-store pairs keep their
taps.

The first floorplan took its netlist from a synthesis run that read no
constraints (the derivative's constraints lie in a folder that synthesis was
not allowed to read, so it mapped for area: 45,921 cells). Synthesis may now
read the constraints folder, and the timed netlist has 46,293 cells and
7,947.1 um\ :sup:`2` at the scan-flop area. The spare clusters that the
outline counts are those that the spare plan places on a trial placement of
the outline, so the outline and the plan were iterated until they agreed.

.. list-table::
   :header-rows: 1

   * - Step
     - Spare clusters counted
     - Die (um)
     - Predicted
     - Clusters the plan placed
   * - untimed netlist (discarded)
     - 81
     - 229.824 x 114.750
     - 52.00%
     - 61
   * - timed netlist
     - 61, then 62
     - 228.960 x 115.560
     - 52.02%
     - 62 (trials t18a to t18d)
   * - edge clearance 1.5 um (see Spare cells)
     - 62, 71, then 72
     - 229.824 x 115.290
     - 51.99%
     - 72 (trial t18e)

The die of t18e is 229.824 x 115.290 um (26,496 um\ :sup:`2`, width over
height 1.993), and the utilization check measures 52.00% at the start of
placement with the spare cells and 51.68% without them. The macro groups
need 41.44 + 41.44 + 100 um of width and 93 + 20 um of height, which the
outline holds.

Floorplan decisions
-------------------

- **Macro groups.** The two instruction banks (``u_imem0.u_ram``,
  ``u_imem1.u_ram``, MY, pins east) stand side by side at the west end with
  an 8 um channel, tops on the core's north edge. The local store stands at
  the east end as two columns of two (R0, pins west), ``u_lmem0`` over
  ``u_lmem1`` in the west column and ``u_lmem2`` over ``u_lmem3`` against
  the east edge. The lower pair's top is 9.024 um below the upper pair's
  south edge (a 1 um halo, the 8 um channel and the step to the M4 track
  grid). The 84 um instruction banks leave 30.7 um of rows below them, and
  the local-store columns 21.7 um.
- **Pins.** Every span is found from the placed macro groups and the die
  (``flow/floorplan.tcl``): the DMA pins on the north edge from 8 um east of
  the instruction banks to 8 um west of the local store, and on the south
  edge the dispatch pins, ``rst_n`` and ``clk`` at the middle, then the
  register port and scan pins in the strip's order, the register and scan
  spans shared by pin count.
- **Power grid, clock tree, spares.** The strip's layers, widths and
  pitches, its tree rooted at the south-middle pin, and its spare plan.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placement
     - Tree
     - Global route
     - Final
     - Hold
     - Result
   * - t18a
     - first trial, the strip's layer-RC fit
     - +120.5
     - +69.0
     - +47.8
     - +62.2
     - +9.8
     - the floorplan check failed ``scan_enable_tree`` (90 scan-enable pins on one buffer); layer RC fitted on this layout
   * - t18b
     - the derivative's fit from t18a; the stitch builds the whole scan_en tree
     - +115.8
     - +71.5
     - +59.5
     - +65.9
     - +9.5
     - both grades' sign-off passed every check but ``record`` (+83.5 ps at 1.0 GHz, +194.6 ps at 900 MHz); RC correlation failed, M2 resistance -11.3%
   * - t18c
     - fit from t18b
     - +115.8
     - +71.9
     - +43.9
     - +58.3
     - +9.6
     - RC passes; global route below its 45 ps (the step itself read +52.3)
   * - t18d
     - global-route repair margin 60 ps
     - +115.8
     - +71.9
     - +51.7
     - +71.9
     - +9.7
     - the spare check failed reach: 40 registers 30 to 37 um from a cluster
   * - t18e
     - spare edge clearance 1.5 um, outline fixed again
     - +127.9
     - +69.1
     - +64.7
     - +74.6
     - +7.1
     - every stage margin, RC, spares, floorplan and utilization check passes

The placement and tree figures are the saved databases timed again
(``make stage-timing``). The fault of each trial and its fix:

- **scan_en tree (t18a).** The stitch found scan_en already buffered by
  global placement and built no tree of its own (``scan_en tree of 0
  levels``, in the strip too), and the dont-touch on the stitch's buffers
  held nothing. Repair then left 90 scan-enable pins on one buffer, against
  the floorplan check's 64 (the strip's largest is 43). With
  ``SCAN_ENABLE_FLATTEN`` the derivative's stitch takes the placement's 597
  buffers and inverters off scan_en, reconnects their 10,323 loads (6 under
  an odd number of inverters go onto one inverter of their own), and builds
  its two-level tree, which repair then leaves alone. The strip keeps the
  placement's tree, so its layout is unchanged.
- **Layer RC (t18a to t18c).** The fit from t18a left M2 resistance at the
  edge of its band (-8.0%), and the layout of t18b read -11.3% on 113 nets
  with a standard deviation of 19.9%. The fit from t18b, started from the
  t18a values, brought M2 to -8.0% on t18b, and t18e reads -8.3% (M7 +8.0%,
  M5 capacitance -3.9%).
- **Global-route margin (t18c).** The saved global-route database, timed on
  the routes that the router wrote, reads 6 to 13 ps below the step's own
  figure on the derivative (t18b 65.7 against 59.5, t18c 52.3 against 43.9,
  t18d 64.8 against 51.7, t18e 73.6 against 64.7), the weakness that the
  strip shows too. The judged figure is the saved one, so the derivative
  repairs at global routing against 60 ps (``GRT_SETUP_MARGIN``); the strip
  keeps 45.
- **Spare cells (t18d).** The tile rows of the spare plan are laid from the
  lowest macro's south edge down and on up, and the top row's clusters stood
  1.9 um from the core's north edge, inside the strip's 2 um edge clearance,
  so none was placed. The registers beside the 84 um instruction banks, up
  to the north edge, were then 30 to 37 um from a cluster. With 1.5 um
  (``SPARE_CORE_CLEARANCE``) the top row stands, the plan places 72
  clusters (1.24% of the placed cells), and the worst register is 27.6 um
  from a full cluster.

Pin access
----------

The pin-access trial routes only the nets of the macro pins on a copy of the
placed design (``make PRODUCT=compact pin-access``). The trial script now
clears the dont-touch of the spare cells' tie nets in its copy, which it
could not otherwise take away.

.. code-block:: text

   trial t18b:  macro_nets 1090   router_violations 0   unrouted_nets 0
   trial t18e:  macro_nets 1090   router_violations 0   unrouted_nets 0

A 256x128 macro has 267 pins on its 84 um pin edge against 139 on the 42 um
edge of a 256x64 macro, so the pin pitch is about that of the strip's
macros.

Congestion
----------

The global router ends without overflow in every trial. ``make
congestion-map`` reads the routes that the router saved and gives the usage
of each 5.4 um tile on each layer against 90% of its tracks. On t18e:

.. code-block:: text

   layer dir     wire um    mean     max  max at tile (um)      >80%   >100%
   M2    H         46936    7.4%   43.4%  (108.0, 102.6)        0.0%    0.0%
   M3    V        113990   16.7%   65.1%  (151.2, 54.0)         0.0%    0.0%
   M4    H        109330   21.6%   75.0%  (102.6, 102.6)        0.0%    0.0%
   M5    V         66740   13.0%   57.3%  (156.6, 59.4)         0.0%    0.0%
   M6    H         94890   25.0%   75.1%  (102.6, 102.6)        0.0%    0.0%
   M7    V         58980   15.3%   70.0%  (151.2, 54.0)         0.0%    0.0%

.. image:: ../doc/compact_congestion.png
   :width: 600
   :alt: congestion map of the derivative's global routes, worst layer per tile, white to red at full use, macros outlined

The hot zone lies in the middle of the die under the DMA pins, around the
register banks and the operand network, and along the south edge of the
instruction banks. No tile reaches 80% on any layer, where the strip's
layout of run c17 reaches 90.8% on M6 over its local-store macros. The map
counts every track as capacity and leaves out the macros' obstructions on
M1 to M4 and the supply straps, so its M2 to M5 figures are optimistic
(the router's own resources are 25 to 85% lower there), while M6 and M7 lie
within about 4% of the router's. The router itself reports its tightest
2.3 um window at 101% on t18b, inside the hottest tile of the map. The map
script was seen to fail on a routes file with one garbled line.

Worst path of each group
------------------------

``make PRODUCT=compact macro-paths`` on t18e, setup at the slow corner and
hold at the fast corner, in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Tree
     - Global route
   * - F1, fetch and DMA address to an instruction bank
     - +235.0
     - +197.6
     - +201.0
   * - F2, bank read to a thread's queue
     - +160.1
     - +150.9
     - +82.6
   * - DMA write data to a bank
     - +730.6
     - +636.1
     - +647.1
   * - DMA read, bank to response buffer
     - +289.8
     - +333.2
     - +313.6
   * - local-store address and enables
     - +194.4
     - +188.0
     - +211.1
   * - multiply-add units 0 and 1
     - +129.2, +127.9
     - +70.7, +69.1
     - +75.6, +64.7
   * - accumulate loops 0 and 1
     - +129.2, +127.9
     - +70.7, +77.7
     - +75.6, +64.7
   * - packer issue word
     - +142.1
     - +148.7
     - +133.8
   * - operand network
     - +320.6
     - +279.0
     - +259.7
   * - DMA port inputs and outputs
     - +147.6, +216.7
     - +113.8, +169.0
     - +109.1, +180.1
   * - bank inputs, hold at FF
     - -12.0
     - +15.4
     - +17.1

The accumulate loops are the worst paths at every stage after placement, as
in the strip, with about 750 ps of cells and under 20 ps of wire. F2 loses
68 ps at global routing on a path from ``u_imem1.u_ram`` to a thread queue
with 610 ps of cells and 17 ps of wire, and keeps 82.6 ps.

Layout
------

In the routed layout of t18e (``reports/hauyne_vpu_layout.png``) the logic
fills the middle between the macro groups from the north edge to the south
edge, and the rows below the instruction banks and below the lower
local-store pair hold few cells. M5 to M7 wires pass over ``u_imem1`` and
the local-store macros, whose obstructions end at M4.

What was not done
-----------------

The path table of t18a was not read: two runs started in its build folder at
once rebuilt its placement, so t18b was started afresh. The congestion map
was not compared with a heat map of the picture tool, which drew nothing
without a display.
