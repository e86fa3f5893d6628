Hauyne-VPU floorplan
====================

The block is one flat level in a strip of height to width 1:4.5, between the
cluster's interconnect tile to the north and its control core to the south.
Its eight SRAM macros stand in two rows against the core's north edge. The
four macros of the instruction banks form the west row with their pins facing
east, and the four local-store banks form the east row with their pins facing
west. The logic lies between the rows in the order of the data flow: fetch
and the thread contexts, the packer against the register banks and the
operand network, then the multiply-add units. The fetch logic is planned
below the west row and the load/store unit below the east row. Release 1.8
adds a compact derivative of the same cluster in an outline of 1:2 with one
macro for each memory, which is described under Compact derivative.

Figures that come from a layout are those of the closing run of release 1.3
(commit ``9dc64f6``, run c13), unless another run is named. Under Outline,
Columns, Macros, Pins and Spare cells they come from the closing run of
release 1.6 (commit ``f9e05df``, run c16), unless another run is named; the
outline, its utilization, the spare figures and the timing at 1.0 GHz are
those of the closing run of release 1.7 (commit ``df71d49``, run c17). The
picture is that of run c17. The figures of the compact derivative are those
of trial t18e, the layout that the closing run of release 1.8 rebuilds and
signs off.

.. figure:: layout.png
   :width: 100%
   :alt: routed layout of the strip

   Routed layout of the closing run, with the supply straps left out. The
   shapes outside the die at the middle of the north and south edges are the
   viewer's markers for the block's M7 pins, not layout shapes.

Outline
-------

The die is 345.600 x 76.950 um. It was set again in release 1.7 from the
netlist that synthesis maps for the 1.0 GHz grade, from the RTL frozen in
release 1.6 (commit ``c3f5848``), and is locked in ``flow/config.mk``. The
outline of 1.6, 344.304 x 76.950 um, gave that netlist 52.21%, outside one
snapping step (``runs/speed_trial_1.7.rst``). The core is the die inset by one row (0.27 um) on the
north and south edges, so that the edge rails and the pads of their via
stacks stay inside the die. ``flow/outline.tcl`` derives the core from the die
and ``CORE_INSET_ROWS``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 345.600 x 76.950 um (26,594 um\ :sup:`2`)
   * - core
     - x 0 to 345.600 um, y 0.270 to 76.680 um, 283 rows, 345.600 x 76.410 um (26,407.3 um\ :sup:`2`)
   * - macros, 8 x 16.72 x 42 um
     - 5,617.9 um\ :sup:`2`
   * - target starting utilization
     - 52%, within 0.18 points

The outline is sized for the target utilization. The standard-cell area is
the synthesized area with every flop counted at the area of its scan twin
(``SDFHx1`` is 0.3645 um\ :sup:`2`, ``DFFHQNx1`` 0.2916 um\ :sup:`2`) plus the
tap cells and the spare cells. The taps (``TAPCELL`` 0.0292 um\ :sup:`2`) are
counted as the tap step places them. Each row piece gets an end cap at each
end and a tap every 50 um, twice the 25 um tap distance, offset by one
distance on alternate rows, and the first and last rows get one every 25 um.
Beside the macros only the piece between the two macro rows is counted. The
spares are counted as the 81 clusters (``SPARE_CLUSTERS``) that the spare
plan placed on a trial placement of the outline, each of the mix given under
Spare cells and a tie cell::

    A_cells = A_synth + N_flop x (0.3645 - 0.2916) + A_tap + N_cluster x A_cluster   [um2]
    A_core  = (A_cells + A_macro) / 0.52
    height  = sqrt(A_core / 4.5)
    width   = 4.5 x height

The height is snapped to the row height (0.27 um) and the width to eight
placement sites (0.432 um), and the die adds the inset rows to the height of
the core. Snapping the two one after the other can leave the start a quarter
point off the target (51.77% for the 1.7 netlist), so the script compares
the outlines within one row and four width steps of that one and takes the
one whose starting figure lies nearest 52%, the aspect deciding a tie. Until RTL freeze the script set the outline from the measured area
at every run. With the die locked it reports the measured area, the outline
that this area would give and the starting utilization that it predicts for
the locked outline (52.00% in run c17).

The utilization held to the target is the starting utilization, which is the
area of the standard cells, tap cells and macros in the floorplan database
that placement starts from (after the scan swap and the taps), with the spare
cells that join after global placement, over the core. Filler cells are not
counted. It must lie within one snapping step of the outline, the largest
change that one row of height or one 0.432 um step of width can make. At
76.41 um of core height one row moves it by 0.18 points, which is the
tolerance. The outline of release 1.6 was fixed from a netlist that already
had the clock gates of release 1.3, so the start is at the target again.
``scripts/utilization.py`` measures it, and the utilization item of the
floorplan check counts the spares too. Placement repair, the clock tree and the
hold buffers come after the start, so the utilization after placement and
after routing is reported but not held to a limit. In run c17 the start is
52.01% with the spares.

.. list-table:: Starting utilization in run c17
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, flops at scan-flop area
     - 7,966.5 um\ :sup:`2`
   * - taps
     - 54.3 um\ :sup:`2`
   * - spare and tie cells, 81 clusters
     - 95.7 um\ :sup:`2`
   * - macros
     - 5,617.9 um\ :sup:`2`
   * - core
     - 26,407.3 um\ :sup:`2`
   * - starting utilization
     - 52.01% with the spares, 51.65% without them

Columns
-------

The columns below are those of the width of release 1.6, 344.304 um (run
c16). The die of release 1.7 is 1.296 um wider, and its local-store row
stands that much further east, from 254.556 to 345.580 um in run c17. The
macro positions follow from the macro rows and the channel set in
``flow/config.mk``, as given under Macros, and the pin ranges are set in the
same file.

.. list-table::
   :header-rows: 1

   * - x from the west edge
     - Contents
   * - 0 to 91 um
     - the instruction banks' four macros in one row against the core's north edge (0.044 to 90.924 um), with the fetch logic, the DMA register stage of the instruction banks and their hold buffers below the row
   * - 91 to 125 um
     - thread contexts (about 95 to 125 um) beside the high halves of the instruction banks, with the dispatch port and its pins below them
   * - 125 to 215 um
     - packer against the register banks, and the operand network, with the clock pin at the middle of the south edge (172.8 um) and the register port between 180 and 215 um below them
   * - 215 to 252 um
     - ``hv_mac`` 0 to the north, ``hv_mac`` 1 to the south, shuffle unit between them
   * - 252 to 344.304 um
     - local-store banks 0 to 3 in one row against the core's north edge from 253.260 um to 344.284 um, with ``hv_lsu``, the DMA register stage of the local store and the hold buffers below the row

The DMA port's edge registers and its read response buffer lie along the
north edge under their pins. The register port lies along the south edge
above its pins.

The macros and pins are fixed, but the logic is not bound to its column. In
the final layout of run c16 four fifths of the load/store registers lie
between 113 and 209 um, beside the register banks (145 to 220 um). Four
fifths of those of the first multiply-add unit lie between 197 and 297 um,
along the south edge and partly below the local-store row, and four fifths
of those of the second lie between 218 and 258 um, north of the first. Below
the local-store row east of 300 um the final layout holds 403 cells besides
taps, fill and decaps.

Macros
------

