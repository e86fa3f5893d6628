Hauyne-VPU integration notes
============================

Hauyne-VPU is delivered as one flat hard block, ``hauyne_vpu``, with a frozen
outline of 351.216 x 78.030 um (27,405 um\ :sup:`2`). Its core is the die
inset by one row (0.27 um) on the north and south edges. The strip is placed
with its north edge against the cluster's interconnect tile and its south edge
against the cluster's control core. The DMA port faces north. The dispatch
port, the register port, scan, both clocks and both resets face south. The
west and east edges carry no signal pins. Signals are routed on M2 to M7
inside the block, and the supply grid takes M8 and M9 as well. The abstract
obstructs M1 to M9 over the whole outline, so the chip routes no wire across
the block.

Figures that come from a layout are those of the closing run of release 1.4
(commit ``b48904c``, run c14) and are collected in `Figures of the closing
run`_.

Pins
----

Signal pins stand on the north and south edges only. Within each group the
ports are taken in name order and spread over the group's range, alternately
on M5 and M7, starting on M5. An M5 pin is 0.024 x 0.084 um and an M7 pin
0.032 x 0.070 um, each touching the die edge. The exact positions are those
of the LEF view.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
     - Count
     - Layers
   * - DMA request (``dma_req_*``)
     - north
     - 100 to 160
     - 141
     - M5, M7
   * - DMA response (``dma_rsp_*``)
     - north
     - 160 to 220
     - 130
     - M5, M7
   * - dispatch launch (``disp_launch_*``)
     - south
     - 88 to 106.5
     - 50
     - M5, M7
   * - dispatch retire (``disp_retire_*``)
     - south
     - 106.5 to 125
     - 50
     - M5, M7
   * - ``cfg_rst_n``, ``cfg_clk``
     - south
     - within 3 um west of 170
     - 2
     - M5, M7
   * - register port (``cfg_*``)
     - south
     - 170 to 205
     - 79
     - M5, M7
   * - ``rst_n``, ``clk``
     - south
     - within 2 um of the middle (175.608)
     - 2
     - M5, M7
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - south
     - 208 to 220
     - 17
     - M5, M7

The supply pins are described under `Power`_.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Scan shift
     - Relation
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - core clock
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk``

The ``clk`` tree is rooted at its pin in the middle of the south edge, and
``cfg_clk`` drives a small tree for the register-port flops near its pin. No
timing relation between the two clocks is needed, because the register port
crosses into the core by a handshake.

The port budgets count from the mean clock arrival at the registers of the
block. The chip's tree must therefore clock the port registers of the
neighbours later than the ``clk`` pin by the mean insertion of the block. The sign-off
measures that mean with a ``BUFx4_ASAP7_75t_R`` driving the pin. The Liberty
views give each clock pin a ``min_clock_tree_path`` and a
``max_clock_tree_path``, which are the earliest and latest arrival at any
clock sink counted from the pin, without the driver and without the 5%
derate. The SRAM clock gates hang two tree stages above the leaves of the
registers around them, so in the closing run the earliest ``clk`` sink is the
clock pin of an instruction-bank macro (``u_imem0.u_ram_high``), and that figure is an
estimate (see `Views`_). The mean lies between the two extremes and is not carried by the
Liberty views, so the chip takes it from the table of figures.

In scan shift both clocks run over the same trees at 10 ns, and every clock
gate is open.

Resets
------

Each reset is active low and may be asserted and released at any time. It
must be held low for at least four cycles of its clock while that clock runs. Each
reset passes a two-flop synchronizer in its own clock and acts
synchronously, because no scan flop of the kit has an asynchronous reset. The
constraints bound only the wire from the pin to its synchronizer. In
functional mode that is 1 ns for ``rst_n``, and 1 ns after the register
port's 4.5 ns input budget for ``cfg_rst_n``. Neither reset has a hold check.

