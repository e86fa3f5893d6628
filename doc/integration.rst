Hauyne-VPU integration notes
============================

Hauyne-VPU is delivered as one hard block, ``hauyne_vpu``, a strip of about
72 x 324 um placed with its north edge against the cluster's interconnect tile
and its south edge against the cluster's control core. The DMA port faces
north. The dispatch port, the register port, scan, both clocks and both resets
face south. Pin positions and layers are given in the floorplan document
(`Pins <floorplan.rst#pins>`__), and the ports, their protocols and budgets in
the interface document (`Ports <interface.rst#ports>`__).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Needed from the chip
   * - ``clk``
     - 900 MHz in functional mode and 10 ns in scan shift, into the pin at the middle of the south edge
   * - ``cfg_clk``
     - 100 MHz in functional mode and 10 ns in scan shift, asynchronous to ``clk``
   * - ``rst_n``
     - active low, asserted and released at any time, held low for at least four ``clk`` cycles while ``clk`` runs
   * - ``cfg_rst_n``
     - active low, asserted and released at any time, held low for at least four ``cfg_clk`` cycles while ``cfg_clk`` runs

The port budgets count from the mean clock arrival at the block's registers.
The block's Liberty view includes its clock insertion in its arcs, so the
chip's tree must reach the block's ``clk`` pin earlier than the neighbours'
port registers by about that insertion (see the floorplan document,
`Clocks <floorplan.rst#clocks>`__). No timing relation between ``cfg_clk`` and
``clk`` is needed, because the register port crosses into the core by a
handshake.

Each reset passes a two-flop synchronizer inside the block and acts
synchronously, so only the wire from the pin to its synchronizer is timed.
Either reset may be used alone, and no order between them is needed. What
each reset does at every port is given in the interface document
(`Resets <interface.rst#resets>`__).

Ports
-----

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each
output, as the interface document states. A weaker driver or a larger load
takes its extra delay out of the budget. Every output leaves a flop through
one buffer. Every input enters one buffer and a flop at its pin, except
``dma_rsp_ready`` and ``disp_retire_ready``, which drive the load enables of
their channels' output registers (129 and 49 flops) in the cycle in which they
arrive. Their budgets are those of the other inputs of their port.

Scan
----

The modes are functional (``scan_en`` low) and scan shift (``scan_en`` high).
In shift both clocks run at 10 ns, every clock gate is open, and the SRAM chip
enables are held low, so the memories keep their contents through shift.
Capture is timed as functional mode with ``scan_en`` low. There are eight
chains. ``scan_in[6:0]`` and ``scan_out[6:0]`` belong to the seven chains on
``clk``, and ``scan_in[7]`` and ``scan_out[7]`` to the chain on ``cfg_clk``.

The kit's scan flop (``SDFHx1``) has only an inverted output, so each flop of
a chain inverts. The length of each chain, and so whether the chain inverts
from input to output, is fixed when the chains are stitched after the first
global placement and is reported with the hand-off netlist.

Views
-----

``make views`` is the target that will build the views below into
``build/views/``. It is not written yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the full layout with the macros merged
   * - LEF
     - the abstract: outline, signal pins on M5 and M7, supply pins on M9, obstructions on M1 to M8
   * - Liberty
     - one view for each corner: slow (SS, 0.63 V, 100 C), typical and fast
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - the extracted parasitics, one extraction for every corner, since the kit has one set of extraction rules
   * - SDC
     - one for each mode, ``func`` and ``shift``, as used at sign-off

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip. The SDC used to write the
views has no driving cell on the clock ports, which would otherwise add its
delay (about 25 ps) to every arc. Arcs that pass through an SRAM rest on the
macros' typical-only model and are estimates.

Power
-----

The supply pins are the block's M9 straps of ``VDD`` and ``VSS``, and the
chip's grid must join every strap. Their width and pitch, and the block's
estimated power, are given in the floorplan document
(`Power grid <floorplan.rst#power-grid>`__).

The block's static drop limit of 3% per rail is its own drop, measured from
its M9 pins at the workload's activity by the block's sign-off run
(``ir_drop_pct``). The block is one flat level, so no share of that limit
goes to an inner level. The drop of the chip's grid from its supply to the
block's M9 pins adds to the block's own and belongs to the chip's budget.