Every macro is a ``fakeram_256x64``, 16.72 um wide and 42 um tall, standing
upright. Each instruction bank is two of them, its low half (bits 63:0,
``u_ram_low``) and its high half (bits 127:64, ``u_ram_high``), as the
specification gives (section Memories). Every macro spans y = 34.656 to
76.656 um, its top 0.024 um below the core's north edge at 76.680 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Contents
     - x (um)
     - Orientation
     - Pin edge
   * - ``u_imem0.u_ram_low``
     - instruction bank 0, bits 63:0
     - 0.044 to 16.764
     - MY
     - east
   * - ``u_imem1.u_ram_low``
     - instruction bank 1, bits 63:0
     - 24.764 to 41.484
     - MY
     - east
   * - ``u_imem0.u_ram_high``
     - instruction bank 0, bits 127:64
     - 49.484 to 66.204
     - MY
     - east
   * - ``u_imem1.u_ram_high``
     - instruction bank 1, bits 127:64
     - 74.204 to 90.924
     - MY
     - east
   * - ``u_lmem0.u_ram``
     - local-store bank 0
     - 253.260 to 269.980
     - R0
     - west
   * - ``u_lmem1.u_ram``
     - local-store bank 1
     - 278.028 to 294.748
     - R0
     - west
   * - ``u_lmem2.u_ram``
     - local-store bank 2
     - 302.796 to 319.516
     - R0
     - west
   * - ``u_lmem3.u_ram``
     - local-store bank 3
     - 327.564 to 344.284
     - R0
     - west

The instruction banks' macros form a row at the west end with their pins
facing east (MY), and the local-store banks a row at the east end with their
pins facing west (R0). Neighbours in a row stand 8 um apart
(``MACRO_CHANNEL``), so every pin edge faces an 8 um channel or the logic and
never the die edge. Each macro's pin edge is then snapped onto the M5 track
grid, away from the die edge. That leaves channels of 8.000 um in the west row
and 8.048 um in the east row, ``u_imem0.u_ram_low`` 0.044 um from the west
edge and ``u_lmem3.u_ram`` 0.020 um short of the east edge.

The order of the west row keeps the control slot near the thread contexts.
Slot 2, the shuffle slot, carries ``BR``, ``LOOP`` and ``END``, which
predecode reads to stop and redirect fetch, and it lies in the high halves.
Both high halves therefore stand nearest the thread contexts (about 95 to 125
um), and the low halves, which carry the two multiply-add slots, stand further
west. The low half of bank 0 is the furthest macro.

Every signal pin is a 24 nm square of M4 on the pin edge. The pin centres lie
at 0.060 um plus multiples of 0.048 um above the macro's south edge, 0.288 um
apart within each bus, and the M4 tracks lie at 0.012 um plus multiples of
0.048 um, so the pins lie on the M4 tracks only where the macro's south edge
is a multiple of 0.048 um. The core's north edge does not fall on that grid
at every row count, so each macro stands at the highest such position below
it. With the core edge at 76.680 um the south edge lies at 34.656 um. The
floorplan script stops if the pins are off the M4 tracks or the top is not
within one M4 pitch below the core edge. The macros obstruct M1 to M4 only,
so signals and the landing straps of the power grid may cross them on M5 and
above.

A pin on a vertical edge is left by a horizontal M4 wire, M4's preferred
direction, so every pin of a standing macro has a legal access point within
the kit's abstract. The flow and the sign-off read that abstract unchanged. In
the pin-access trial on the placed database of this floorplan the router
routes all 1,086 macro nets with no violation and no unrouted net (*Macro
views and pin access of the turned banks*, attempt (d)). Turned by 90 degrees,
a macro's pins would lie on a horizontal edge, where every legal way out
enters the macro's M4 obstruction (same record, section Cause). A pin without
an access point stops the flow at the router's pin-access step (DRT-0073).

The floorplan check (``make check-floorplan``) holds the macros to these
rules:

- the eight named macros, the instruction row at the west end and the
  local-store row at the east end;
- orientation MY with the pins on the east edge in the instruction row, and
  R0 with the pins on the west edge in the local-store row;
- an 8 um channel to the next macro on the pin side, or else the logic, and
  never the die edge;
- every top less than one M4 pitch (0.048 um) below the core's north edge,
  and the core inset by one row on the north and south edges;
- the clock pin of every macro, and with it every other pin, on the M4
  tracks (``macro_track``).

A macro turned by 90 degrees fails the check, and so does a local-store macro
moved 0.024 um off the M4 tracks (``make own-checks-test``).

A ``fakeram_256x64`` has 74 inputs besides its clock (64 data, 8 address,
write and chip enables). The two halves of an instruction bank share their
address and enables, so the six memories have 572 input nets. The macros'
model asks 50 ps of hold at every corner, which takes about five buffers a
net at the fast corner, or about 2,860 buffers of 0.073 um\ :sup:`2`
(``BUFx2``). The channels hold no cells, so the buffers of a macro whose pins
face a channel stand below the rows. Only ``u_imem1.u_ram_high`` and
``u_lmem0.u_ram`` face the logic, and their buffers may also stand in front
of their pin edges.

The rows stop 1 um short of the macro edges (``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y``), so a keep-out of 1 um around each macro holds no
cells. Row pieces shorter than 14 um (``ROW_MIN_WIDTH``) are too short for a
tap and are removed, so the 8 um channels hold no rows and carry only the
macros' pin wires. Below the macro rows the rows run from the west to the east
edge. No keep-out is needed against the die edge.

Pins
----

Signal pins lie on the north and south edges only, on the vertical layers M5
(pitch 0.048 um) and M7 (pitch 0.064 um), taking the two layers in turn. They
stand between 88 and 230 um. On the north edge that is between the two macro
rows, and no macro stands at the south edge.

The rails along the core's north and south edges rise to the landing straps
of the power grid like the other rails, and a pin on M5 or M7 over a landing
strap would cut its stack. The pins are therefore placed on slots. A slot is
a step of 0.064 um from the start of a range, kept only where it lies at
least 0.652 um from the centre of any landing strap, which is the strap's half
width of 0.252 um and a margin of 0.4 um (``PIN_STRAP_MARGIN``). About a
fifth of the steps are lost to the straps. The pins of a group are spread
evenly over the slots of its range, and the share is the pin count against
those slots.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
     - Count
     - Slots
     - Share
   * - DMA request (``dma_req_*``)
     - north
     - 100 to 160
     - 141
     - 758
     - 18.6%
   * - DMA response (``dma_rsp_*``)
     - north
     - 160 to 220
     - 130
     - 741
     - 17.5%
   * - dispatch launch (``disp_launch_*``)
     - south
     - 88 to 106.5
     - 50
     - 242
     - 20.7%
   * - dispatch retire (``disp_retire_*``)
     - south
     - 106.5 to 125
     - 50
     - 228
     - 21.9%
   * - ``rst_n``, ``clk``
     - south
     - 172.764, 172.816
     - 2
     -
     -
   * - ``cfg_rst_n``, ``cfg_clk``
     - south
     - 177.756, 179.728
     - 2
     -
     -
   * - register port (``cfg_*``)
     - south
     - 180 to 215
     - 79
     - 450
     - 17.6%
   * - scan (``scan_*``)
     - south
     - 218 to 230
     - 17
     - 159
     - 10.7%