Either reset may be used alone, and no order between them is needed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect when asserted alone
   * - ``rst_n``
     - ``clk``, the whole core
     - The DMA and dispatch ports lower their ready and valid outputs, and every thread becomes idle. Read responses and retire messages not yet taken are lost, and DMA writes already taken may or may not reach their memory. Memory contents are kept. A register-port access that was acknowledged completes, one not yet performed is performed after the reset, and the core registers are then at their reset values.
   * - ``cfg_rst_n``
     - ``cfg_clk``, the register-port front end, and the core side of its handshake through a second synchronizer into ``clk``
     - ``cfg_ack`` is held low. An access in progress may or may not be performed, and the master repeats it after the reset. The DMA and dispatch ports and the rest of the core are not affected.

``rst_n`` never resets the core side of the register-port handshake, so an
acknowledge once raised stays up until the request falls. After a reset ends,
``dma_req_ready`` and ``disp_launch_ready`` rise within four ``clk`` cycles of
the synchronized release. Scan is not affected by either reset. The effect at
every port is given in the interface document (*Hauyne-VPU interface*,
section Resets).

Ports and budgets
-----------------

The budgets of the dispatch, DMA and register ports are those of the table
in the interface document (*Hauyne-VPU interface*, section Electrical
budgets). That table is the source. The constraints restate it, and the view
check reads the table and holds both SDC views to it. Every input is assumed
to be driven by a ``BUFx4_ASAP7_75t_R``, the clock pins included, and every
output to drive 4 fF, in both modes. A weaker driver or a larger load takes
its extra delay out of the budget.

The constraints add the ports that the table gives for one mode only.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (max)
     - Output delay (max)
     - Hold (min)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - functional
     - 555.5 ps of ``clk``
     - 555.5 ps of ``clk``
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - functional
     - 5 ns of ``cfg_clk``
     - 5 ns of ``cfg_clk``
     - 0
   * - dispatch, DMA and register ports
     - scan shift
     - 5 ns of their clock
     - 5 ns of their clock
     - 0

The constraints hold ``scan_en`` constant in each mode, low in functional
mode and high in shift, so no path from it is timed. Its changes between
shift and capture are left to the chip's test timing.

Every output leaves a flop through one buffer. Every input enters one buffer
and a flop at its pin, except ``dma_rsp_ready`` and ``disp_retire_ready``,
which drive the load enables of their channels' output registers (129 and 49
flops) in the cycle in which they arrive. No timed port path starts or ends
at an SRAM.

The Liberty views measure each port's setup, hold and clock-to-output from
the clock pin, so they include the block's insertion. Their setup and hold
arcs already contain the block's 5% on-chip variation, while their delay arcs
and clock-tree paths are written without it. The chip's timing must therefore
derate the block's delay arcs by at least the block's 5% (early 0.95, late
1.05), as a cell-delay derate does, and must not derate the block's setup and
hold checks again.

Scan
----

The modes are functional (``scan_en`` low) and scan shift (``scan_en``
high). In shift, every clock gate is open and the SRAM chip enables are held
low, so the memories keep their contents through shift. Capture is timed as
functional mode with ``scan_en`` low.

There are eight chains. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are on ``clk`` and chain 7 is on ``cfg_clk``,
so no chain changes clock. The kit's scan flop (``SDFHx1``) has only an
inverted output, so every flop of a chain inverts, and a chain of odd length
inverts from input to output. The chains are stitched by location after the
first global placement and again along the clock tree once it is built, so
their lengths and order belong to a layout. They are listed
with the hand-off netlist in the chain file of the run. The 78 spare flops
are chain members like every other flop.

.. list-table:: Scan chains of the closing run
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0 to 5
     - ``clk``
     - 1,451 each
     - inverted
   * - 6
     - ``clk``
     - 1,450
     - equal to the input
   * - 7
     - ``cfg_clk``
     - 81
     - inverted

Spare cells and ECOs
--------------------

The base layers hold 78 clusters of spare cells, so that a change found
after the base masks can be taken on the metal and via layers alone
(*Hauyne-VPU floorplan*, section Spare cells). Each cluster holds a scan
flop, two ``INVx2``, two ``NAND2x1``, a ``NOR2x1``, an ``AO22x1``, an
``XOR2x2`` and a ``BUFx4``, with a ``TIELOx1`` of its own that holds every
input of the logic spares low. The cells are named ``spare_cNNN_KIND_N``
and ``spare_cNNN_tie``. The logic spares' outputs are open. The spare flops
are on the ``clk`` tree and in the scan chains with ``D`` tied low, so the
netlist view and the chain file hold them. At the chip they are part of the
block's netlist for LVS, and an equivalence check at the chip sees logic that
drives no output.

An ECO is taken by the block owner as a round on the release's routed
database. A patch ``eco/NAME.patch`` lists pin disconnects, connects and new
nets, one to a line. ``make eco-round ECO=NAME`` applies it, destroys the
wires of the touched nets only and routes them again, checks that no cell,
fill or tap cell has moved, and writes the DEF, netlist, SPEF and GDS in
``build/eco_NAME``. ``signoff/hauyne_vpu_eco.toml`` judges the round with
every check of the block and a ``[frozen]`` table against the base's final
DEF: cells with fill and taps, placement, clock tree, pins, pin order,
outline and ports must stand, as must M8, M9, V7 and V8. M1 to M7 and V1 to
V6 may change. Since pins and outline stand, the abstract does not change.
The GDS, netlist and SPEF of the round replace the block's, and the timing
views must be written again from them.
A rehearsal round on release 1.4 took 12 spares of 7 kinds at both ends of
the core (``runs/eco_rehearsal_1.4.rst``).

Revision 1.5
------------

Revision 1.5 differs from release 1.4 in retire bit 3 alone, which carries
the saturation status SAT (section Dispatch port of the interface document).
It is an all-layer ECO on the routed base of release 1.4: every base cell,
tap and pin stands where it was, 234 cells were added in rows freed from
fill, and 24 spare flops were wired in (``runs/eco_saturation_1.5.rst``). Its
LEF is that of release 1.4 byte for byte, so the revision is pin-compatible.
The GDS differs on these mask layers, by a comparison layer by layer of the
two GDS files (``make eco-compare``):

* front end: GCut, Active, SDT (the new cells, and fill put back around them);
* the Vt layers SLVT and LVT (the new cells' flavours);
* LIG, LISD and V0, and M1 to M7 with V1 to V6 (cells and routing).

Well, fin, gate, the N and P selects, M8, V7, V8, M9 and the boundary are
unchanged. In the timing views, the clock-to-output arcs of
``disp_retire_data[3]`` from ``clk`` are later by 0.26 to 0.31 ps in the slow
view, 0.19 to 0.21 ps in the typical view and 0.14 to 0.16 ps in the fast
view, and its transitions by at most 0.01 ps. No arc of another port moves by
more than 1.30 ps (slow), 0.82 ps (typical) or 0.57 ps (fast), the largest at
``disp_retire_data[2]``. The revision's timing views read every port within
7.9 ps of flat timing, as those of release 1.4 do. These figures come from
the closing run c15.

``make gds views`` builds release 1.4 in ``build/hauyne_vpu`` and
``build/views``. ``make eco-revision ECO=saturation`` then builds revision 1.5
from that base in ``build/eco_saturation``, with its views in
``build/eco_saturation/views``. ``make signoff`` builds and signs off both.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of the grid, which run over the whole height of the block. The
chip's grid must join every M9 strap of both nets. The M1, M2, M5 and M8
layers of the grid end at the die edges too, where the abstract shows their
ends as pin shapes, but the block's sign-off takes only the M9 straps as its
supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Where it meets the edges
   * - M9, vertical
     - 1.6 um
     - 6.624 um, first ``VSS`` strap at x = 4.32 um (centre), ``VDD`` half a pitch east
     - full height, north and south edges (the supply pins)
   * - M8, horizontal
     - 1.6 um
     - 10.8 um, first ``VSS`` strap 2.7 um above the core's south edge (centre), ``VDD`` half a pitch north
     - west and east edges
   * - M5, vertical landing straps under every second pair of M9 straps
     - 0.504 um
     - 13.248 um, ``VDD`` 3.312 um east of ``VSS``
     - north edge from 18 to 283 um, south edge from 5 to 350 um
   * - M5, vertical straps over each SRAM macro
     - 0.504 um
     - 6.624 um, ``VDD`` 3.312 um east of ``VSS``
     - none
   * - M1 and M2 rails
     - 0.018 um
     - 0.54 um
     - west and east edges below the macro rows

The grid has no straps on M6 and M7, which carry only the pads of the stacks
from M5 to M8. The edge rails lie on the core's north (``VDD``) and south
(``VSS``) edges, 0.27 um inside the die, and the rails and the pads of their
stacks stay inside it. The landing straps end on the north and south edges.

The static drop limit is 3% per rail, the specification's. The block's
sign-off measures the drop of its own grid from ideal supplies at its M9 pins,
at the typical corner (0.70 V, so 21 mV) with the power of the filter-chain
workload. In the closing run the block's own drop is 0.979% (6.85 mV) on
the worse rail, about a third of the limit. The figure rests on the estimated
power of the SRAM macros. The chip's drop from its supply to the block's M9
pins adds to the block's own, so where the chip holds the whole path from its
supply to a cell to the same 3%, its grid may drop the remainder, 2.021%
(14.15 mV), to the block's pins.

Views
-----

``make views`` writes the hand-off views from the final layout into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the layout with the standard cells merged and the SRAM cells left empty
   * - LEF
     - the abstract: outline, signal pins on M5 and M7, supply pins, obstructions over the whole outline on M1 to M9
   * - Liberty
     - one timing model for each corner: slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C)
   * - netlist
     - the final Verilog netlist with scan, without tap, fill and decap cells
   * - SPEF
     - the router's extraction, one for every corner, since the kit has one set of extraction rules
   * - SDC
     - one for each mode, ``func`` and ``shift``, written from the constraints that sign-off reads

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip. The constraints used to
write the Liberty views have no driving cells, which would otherwise add
their delay to every arc. The Liberty views model the functional mode only.
Scan shift at the chip is timed with the netlist, the SPEF and the ``shift``
SDC.