The north edge carries 271 pins in 120 um and the south edge 200 pins in 142
um. ``clk`` takes the first slot east of the middle of the south edge, on M7,
and ``rst_n`` the last slot west of it, on M5. ``cfg_clk`` (M7) and
``cfg_rst_n`` (M5) take the last and the first slot of the 3 um west of the
register port. The register port starts east of the middle, so that ``clk``
and ``rst_n`` stay clear of its pins. The floorplan check holds every
``cfg_*`` pin at least 1 um from both (``pins:clk_clear``), and in run c17
the nearest, ``cfg_rst_n``, stands 4.940 um east of ``clk``. The pin
positions in the table are those of run c17. The supply pins are the M9
straps of the power grid.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - followpin rails of the cell rows
   * - M5
     - vertical
     - 0.504 um
     - 13.248 um, ``VDD`` 3.312 um east of ``VSS``
     - landing straps under every second pair of M9 straps, and one more where a row ends beside a macro
   * - M5
     - vertical
     - 0.504 um
     - 6.624 um, ``VDD`` 3.312 um east of ``VSS``
     - straps of each macro, over the macro only
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - straps over the whole core, the first ``VSS`` strap 2.7 um above the core's south edge
   * - M9
     - vertical
     - 1.6 um
     - 6.624 um, ``VDD`` 3.312 um east of ``VSS``
     - straps over the whole core, the block's supply pins

A stacked via from a rail straight to M9 cannot pass an M8 strap of the other
net, so the rails rise to landing straps below M8. Each rail rises to the
landing straps of its net by a stack from M2 to M5 with four cuts on each of
V2, V3 and V4. The landing straps rise to the M8 straps of their net where
they cross, by stacks of seven rows of six cuts on V5, V6 and V7. A stack
keeps at most seven rows (``PDN_STACK_VIA_ROWS``), so that its M6 pad is
0.522 um tall. The rule deck allows M6 at most 640 nm tall, and not at an
even multiple of 64 nm (M6.W.2 and M6.W.3). M8 joins M9 by arrays of 14 x 14
cuts. Via arrays use cut pitches that keep the stacked cuts of V6 and V8 at
the rule deck's spacing.

The landing straps lie on M5 and the rail stacks stop below M6, because the
lengthwise M6 tracks carry the operand buses. With the rails rising to M7
straps, global routing overflowed on M6. With the landing straps on M5 under
every second pair of M9 straps, global routing ends without overflow in the
closing run and in the first full flow on this floorplan.

The rows beside the macros end up to a landing pitch past their last landing
strap. Where a rail runs on more than half a pitch past its last landing
strap, the grid generator adds a landing strap near its end. The floorplan
check holds the largest gap between stacks on any rail, the edge rails
included, to one landing pitch and a strap width, 13.752 um (``rail_stacks``).
It holds the length of a rail past its last stack to 19.168 um
(``rail_ends``), which is one landing pitch with the M9 offset and the strap
width. In run c17 the largest gap is 13.25 um and the longest end 9.53 um,
on the ``VSS`` rails below the local-store row at the east edge.

One macro grid serves all eight macros. A macro's M4 supply stripes run east
to west, and one landing strap of each net would feed a 16.7 um wide macro
from one side, so each macro has M5 straps of its own at the pitch of the M9
straps of each net, the first ``VSS`` strap 2 um inside its west edge
(``PDN_SRAM_STRAP_OFFSET``). That puts three ``VSS`` and two ``VDD`` straps
over each macro. They join the macro's stripes of their net with vias of
eight cuts and rise to the M8 straps of their net where they cross, by the
same stacks as the landing straps. The landing straps of the core stop below
the macros, and those that fall in a channel run on through it.

The static drop is at most 3% per rail, the specification's limit, or
18.9 mV at 0.63 V. The estimate below is made for the straps of release 1.7
as they stand in the final DEF of run c17. The logic is taken at about
38 mW, the estimate made before layout, which is well above the 20.6 mW that
the specification allows outside the macros at 1.0 GHz (15.02 mW in run
c17). The eight macros are taken at 24 mW, 3 mW for each as the sign-off's
limits give it, so 6 mW for each instruction bank. That is about 62 mW in
all, so each rail carries about 98 mA. The logic draws 60 mA over the
20,789 um\ :sup:`2` of core outside the macros, 2.9 uA/um\ :sup:`2` on
average. The M9 straps are the block's pins and are taken as ideal, as in the
block's own sign-off. The estimate takes these resistances:

- M1 70.4 ohm/um and M2 46.2 ohm/um at 18 nm (1.27 and 0.83 ohm per square),
  from the platform's wire RC settings, so a rail pair has 27.9 ohm/um.
- M5 19.3 ohm/um at 24 nm (0.46 ohm per square), from the same settings, so a
  landing strap has 0.92 ohm/um.