The SRAMs are eight of the kit's ``fakeram_256x64``, which hold the six
memories, two for each instruction bank and one for each local-store bank
(*Hauyne-VPU specification*, section Memories). The layout and the sign-off
read the kit's abstract unchanged. The kit gives no layout for this memory,
so the SRAM cells in the GDS are empty and the chip must fill them with the
layout of the real memory, whose abstract must match the kit's. Its Liberty
model is typical only and is used at every corner with a 10% derate, so every
figure that rests on it is an estimate.

View check
----------

``make check-views`` reads the views as the chip will, and writes its
results to ``reports/views_check.txt`` of the run. The timing sessions run in
the router on the netlist and SPEF views. A check that cannot run, or a file
that is missing, fails the target.

.. list-table::
   :header-rows: 1

   * - View
     - Checked against
     - Rule
   * - LEF
     - the final DEF
     - name and class, size, every pin's name, direction, use, layer and shapes, obstructions on every layer the DEF wires and no further than its shapes reach
   * - Liberty
     - the interface document's budgets
     - setup and hold of every port at the slow and fast corners, with the neighbour's register at the block's mean arrival, the driver at its whole load for setup and none for hold, and 4 fF on outputs, where no slack may fall below zero
   * - Liberty
     - the netlist and SPEF views in the router
     - every port's slack from the Liberty under the Liberty's own constraints, at most 20 ps below and 2 ps above the netlist's, because the model holds no common path pessimism removal and interpolates over a coarse load grid
   * - Liberty
     - the run's clock report
     - the latest sink at the slow corner and the earliest at the fast corner, between the Liberty's figure from the pin and that figure with the driver at its whole load
   * - Liberty
     - the design
     - pins and directions as in the DEF, and every timed port with its arcs
   * - SDC
     - the sign-off report
     - worst setup and hold slack of each mode at the slow corner within 20 ps of sign-off, since the SPEF view is the router's extraction while the sign-off extracts the layout again and times it in another timer, and both views holding the interface document's budgets
   * - SPEF
     - the netlist view
     - no loaded net without parasitics
   * - netlist
     - the sign-off run
     - the DEF and GDS are those that the sign-off report read, the netlist equals the one that sign-off wrote from the DEF after ordering, and its cells and nets are those of the DEF
   * - GDS
     - the final DEF
     - one top cell of the design's name, spanning the die, every pin labelled on a pin shape of its layer inside its DEF shape, and each SRAM cell once for each placement

These are not checked by the view check:

- The typical Liberty view is checked for its pins and arcs, not against the
  budgets.
- ``rst_n`` and ``cfg_rst_n`` have no budget row, so their arcs are not
  judged. ``scan_en`` has no arcs in the functional views.
- The GDS is not compared shape for shape with the DEF. The sign-off's trace
  of the GDS does that.
- The SPEF view is not compared net by net with the sign-off's extraction.
- The abstract holds no antenna data, and the Liberty views hold no power
  data, so neither is checked.

Figures of the closing run
--------------------------

The run was made on commit ``b48904c`` for release 1.4 (run c14). The
arrivals are from the sign-off report with the driver on the clock pin, and
the clock-tree paths are those of the Liberty views from the pin, without
driver or derate, as the view check reads them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk`` mean arrival at the registers (sign-off)
     - 214 ps
     - 157 ps
     - 126 ps
   * - ``clk`` clock-tree path in the Liberty views
     - latest 216.7 ps
     -
     - earliest 99.6 ps (an SRAM clock pin, estimate)
   * - ``cfg_clk`` mean arrival at the registers (sign-off)
     - 65 ps
     - 47 ps
     - 38 ps
   * - ``cfg_clk`` clock-tree path in the Liberty views
     - latest 48.4 ps
     -
     - earliest 28.4 ps
   * - worst setup slack, functional mode
     - +66.6 ps
     - +289.9 ps
     - +342.0 ps
   * - worst hold slack, functional mode
     - +29.0 ps
     - +16.9 ps
     - +9.1 ps
   * - static IR drop, worst rail
     -
     - 0.738% (5.17 mV)
     -
   * - power on the filter-chain workload
     -
     - 44.1 mW, of which 30.9 mW in the macros
     -

The ``clk`` skew at the slow corner was 25.8 ps, and at every corner the
registers on port paths stood within 7.9 ps of the mean arrival.

.. list-table:: View check of the closing run
   :header-rows: 1

   * - Check
     - Result
   * - LEF against the DEF
     - pass, 473 pins and 1,410 pin shapes
   * - least port slack from the Liberty views against the budgets, setup
     - +162.1 ps at ``dma_rsp_ready`` (slow)
   * - least port slack from the Liberty views against the budgets, hold
     - +25.1 ps at ``cfg_wdata[17]`` (fast), with the interface document's driver at its least delay
   * - Liberty against the netlist
     - pass, from 7.9 ps below (hold at ``cfg_rdata[24]``) to 0.8 ps above at the slow corner, and from 4.7 ps below to 0.2 ps above at the fast corner, against 20 ps allowed
   * - SDC views, worst setup slack against sign-off
     - ``func`` +58.4 against +66.6 ps, ``shift`` +715.3 against +710.4 ps
   * - netlist against sign-off and the DEF
     - pass, 54,650 instances and 56,233 nets
   * - GDS outline, labels and SRAM cells
     - pass

Flat timing credits a port register with the clock path that it shares with
the reference register of the port budgets, and the views cannot. In release
1.3 that reference sat behind a multiply-add clock gate with the last flop of
chain 5, and the slow view read that port's hold 27.2 ps below flat timing.
The constraints now take as reference a register near the mean whose clock
path shares only the root buffer and the one below it with the port
registers (*Hauyne-VPU floorplan*, section Timing budgets).

Open items
----------

The sign-off command's verdict on the closing run is PASS. These items stay
open:

- SRAM views. The block is laid out and judged on the kit's fakeram
  abstract unchanged, with empty SRAM cells in the GDS and a typical-only SRAM
  model (see `Views`_). The power saved by the SRAM clock gates rests on that
  model, which charges its clock energy at every edge.
- The starting utilization of the frozen outline reads 50.33% with the spare
  cells and 49.99% without them, against 52%, since the clock gates of
  release 1.3 removed 4.3% of the cell area.
- A control mutant changes no port, so no bench run catches it. ``running``
  stuck at 1 in ``head_valid`` of the thread context is proved equal to the
  RTL from a reset, but the sign-off command clears it only when its own
  proof ends within a limit of processor time. It survived in the closing
  run of release 1.3 (19 of 20 control mutants caught) and was cleared in
  that of release 1.4 (20 of 20). The mutant bars are met either way
  (*Hauyne-VPU design review*, section Mutants that no run catches).