- M8 and M9 0.40 ohm per square, the value the sign-off analysis takes (the
  kit's extraction rules give 0.34 and 0.36), so an M8 strap has 0.25 ohm/um.
- V2 to V8 17.2, 17.2, 11.8, 11.8, 8.2, 8.2 and 6.3 ohm per cut, from the
  platform's via settings, so a stack from a rail has 11.6 ohm, a stack from
  M5 to M8 0.67 ohm, a via of eight cuts from a macro stripe 1.5 ohm and a
  V8 array 0.03 ohm.

A rail or a strap fed at both ends of a span p drops r i p\ :sup:`2`/8 for a
current i per um. A strap that runs on past the last M8 strap of its net by a
length L drops r i L\ :sup:`2`/2. In the strip that happens for ``VSS`` at
the north edge. The last ``VSS`` M8 strap lies at 67.770 um, 8.91 um below
the core's north edge, and the last ``VDD`` strap at 73.170 um, 3.51 um
below it. At the south edge the ``VDD`` landing straps run 8.10 um below the
first ``VDD`` M8 strap (8.370 um). A rail carries the current of one row
pitch of its net (0.54 um), and a landing strap that of one landing pitch
(13.248 um).

.. list-table:: Static drop of the strip, on the straps of run c17
   :header-rows: 1

   * - Path
     - Current
     - Drop
   * - rail over a 13.2 um span between stacks
     - 1.57 uA/um
     - 0.96 mV
   * - stack from M2 to M5 at each crossing (11.6 ohm)
     - 21 uA
     - 0.24 mV
   * - M5 landing strap over a 10.8 um span between M8 straps
     - 38 uA/um
     - 0.52 mV
   * - M5 landing strap over the 8.9 um past the last ``VSS`` M8 strap at the north edge
     - 38 uA/um
     - 1.40 mV
   * - M5 landing strap over the 8.1 um below the first ``VDD`` M8 strap at the south edge
     - 38 uA/um
     - 1.16 mV
   * - stack from M5 to M8 (0.67 ohm), in the core, at the north edge and at the south edge
     - 0.42, 0.55 and 0.52 mA
     - 0.28, 0.37 and 0.35 mV
   * - M8 over a 6.6 um span between M9 straps, and the V8 arrays, in the core and at the edges
     - 31 uA/um, up to 42 uA/um
     - 0.05 mV, up to 0.07 mV
   * - logic at the average density, all terms, in the core, at the north edge (``VSS``) and at the south edge (``VDD``)
     -
     - 2.0 mV (0.32%), 3.0 mV (0.48%) and 2.8 mV (0.44%)
   * - logic at twice the average density, the same
     -
     - 4.1 mV (0.65%), 6.1 mV (0.96%) and 5.5 mV (0.88%)
   * - each macro on its two ``VDD`` straps, which run 5.7 um below the first ``VDD`` M8 strap
     - 2.4 mA a strap
     - 1.7 mV (0.27%)
   * - each macro on its three ``VSS`` straps, which run 8.4 um past the last ``VSS`` M8 strap
     - 1.6 mA a strap
     - 2.0 mV (0.31%)

A macro term adds the vias from the stripes, the strap over its longest run
past an M8 strap or its longest span, the stack to M8 at that end, the M8
strap from there to the M9 straps of its net and the V8 arrays. The M8 part
is taken at the worst-placed strap, which in the strip is the westmost strap
of each net. No M9 strap feeds it from the west, so its M8 path is 0.57 ohm
(2.28 um to the first M9 strap of its net). The macro terms
leave out the resistance of the macros' stripes and take each macro's current
as spread evenly over its stripes. The rail term grows with the square of the
landing pitch, and the landing-strap terms with the square of the M8 pitch.
In the strip the largest term is the run of the ``VSS`` landing straps past
their last M8 strap at the north edge, and the worst path, on ``VSS`` at the
north edge, is 6.1 mV (0.96%) at twice the average density, a third of the
limit.

The derivative's estimate takes the same method and resistances on the
straps of trial t18e, as they stand in its floorplan DEF. The logic is again
taken at 38 mW, and the six macros at 22 mW (5 mW for each
``fakeram_256x128`` and 3 mW for each ``fakeram_256x64``), about 60 mW in
all, or about 95 mA a rail. The logic draws 60 mA over 20,754 um\ :sup:`2`
outside the macros, 2.9 uA/um\ :sup:`2`. With a core 114.75 um tall, the
last ``VSS`` M8 strap (110.970 um) lies 4.05 um below the core's north edge
and the last ``VDD`` strap (105.570 um) 9.45 um below it, so at the north
edge the ``VDD`` landing straps run past their last M8 strap, while the
shorter ``VSS`` run drops less than a span. The south edge is as in the
strip. The instruction banks' ``VDD`` straps run 83 um over the macro, 9.4 um
below the first ``VDD`` M8 strap and 8.9 um past the last. The ``VDD`` straps
of the upper local-store banks run 9.4 um past the last ``VDD`` M8 strap, and
those of the lower banks 7.6 um below the first. The ``VSS`` straps of the
upper banks run 5.6 um below the first ``VSS`` M8 strap and those of the
lower banks 6.6 um past the last, and both runs drop more than a span.
The easternmost ``VSS`` strap of the local store (at 228.332 um) has no
``VSS`` M9 strap east of it inside the die, so M8 feeds it from the west only
(1.36 ohm over 5.42 um).

.. list-table:: Static drop of the derivative, on the straps of trial t18e
   :header-rows: 1

   * - Path
     - Current
     - Drop
   * - rail, stack from M2 to M5 and M5 landing strap over a span, as in the strip
     - 1.57 uA/um, 21 uA and 39 uA/um
     - 0.96, 0.24 and 0.52 mV
   * - M5 landing strap over the 9.45 um past the last ``VDD`` M8 strap at the north edge
     - 39 uA/um
     - 1.58 mV
   * - M5 landing strap over the 8.1 um below the first ``VDD`` M8 strap at the south edge
     - 39 uA/um
     - 1.16 mV
   * - stack from M5 to M8 (0.67 ohm), in the core, at the north edge and at the south edge
     - 0.42, 0.57 and 0.52 mA
     - 0.28, 0.38 and 0.35 mV
   * - M8 over a 6.6 um span between M9 straps, and the V8 arrays, in the core and at the edges
     - 31 uA/um, up to 43 uA/um
     - 0.05 mV, up to 0.07 mV
   * - logic at the average density, all terms, in the core, at the north edge (``VDD``) and at the south edge (``VDD``)
     -
     - 2.0 mV (0.32%), 3.2 mV (0.51%) and 2.8 mV (0.44%)
   * - logic at twice the average density, the same
     -
     - 4.1 mV (0.65%), 6.5 mV (1.03%) and 5.5 mV (0.88%)
   * - each instruction bank on its two ``VDD`` straps, which run 9.4 um below the first ``VDD`` M8 strap
     - 4.0 mA a strap
     - 2.9 mV (0.46%)
   * - each instruction bank on its three ``VSS`` straps
     - 2.6 mA a strap
     - 0.9 mV (0.14%)
   * - each upper local-store bank (``u_lmem0``, ``u_lmem2``) on its two ``VDD`` straps, which run 9.4 um past the last ``VDD`` M8 strap
     - 2.4 mA a strap
     - 3.2 mV (0.51%)
   * - each lower local-store bank (``u_lmem1``, ``u_lmem3``) on its two ``VDD`` straps, which run 7.6 um below the first ``VDD`` M8 strap
     - 2.4 mA a strap
     - 2.3 mV (0.36%)
   * - each local-store bank on its three ``VSS`` straps, upper and lower
     - 1.6 mA a strap
     - 1.4 and 1.7 mV (0.23% and 0.28%)

In the derivative the largest term is the run of the upper local-store
banks' ``VDD`` straps past the last ``VDD`` M8 strap, 2.3 mV of their
3.2 mV. The worst path of the logic is on ``VDD`` at the north edge, 6.5 mV
(1.03%) at twice the average density, about a third of the limit. On ``VSS``
the logic reaches 4.1 mV (0.65%) and the macros 1.7 mV.

The flow's analysis (the power-grid analysis in the final report of
``make gds``, slow corner, power without a workload) reads 12.9 mV (2.05%)
on ``VDD`` and 13.1 mV (2.08%) on ``VSS`` in run c17, at 64.6 mW. The
sign-off judges the drop at the typical corner (0.70 V) with the workload's
power. In run c17 its ``ir`` check reads 6.09 mV (0.870%) on ``VDD`` and
4.84 mV (0.692%) on ``VSS`` at 900 MHz (44.52 mW), and 6.75 mV (0.964%) and
5.36 mV (0.766%) at 1.0 GHz (46.47 mW). In both grades the worst point of
both rails is at the root buffer of the ``clk`` tree (``clkbuf_0_clk``, at
x 172.4 um, y 30.8 um), a local load that the estimate does not resolve.
The flow's and the sign-off's readings for the derivative are recorded in the
closure record of release 1.8.

The top row's ``VDD`` rail lies on the core's north edge and the bottom
row's ``VSS`` rail on its south edge, 0.27 um inside the die. Because the pin
slots keep clear of the landing straps, these rails get a stack at each
landing strap of their net, like the rails inside the core. The rails and the
pads of their stacks stay inside the die, and the landing straps end on the
die edge. The share of the 3% that the block keeps and the part left to the
chip above its pins are given in the integration notes.

Clocks
------

The ``clk`` tree is rooted at the pin at the middle of the south edge. Its
trunk runs north into the packer column and branches east and west from
there.

Each SRAM is clocked through its own clock gate, which the clock-tree step
sizes up to ``ICGx4_ASAP7_75t_L`` (``CTS_SRAM_GATE``) and places at the
macro's clock pin, because the gate drives the pin's 25 fF alone and an x1
gate 70 um away made the clock 190 ps later at the slow corner in run g1
(``runs/power_1.3.rst``). The gates are taken off the clock net before clock tree synthesis and joined to the
register tree after it. Left on the net, the tree builder would give them a
tree of their own and clock them early by an amount it chooses. Each SRAM is
first matched to the leaf whose arrival is nearest the mean of the flops that
drive and take its pins, where a flop behind another clock gate counts on
the net that clocks its gate, so that no SRAM is clocked through another
unit's gate. Its gate then hangs on a copy of the buffer two stages above
that leaf (``CTS_SRAM_ADVANCE_LEVELS``), one stage more than in release 1.2
to make up for the gate's delay. The SRAMs are so clocked about as early as
before, by design: their 50 ps of input hold needs fewer hold buffers, and
their reads, whose F2 path is the tightest of the fetch paths, gain the same
time from the input paths, which keep more than 240 ps
(``runs/eight_macros.rst``).

The packer and the register banks that its issue word drives hang on one
branch. The paths from the packer's registers into the banks then share their
clock path down to that branch, and only about 100 ps of clock path on each
side is apart, so the OCV term on them falls from 25 ps to 10 ps (see Timing
budgets).

The register banks have one clock gate (``ICGx1_ASAP7_75t_L``) for each
register, 32 at four threads, each on 64 flops, with ``scan_en`` on its test
enable. Since release 1.3 the bundle queue entries, the multiply-add
registers and the DMA queue, stages and buffer have gates of their own too,
80 gates in all with those of the SRAMs. Each gate is placed beside its
register. Because a gate is clocked
earlier than its flops by the delay of the gated branch, its enable, decoded
from the write-back request, has that much less time than a flop's input.

``cfg_clk`` drives a small tree from its pin at the west end of the register
port for the ``hv_cfg_port`` flops, about 100 of them, all placed near the
register-port pins.

Every clock net, the leaves included, is routed on M6 and M7 in both global
and detailed routing, and only its ways into pins leave them
(``CLOCK_ROUTING_LAYERS``). The detailed router gives clock nets those layers
in any case. Held to them, the global routes and the pre-route estimate
taken from them agree with the routed clock wires, whose resistance had read
17% high on M7 while the global routes left the leaves on M3 and M5
(``runs/rc_correlation_fits.rst``).

In scan shift both clocks run at 10 ns over the same trees, and every clock
gate is open. Seven chains are on ``clk`` and one is on ``cfg_clk``, so no
chain changes clock. The chains are first stitched by place after global
placement, and stitched again along the clock tree once it is built
(``flow/scan_order.tcl``), leaf after leaf, so that 95% of the links join two
flops of one leaf. The hold check at a scan flop's ``SI`` pin has no
scan-enable condition and is timed in ``func`` at the fast corner. A link
between two leaves loses 9 ps of it on average, and up to 25 ps, to the
clock pessimism above the point where the two clock paths meet, and in
release 1.2 such links took 2,367 hold buffers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at the slow corner
     - Skew at the slow corner
     - Clock-pin slew at the typical corner
     - Registers on port paths
   * - ``clk``
     - at most 300 ps
     - at most 30 ps
     - at most 60 ps (the tree aims at 40 ps)
     - within 30 ps of the mean arrival
   * - ``cfg_clk``
     - at most 150 ps
     - at most 30 ps
     - at most 60 ps
     - within 30 ps of the mean arrival

The sign-off holds registers on port paths within 5% of the period or 30 ps
of the mean arrival. The tree is built to 30 ps for both clocks, which is the
tighter bound (5% of 1.111 ns is 56 ps). A clock slew of 40 ps at the typical
corner is about 60 ps at the slow corner, where the kit's buffers switch about
1.4 times slower, and 60 ps is the slew taken for the budgets below.

Timing budgets
--------------

The logic time of one stage at the slow corner is the period less the
clock-to-output and setup of a scan flop, 30 ps of setup uncertainty, and 5%
OCV on data and clock. Data cells and the launch clock are taken 5% late, and
the capture clock 5% early, on the parts of the two clock paths that are not
common to both. With a tree of about 300 ps whose first 50 ps are common to every
register, those parts are about 250 ps each, so the clock term is 2 x 5% x
250 = 25 ps::

    logic = (T - U - t_setup - 25) / 1.05 - t_cq
    T = 1111 ps, U = 30 ps

Clock-to-output and setup are read from the kit's Liberty at SS, 0.63 V and
100 C (``asap7sc7p5t_SEQ_*_SS_nldm_220123``) at 60 ps of clock and data
slew and 2.88 fF of load, by interpolation in the tables. Each figure is the
worse of the rising and falling arcs, and setup is that of the functional
arcs (``SE`` low). The plain flop is shown to give the cost of scan.

.. list-table::
   :header-rows: 1

   * - Vt
     - ``SDFHx1`` clock to QN
     - ``SDFHx1`` setup
     - ``DFFHQNx1`` clock to QN
     - ``DFFHQNx1`` setup
   * - RVT
     - 110.9 ps
     - 34.2 ps
     - 107.9 ps
     - 17.9 ps
   * - LVT
     - 80.5 ps
     - 25.9 ps
     - 78.8 ps
     - 12.0 ps
   * - SLVT
     - 64.0 ps
     - 22.1 ps
     - 62.7 ps
     - 9.3 ps

Placement keeps a further 90 ps, which costs 86 ps of logic after the 5% data
derate. Before the tree is built the timer sees ideal clocks and so does not
report the 25 ps clock term. The placement figures keep it, because the tree
will add it.

.. list-table::
   :header-rows: 1

   * - Flop and logic Vt
     - Logic at sign-off
     - Logic at placement
     - Plan, sign-off
     - Plan, placement
   * - RVT
     - 862 ps
     - 777 ps
     - 878 ps
     - 792 ps
   * - LVT
     - 900 ps
     - 815 ps
     - 913 ps
     - 828 ps
   * - SLVT
     - 921 ps
     - 835 ps
     - 933 ps
     - 847 ps

The plan's figures (*Hauyne-VPU architecture and implementation plan*,
section Timing budgets) are reproduced within 4 ps by the same formula with
readings at 40 ps of slew and 1.44 fF of load, where the scan flop's
clock-to-output is 92.5, 67.7 and 54.2 ps and its setup 33.2, 25.0 and 19.8 ps
(882, 914 and 933 ps of logic). The load of 2.88 fF is that of a flop output
with two or three gate inputs and its wire, and the slew of 60 ps is the
slow-corner value of the tree's aim. Together they add 18, 13 and 10 ps of
clock-to-output and 1 to 2 ps of setup, so the table has 16, 13 and 12 ps less
logic than the plan.

On the paths from the packer into the register banks, whose clock paths share
their branch, the clock term is 10 ps and the LVT budget is 915 ps at
sign-off.

At the 1.0 GHz grade of release 1.7 the flow closes the layout at
``T = 1000 ps`` with the same uncertainty, derates and margins, and the
same formula leaves about 111 / 1.05 = 106 ps less logic in every stage.
The 900 MHz grade is the same layout judged at 1111 ps, so its slack is the
1.0 GHz slack plus 111.1 ps on every path of ``clk``.

.. list-table::
   :header-rows: 1

   * - Flop and logic Vt
     - Logic at sign-off, 1.0 GHz
     - Logic at placement, 1.0 GHz
   * - RVT
     - 757 ps
     - 671 ps
   * - LVT
     - 795 ps
     - 709 ps
   * - SLVT
     - 815 ps
     - 729 ps

The stage margins are the specification's. No stage hands on a path with
negative slack against its margin. Each stage is judged on the database that
the stage saved, timed again in one set-up (``flow/timing_setup.tcl``) with
each grade's functional constraints (``make stage-timing``); the path script
(``make macro-paths``) uses the same set-up.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - What the step to the next stage uses
   * - placement
     - 90 ps
     - 30 ps for the skew of the built tree
   * - after clock tree
     - 60 ps
     - 15 ps for detours and layer assignment seen at global routing
   * - after global routing
     - 45 ps
     - 40 ps allowed between global-route and extracted WNS, and 5 ps for detailed routing
   * - sign-off
     - 0 beyond the 30 ps uncertainty
     -

The long paths are planned with about 35 ps a logic level in LVT and 30 ps in
SLVT at the slow corner, wire included. The kit's ``NAND2x1``, ``AOI22xp5``
and ``OAI21xp5`` read 24 to 39 ps in LVT at 40 ps of input slew and 2 fF. The
figures below are estimates made before synthesis. The placed figures are in
``runs/first_placement.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Estimate, LVT
     - Budget at placement
   * - IS
     - slot fill, about 14 levels, and the fanout to the copies of the issue word at each bank
     - 525 ps
     - 835 ps in SLVT
   * - RD
     - select fanout, 8:1 bank read, 16:1 operand network (24:1 at six threads), about 100 um of wire with one repeater (about 50 ps), and the 2:1 forwarding select before the unit input registers
     - 405 ps
     - 835 ps in SLVT
   * - E1
     - window select and the multiplier's partial products and carry-save tree, about 14 levels with XOR cells
     - 530 ps
     - 835 ps in SLVT
   * - WB
     - load/store result bus over about 120 um with two repeaters, 4:1 bus select and port select into the register
     - 210 ps
     - 815 ps
   * - F1, E1 of load/store
     - address and bank logic, then about five hold buffers (150 ps) to an SRAM input with 50 ps of setup
     - 500 ps
     - 792 ps (878 ps at sign-off)
   * - F2, E2
     - after the SRAM's clock-to-output of 218 ps, taken as 240 ps with the 10% derate of a typical-only model; in E2 of load/store, about 40 ps of wire, the 16:1 lane select of the alignment and the LD/LDW select
     - 400 ps
     - 655 ps (741 ps at sign-off)
   * - ready of the outbound channels
     - ``dma_rsp_ready`` from its pin through a tree of fanout 130 to the load enables of 129 flops
     - 215 ps
     - see the port budgets

The SRAM figures rest on the macros' typical-only model and are estimates at
every stage.

Port budgets count from the mean clock arrival at the registers. The
constraints name a reference register for it, chosen from the registers
whose clock arrives within 2 ps of the mean at every corner
(``constraints/port_reference.tcl``). Of those, the one is taken whose clock
path shares the fewest tree levels with the clock paths of the registers on
port paths. Flat timing credits a port register with the part of its clock
path that it shares with the reference, which a neighbour's clock never
shares, and the timing views cannot give that credit. With the register
nearest the mean as reference, which in release 1.3 sat behind a
multiply-add clock gate with the last flop of chain 5, the slow view read
that port's hold 27.2 ps below flat timing. With the chosen reference every
port register shares only the root and one trunk buffer with it. An input
keeps the period less its input delay, the uncertainty, the setup, 30 ps for
a capture register that is clocked before the mean, and 5% of the capture
clock path (15 ps on ``clk``, 7.5 ps on ``cfg_clk``), all divided by 1.05. An
output keeps the period less its output delay, the uncertainty, 30 ps for a
launching register that is clocked after the mean and 5% of the launch clock
path, divided by 1.05, less the flop's clock-to-output. The figures are for
LVT flops at sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside
     - Left for an input
     - Left for an output
   * - dispatch
     - 450 ps
     - 533 ps
     - 478 ps
   * - DMA
     - 560 ps
     - 429 ps
     - 373 ps
   * - register port
     - 4.5 ns of ``cfg_clk``
     - 5.15 ns
     - 5.09 ns

At 1.0 GHz the same budgets leave 428 ps for a dispatch input and 372 ps for
a dispatch output, 323 ps for a DMA input and 267 ps for a DMA output; the
register port's are unchanged. The DMA ready tree's estimate of 215 ps fits
within the 323 ps of its input.

The wire from a pin to a flop placed at it and one buffer take about 40 ps,
so every registered port keeps at least 330 ps of slack. The ready inputs
have the period less the 560 ps or 450 ps outside and the uncertainty, about
520 ps on the DMA port, before setup and OCV take it to 429 ps. Their trees
(fanout 130 and 50) are estimated at 215 and 170 ps with the input buffer and
the load-enable gate.

Threshold voltages
------------------

LVT is the base for logic, flops and the clock tree. SLVT is used where a
path needs it, within 35% of all cells; flops stay in the base Vt. In
release 1.7 synthesis maps for 1.0 ns and the repairs work at 1.0 ns, and
4.3% of the cells are SLVT (run c17; 7.0% and 7.4% in the two multiply-add
units, under 3.1% in the rest but the thread contexts' 6.2%), against 1.5% at
900 MHz in release 1.6. No step swaps Vt on its own. The plan put SLVT on the
packer, the operand network and the multiplier trees. Those units hold about
17,000 cells, about 32% of the roughly 53,000 cells with hold buffers, so SLVT
is given to their cells by slack and not to whole units. The share is
measured on the final netlist by ``scripts/slvt_share.py``, in all and by
unit.

Spare cells
-----------

Spare cells let a late fix be taken on the metal and via layers alone.
They stand in clusters of one mix, and every cluster holds the cells for the
small changes that this design's logic is made of.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Serves
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a new state bit, a counter bit, a register cloned to split a load
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - an inversion, a changed polarity of an enable or select
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - an added enable or qualifying term (with an inverter, an AND)
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 1
     - an added OR term or a second enable
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - a changed select, a 2:1 multiplexer with one inverter
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - a compare bit, a counter bit's sum (its carry from a ``nand2``)
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - a repowered net or a split fanout

Each kind is a cell that the netlist already uses in the same flavour:
flops in LVT like every register, logic in RVT like most of the logic. No
spare is SLVT, so the SLVT share does not rise. With a ``nand2`` and an
inverter, any two-input function of the cluster's signals can be built, and
the ``ao22`` and ``xor2`` save two levels where a select or a compare is
changed.

The clusters stand on a pattern of tiles 18.0 um wide and 19.44 um high
(72 rows), four rows of tiles over the 76.41 um of core height, and every
other row of tiles shifted by half a tile. The rows of tiles are laid out
from the macros' south edge downwards, so that whatever the core's height the
highest cluster sites stand on the highest row that clears the keep-out under
the macros (at 28.350 um, below the south edge at 34.656 um). After global
placement each tile that holds at least one register gets a cluster at its
centre. Where the tile's cell area is above the mean of those tiles, two
clusters take its place, a quarter of a tile to either side, so the clusters
are densest over the packer, the register banks and the multiply-add units.
No cluster may come within 6 um of a macro, 12 um on the macro's pin side, or
2 um of the core's edge. The 6 um keeps the clusters out of the 1 um macro
halos and the channels between the banks. The 12 um keeps the gcells at the
local-store banks' pins free, where the global routes of a trial with 6 um on
every side overflowed one gcell edge at the north end of the first bank, 25
wires on 24 tracks (run s1, ``runs/closure_1.4.rst``). A tile whose centre is
refused is served a quarter of a tile towards the core's middle, or else away
from it (``shifted`` in the plan), and gets none only where both are refused.
The shift keeps a cluster within reach of the registers beside a macro's pin
side.

With these rules the core holds 81 clusters on 49 tiles in run c16, 32 of
the tiles doubled and one shifted, that is 729 spares and 81 tie cells. The
spares are 1.36% of the 53,681 placed standard cells without taps, fill and
spares, and the farthest register is 28.728 um from a complete cluster,
measured to the cluster's farthest cell, against 30 um. The global routes of
run c14, with 78 clusters on the outline of release 1.4, have no overflow.

Each cluster is placed on two rows at the tile's centre, on the site grid,
and is held there while the logic is legalized around it, so that a
cluster stays 2.4 um wide. Left free, legalization spread the clusters up
to 3.6 um and moved cells of six of them into the keep-out under the macros
(run s3). A tie cell of its own (``TIELOx1_ASAP7_75t_L``,
net ``spare_cNNN_tie_lo``) holds every input of the cluster's logic spares
low, and their outputs are left open. The logic spares, the tie cell and
its net are marked ``dont_touch``, so no repair or resizing step changes
them. The spare flop is left free, because the clock-tree builder refuses a
sink that may not be touched. It is clocked by the ungated ``clk`` tree, its
``D`` is tied low and its ``SE`` is on ``scan_en``, and the stitching after
global placement puts it into a scan chain like every flop. A flop that an
ECO takes over is so already clocked and tested: the ECO moves ``D`` from
the tie to its new logic and adds loads to ``QN``, which keeps its scan link.
A new bit behind a clock gate needs the flop's ``CLK`` moved to that gate's
leaf net.

.. list-table:: Cost of the spares
   :header-rows: 1

   * - Figure
     - Value
   * - cell area (run c16)
     - 95.7 um2, 0.36 points of the core
   * - starting utilization (run c16)
     - 52.04% with the spares, 51.68% without them
   * - leakage at TT, the power corner of sign-off (run c14)
     - 0.27 uW (0.08 uW the logic spares and ties, 0.20 uW the flops), 0.03% of the block's 1.08 mW
   * - clock power on the workload (run c14)
     - 0.089 mW in the 78 spare flops, whose clock is all that switches in them

The spares are part of the base layers, so every check sees them.
Equivalence with the RTL and the RTL check compare the netlist register by
register in functional mode, with ``scan_en`` low. The logic spares drive
nothing and fall out as unobservable. A spare flop loads a constant 0 and
drives only scan links, which functional mode does not read, so neither
check has a point for it. Gate-level simulation runs the spares like any
cell. The scan shift test flushes every chain with its spare flops in it.
``make spares`` checks the final layout against the plan that the placement
stage writes (``spare_plan.tsv``): the mix of every cluster, the
ties, open outputs, the spare flops' clock, enable and chain, the place of
every cell, the share and the reach.

Compact derivative
------------------

Release 1.8 adds a compact derivative, the same cluster in an outline of 1:2
with one macro for each memory. Its RTL is the strip's but for the
instruction-bank wrapper, which holds one ``fakeram_256x128`` and keeps the
ports of the strip's wrapper. Its flow configuration is
``flow/config_compact.mk``, which differs from the strip's in the outline,
the macro groups, the pin spans, the spare count and the spares' clearance
from the core's edge. Whatever this section does not give is as in the strip.
Its figures are those of run c20c of release 1.10, unless another run is
named.

Outline
~~~~~~~

The die is 231.120 x 115.290 um, 1:2.00 in height to width. The outline is
fixed by the outline script from the derivative's own netlist, which synthesis
maps for the 1.0 GHz grade, by the formula given under Outline with an aspect
of 2 in place of 4.5 (``ASPECT``). It is locked in
``flow/config_compact.mk``. Releases 1.8 and 1.9 had 229.824 x 115.290 um;
the RTL of release 1.10 synthesizes to 76 um\ :sup:`2` more cells, which
put the starting figure 0.29 points above 52% on that outline, and the
script's outline for the new netlist is three grid steps wider. The core is the die inset by one row on the north
and south edges, as in the strip.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 231.120 x 115.290 um (26,645.8 um\ :sup:`2`)
   * - core
     - x 0 to 231.120 um, y 0.270 to 115.020 um, 425 rows, 231.120 x 114.750 um (26,521.0 um\ :sup:`2`)
   * - standard cells, flops at scan-flop area
     - 8,023.0 um\ :sup:`2`
   * - taps, as the tap step places them
     - 62.1 um\ :sup:`2`
   * - spare and tie cells, 72 clusters
     - 85.0 um\ :sup:`2`
   * - macros, 2 x 16.72 x 84 um and 4 x 16.72 x 42 um
     - 5,617.9 um\ :sup:`2`
   * - predicted starting utilization
     - 51.99%
   * - starting utilization, as the utilization check measures it
     - 52.01% with the 74 clusters of spares (run c20c)

The search over the outlines within a row and four grid steps of the
formula's keeps 425 rows and 231.120 um, whose starting figure of 51.99%
lies nearest 52%.
The taps are counted on the row pieces that the macro columns leave, a row
being cut by every macro of a column whose halo it meets. The spares are
counted as the 72 clusters that the plan placed on the outline of release
1.8; on the wider outline it places 74, which the utilization check counts
(see Spare cells).

Macro groups
~~~~~~~~~~~~

Each instruction bank is one ``fakeram_256x128``, 16.72 um wide and 84 um
tall, and each local-store bank one ``fakeram_256x64``. Standing, the
256x128 macro needs more height than the strip's core of 76.41 um. The
114.75 um core of the 1:2 outline holds it with 30.7 um of rows below. The
six macros cover 5,617.9 um\ :sup:`2`, the area of the strip's eight, so the
derivative's outline has about the strip's area.

The six macros do not fit in one row. A row needs at least
2 x 16.72 + 8 + 4 x 16.72 + 3 x 8 + 100 = 232.3 um, the two groups with the
channels between their macros and a middle of at least 100 um
(``MIDDLE_MIN``),
and a 1:2 outline of this area is about 230 um wide. The instruction banks
therefore stand side by side at the west end, and the local store stands at
the east end as two columns of two. A DMA beat uses banks 0 and 1 or banks 2
and 3 (the specification, section Memories), so each column holds one
pair, ``u_lmem0`` over ``u_lmem1`` in the west column and ``u_lmem2``
over ``u_lmem3`` in the east column. The columns are 93.0 um tall, two
macros with a halo and a channel between them, and leave 21.7 um of rows
below against the 20 um that the outline script holds
(``ROWS_BELOW_MACROS_MIN``).

.. list-table::
   :header-rows: 1

   * - x from the west edge
     - Contents
   * - 0 to 42.5 um
     - west end, the two instruction banks against the core's north edge (0.044 to 41.484 um), with the fetch logic and the banks' hold buffers in the rows below them
   * - 42.5 to 188.6 um
     - middle, the thread contexts, the packer, the register banks, the operand network and the multiply-add units in the strip's order of the data flow, with the DMA pins on the north edge and the dispatch, clock, register-port and scan pins on the south edge
   * - 188.6 to 231.120 um
     - east end, the local store in two columns of two (189.612 to 231.100 um), with ``hv_lsu``, the DMA register stage of the local store and the hold buffers below the lower pair and between the pairs

.. list-table::
   :header-rows: 1

   * - Macro
     - Contents
     - x (um)
     - y (um)
     - Orientation
     - Pin edge
   * - ``u_imem0.u_ram``
     - instruction bank 0
     - 0.044 to 16.764
     - 31.008 to 115.008
     - MY
     - east
   * - ``u_imem1.u_ram``
     - instruction bank 1
     - 24.764 to 41.484
     - 31.008 to 115.008
     - MY
     - east
   * - ``u_lmem0.u_ram``
     - local-store bank 0
     - 189.612 to 206.332
     - 73.008 to 115.008
     - R0
     - west
   * - ``u_lmem1.u_ram``
     - local-store bank 1
     - 189.612 to 206.332
     - 21.984 to 63.984
     - R0
     - west
   * - ``u_lmem2.u_ram``
     - local-store bank 2
     - 214.380 to 231.100
     - 73.008 to 115.008
     - R0
     - west
   * - ``u_lmem3.u_ram``
     - local-store bank 3
     - 214.380 to 231.100
     - 21.984 to 63.984
     - R0
     - west

The floorplan script places the groups column by column from the die edges
inwards, 8 um apart (``MACRO_CHANNEL``), and snaps each pin edge onto the M5
track grid as in the strip. That leaves channels of 8.000 um at the west end
and 8.048 um at the east end. The top macro of each column stands at the
highest place below the core's north edge (115.020 um) whose pins lie on the
M4 tracks, 0.012 um below it. A lower macro stands at least a halo and a
channel (9 um) below the south edge of the macro above, at the highest such
place whose pins lie on the M4 tracks. The lower pair's tops are therefore
at 63.984 um, 9.024 um below the upper pair and 51.036 um below the core's
north edge.

The floorplan check holds the derivative to the strip's macro rules, taken
column by column. Each column's pin edge faces the next column across 8 um
or the logic, the top macro of a column lies less than one M4 pitch below
the core's north edge, and every lower macro has the west edge of the one
above and lies between 9 um and 9 um plus one M4 pitch below it
(``macro_stack``). The check of the derivative fails on the strip's placed
layout (``make check-floorplan-compact-test``).

A ``fakeram_256x128`` has 138 inputs besides its clock (128 data, 8
address, write and chip enables), so the six memories have 572 input nets,
as many as in the strip. The macros that face the logic are
``u_imem1.u_ram`` and the west column of the local store. The hold buffers
of ``u_imem0.u_ram`` stand below the instruction banks, and those of the east
column below the lower pair or in the rows between the pairs.

Rows
~~~~

The rows stop 1 um short of the macros and the pieces in the channels are
removed, as in the strip. The instruction banks stand 30.7 um above the
core's south edge and the lower local-store pair 21.7 um. Up to 20.79 um the
rows run the full width of the core. Above that they stop at the local
store's keep-out (188.568 um), and above 29.97 um also at the instruction
banks' keep-out (42.498 um). The 9 um between the two local-store pairs holds
25 rows (65.07 to 71.82 um), which run on through the channel between the
columns to the east edge, so cells can stand between the pairs.

Pins
~~~~

The pins take the strip's layers, slots and order, and the floorplan script
finds their spans from the placed macro groups and the die. The DMA pins
stand between the groups on the north edge, from 8 um east of the
instruction banks (49.484 um) to 8 um west of the local store
(180.316 um), requests in the west half and responses in the east half. On
the south edge the dispatch pins run from the same west end to 4 um west of
the middle (114.912 um), launch west of retire. ``clk`` takes the first slot
east of the middle and ``rst_n`` the last slot west of it. The register port
starts 6 um east of the middle. Its length is 79/96 of the 65.4 um from the
middle to the end of the DMA span less 9 um of gaps, the share of its 79
pins in the 96 pins of the register port and the scan port. ``cfg_clk`` and ``cfg_rst_n`` take the last and the first slot of the
3 um west of the register port, and the scan pins run from 3 um east of the
register port to the end of the DMA span.

The spans and slot counts in the table are those of the outline of releases
1.8 and 1.9. On the outline of release 1.10 the local store, and with it the
end of the DMA span, lies 1.296 um further east, and the abstract of run
c20c places each group's pins up to 2.1 um east of release 1.9's
(*Hauyne-VPU integration notes*, section Compact derivative).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
     - Count
     - Slots
     - Share
   * - DMA request (``dma_req_*``)
     - north
     - 49.484 to 114.900
     - 141
     - 818
     - 17.2%
   * - DMA response (``dma_rsp_*``)
     - north
     - 114.900 to 180.316
     - 130
     - 834
     - 15.6%
   * - dispatch launch (``disp_launch_*``)
     - south
     - 49.484 to 80.198
     - 50
     - 398
     - 12.6%
   * - dispatch retire (``disp_retire_*``)
     - south
     - 80.198 to 110.912
     - 50
     - 387
     - 12.9%
   * - ``rst_n``, ``clk``
     - south
     - 114.876, 114.896
     - 2
     -
     -
   * - ``cfg_rst_n``, ``cfg_clk``
     - south
     - 117.900, 120.848
     - 2
     -
     -
   * - register port (``cfg_*``)
     - south
     - 120.912 to 167.328
     - 79
     - 569
     - 13.9%
   * - scan (``scan_*``)
     - south
     - 170.328 to 180.316
     - 17
     - 128
     - 13.3%

Each edge carries its pins in 131 um, 271 on the north edge and 200 on the
south edge. The nearest ``cfg_*`` pin to ``clk``, ``cfg_rst_n``, stands
3.004 um east of it. Besides the strip's pin rules, the floorplan check
holds the spans found from the macro groups (``pin_spans``), the DMA
requests west of the responses and the dispatch launch pins west of the
retire pins, the register port, its clock and reset and the scan pins in
their spans, and ``rst_n`` within 2.25 um west of the middle.

Grid
~~~~

The grid keeps the strip's layers, widths, pitches and offsets (see Power
grid). Over the 115.29 um die it has eleven ``VSS`` and ten ``VDD`` M8
straps and 34 M9 straps of each net. The core has an odd number of rows, so
as in the strip the rail on its north edge is ``VDD`` and the rail on its
south edge ``VSS``. One macro grid serves all six macros. A
``fakeram_256x128`` is as wide as a ``fakeram_256x64``, so each macro again
has three ``VSS`` and two ``VDD`` straps. The straps of the two macros of a
local-store column are separate, and each joins the M8 straps that it
crosses. The grid generator adds landing straps where rows end beside a
macro, such as the ``VSS`` strap at 185.628 um beside the local store's west
column. The landing straps in the channel and in the gap between the pairs
feed the rows that run between the pairs. The largest gap between stacks on
any rail is 13.25 um and the longest end 12.99 um, on the ``VSS`` rails that
run to the east edge past the last ``VSS`` landing strap (216.836 um), below
the lower pair and between the pairs. Both lie within the check's 13.752 and
19.168 um. The estimate of the static drop is given under Power grid.

Clocks
~~~~~~

The ``clk`` tree has the strip's structure. It is rooted at the pin at the
middle of the south edge (114.896 um), and its trunk runs north into the
packer column and branches east and west from there. Each of the six macros
is clocked through its own gate, which is sized up, placed at the macro's
clock pin (25 fF, as on the 256x64 macro) and hung two stages above the
leaf nearest the mean of the flops at the macro's pins, as in the strip. With
one gate for each macro the derivative has 78 clock gates, two fewer than
the strip. ``cfg_clk`` drives its tree from its pin at the west end of the
register port (120.848 um). The targets of the clock table under Clocks
apply unchanged.

Spare cells
~~~~~~~~~~~

The spares follow the strip's plan on the new outline, with the same mix,
tiles of 18.0 x 19.44 um with every other row of tiles shifted by half a
tile, and the same clearances from the macros. Six rows of tiles cover the
114.75 um of core height. They are laid out downwards from the lowest macro
edge, the south edge of the lower local-store pair at 21.984 um, so that a
row of cluster sites stands at 15.660 um, the highest row that clears the
keep-out under that pair. The top row of sites then stands at 112.860 um,
and its clusters reach to 1.9 um below the core's north edge.

The clusters of the derivative must keep 1.5 um from the core's edge
(``SPARE_CORE_CLEARANCE``) in place of the strip's 2 um. With 2 um the plan
refuses every site of the top row, and in trial t18d 40 registers beside the
instruction banks were then 30 to 37 um from a cluster, beyond the reach
that the spare check allows. With 1.5 um the top row holds seven clusters.

On the placement of trial t18e the plan places 72 clusters on 44 tiles, 28
of them doubled and 2 shifted, that is 648 spares and 72 tie cells. That is
the count which the outline takes (``SPARE_CLUSTERS``). The spares are
1.24% of the 52,332 placed standard cells without taps, fill and spares, and
the farthest register is 27.648 um from a complete cluster, one of the top
row (``spare_c065``), against 30 um.
