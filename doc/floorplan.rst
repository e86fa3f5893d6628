Hauyne-VPU floorplan
====================

The block is one flat level in a strip of height to width 1:4.5, between the
cluster's interconnect tile to the north and its control core to the south.
The two instruction banks stand in the west corners, turned by 90 degrees so
that their pins face the channel between them. The four local-store banks
stand in their own orientation in one row against the north edge at the east
end, with their pins facing west. The logic lies between the macros in the
order of the data flow: fetch and the thread contexts, the packer against the
register banks and the operand network, then the multiply-add units. The
load/store unit is planned below the local-store row.

Outline
-------

The core holds the standard cells and the macros at 52% utilization and is a
strip of 1:4.5. The standard-cell area is the synthesized area with every
flop counted at the area of its scan twin (``SDFHx1`` is 0.3645 um\ :sup:`2`,
``DFFHQNx1`` 0.2916 um\ :sup:`2`) plus the tap cells (``TAPCELL`` 0.0292
um\ :sup:`2`). The tap step staggers the taps of neighbouring rows, so a row
holds one tap every 50 um, twice the 25 um tap distance, and an end cap at
each end. That is about 8.5 taps a row over 266 rows, about 66
um\ :sup:`2`::

    A_cells = A_synth + N_flop x (0.3645 - 0.2916) + N_tap x 0.0292   [um2]
    A_core  = (A_cells + A_macro) / 0.52
    height  = sqrt(A_core / 4.5)
    width   = 4.5 x height

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned value
   * - standard cells after scan, taps included
     - about 6,400 um\ :sup:`2`
   * - macros, 2 x 16.72 x 84 + 4 x 16.72 x 42 um
     - 5,618 um\ :sup:`2`
   * - core at 52% utilization
     - 23,110 um\ :sup:`2`
   * - core from the formula
     - 71.7 x 322.5 um
   * - die, rounded
     - 72 x 324 um
   * - channel between the macro rows, 72 - 2 x 16.72 um
     - 38.56 um

The core fills the die. About 2,900 hold buffers (about 210 um\ :sup:`2`) and
the clock tree come on top of the planned cell area, which adds about one
point of utilization.

Until RTL freeze, ``flow/outline.tcl`` recomputed the outline from the
measured synthesis area at every run, snapping the height to the row height
(0.27 um) and the width to eight placement sites (0.432 um). The outline was
frozen with the RTL at commit ``fc1a978`` and is now set in
``flow/config.mk``. The script then only reports the measured area.

.. list-table::
   :header-rows: 1

   * - Frozen quantity
     - Value
   * - standard cells with flops at scan-flop area (``THREADS`` = 4)
     - 8,492.8 um\ :sup:`2`
   * - macros
     - 5,617.9 um\ :sup:`2`
   * - taps
     - 135.2 um\ :sup:`2`
   * - utilization
     - 52%
   * - die and core
     - 351.216 x 78.030 um (27,405 um\ :sup:`2`)

The frozen die is 8% larger than planned because the cells take 8,493
um\ :sup:`2` against the planned 6,400. The instruction banks and the channel
between them keep their planned sizes, and the logic columns widen.

The taps of the frozen outline were counted at one every 25 um in each row.
The script now counts them as above. In the closing run it counts 75.7
um\ :sup:`2` of taps and measures an outline of 350.352 x 77.760 um, one row
and two width steps smaller than the frozen outline, which is kept.

The utilization held to the 52% target is the starting utilization, which is
the area of the standard cells, tap cells and macros in the floorplan
database that placement starts from (after the scan swap and the taps) over
the core. Filler cells are not counted. It must lie within one snapping step
of the outline, the largest change that one row of height or one 0.432 um
step of width can make. At 78.03 um of height one row moves it by 0.18
points, which is the tolerance. Placement repair, the clock tree and the hold
buffers come after the start, so the utilization after placement and after
routing is reported but not held to a limit.

In the closing run the starting utilization is 51.69%, 0.31 points under the
target and outside the tolerance, because the frozen outline counted the taps
at 25 um. This is an open item of the block. The utilization is 53.13% after
placement and 54.48% after routing.

Columns
-------

The columns below are those of the frozen width of 351.216 um. The macro
positions are those of the closing run, and the pin ranges are set in
``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - x from the west edge
     - Contents
   * - 0 to 88 um
     - instruction bank 0 in the north-west corner and bank 1 in the south-west corner (both 0.024 to 84.024 um), with fetch logic, the DMA register stage of the instruction banks and their hold buffers in the channel between them
   * - 88 to 125 um
     - thread contexts, with the dispatch port and its pins below them
   * - 125 to 205 um
     - packer against the register banks, and the operand network, with the clock pin at the middle of the south edge (175.6 um) and the register port between 170 and 205 um below them
   * - 205 to 259 um
     - ``hv_mac`` 0 to the north, ``hv_mac`` 1 to the south, shuffle unit between them
   * - 259 to 351.216 um
     - local-store banks 0 to 3 in one row against the north edge from 260.316 um to the east edge, with ``hv_lsu``, the DMA register stage of the local store and the hold buffers below the row

The DMA port's edge registers and its read response buffer lie along the
north edge under their pins. The register port lies along the south edge
above its pins.

The macros and pins are fixed, but the logic is not bound to its column. In
the closing run the placer put four fifths of the load/store registers
between 109 and 206 um, beside the register banks, and four fifths of those of
the second multiply-add unit between 225 and 297 um, below the local-store
row. Below the row east of 300 um the final layout holds only 285 cells, more
than half of them hold and repair buffers.

Macros
------

The ``fakeram_256x128`` macro is 84 um tall in its own orientation, more than
the 78.03 um height of the strip, so the two instruction banks are placed
turned by 90 degrees. Each then lies 16.72 um tall in a west corner, with its
pin edge facing the channel. The ``fakeram_256x64`` macro is 42 um tall and
fits the strip, so the four local-store banks keep their own orientation, with
their pins on the west edge.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - x (um)
     - y (um)
     - Orientation
     - Pin edge
   * - ``u_imem0``
     - ``fakeram_256x128``
     - 0.024 to 84.024
     - 61.296 to 78.016
     - R90
     - south
   * - ``u_imem1``
     - ``fakeram_256x128``
     - 0.024 to 84.024
     - 0.008 to 16.728
     - MYR90
     - north
   * - ``u_lmem0``
     - ``fakeram_256x64``
     - 260.316 to 277.036
     - 36.000 to 78.000
     - R0
     - west
   * - ``u_lmem1``
     - ``fakeram_256x64``
     - 285.036 to 301.756
     - 36.000 to 78.000
     - R0
     - west
   * - ``u_lmem2``
     - ``fakeram_256x64``
     - 309.756 to 326.476
     - 36.000 to 78.000
     - R0
     - west
   * - ``u_lmem3``
     - ``fakeram_256x64``
     - 334.476 to 351.196
     - 36.000 to 78.000
     - R0
     - west

The positions are those of the closing run. The local-store banks stand 8 um
apart (``LOCAL_STORE_CHANNEL``), and ``u_lmem3`` is placed against the east
edge. Each macro is then moved away from the die edges by less than one track
to meet the track rules below, which leaves ``u_lmem3`` 0.020 um short of the
east edge and the local-store row 0.030 um below the north edge.

R90 puts the pins of the north instruction bank on its south edge. MYR90
puts those of the south bank on its north edge, at the same x as in the north
bank. Note that MXR90 also puts the pins on the south edge, where they would
face the die edge.

Every signal pin of both macros is a 24 nm square of M4 on the pin edge. In
a turned bank the pin centres lie at 0.420 um plus multiples of 0.288 um from
the macro's west edge, which is every sixth M5 track. The M5 tracks lie at
0.012 um plus multiples of 0.048 um, so a turned bank's x must be 0.024 um
more than a multiple of 0.048 um. A turned bank on the 0.048 um grid itself
has every pin half a track off. In a standing bank the pin centres lie at
0.060 um plus multiples of 0.048 um above its south edge, 0.288 um apart
within each bus. Its y puts them on the M4 tracks, which lie at 0.012 um plus
multiples of 0.048 um, and its west edge stands on an M5 track. The macros
obstruct M1 to M4 only, so signals and the landing straps of the power grid
may cross them on M5 and above.

A standing bank's pins are left by a horizontal M4 wire, M4's preferred
direction. In the closing run the router connects all 556 pins of the four
local-store banks without a violation. The flow and the sign-off read the
kit's fakeram abstracts unchanged. In these the M4 obstruction covers the
whole macro up to the pin edge, so in a turned bank every legal way out of a
pin enters the obstruction (*Macro views and pin access of the turned banks*,
section Cause). The 534 signal pins of the two instruction banks have no legal
access point.

The instruction banks stay turned all the same, because standing they would
be 84 um tall in a strip of 78.03 um. The global-route step accepts the
router's missing access points (DRT-0073) only while turned macros exist
(``flow/grt_prepare.tcl``), so that the rest of the block is routed. After
detailed routing the nets of any violation outside the outline of a turned
macro grown by 1 um are routed again, at most three times, and the flow stops
if such a violation remains (``flow/route_finish.tcl``). In the closing run
the sign-off reads 1,610 router violations, every one within 1 um of the two
instruction banks' pins. They are shorts and spacing violations on M4 (1,068
shorts) and 6 cut-spacing violations on V5.

These violations are open and are judged by the sign-off command on the kit's
views. They close only with an issued view of the 256x128 macro that keeps
the M4 region at its pin edge free, a strip tall enough for the macro in its
own orientation, or an instruction memory built from macros that fit the
strip. Each of these is a change to the specification or to the memory.

A ``fakeram_256x128`` has 138 inputs besides its clock (128 data, 8 address,
write and chip enables) and a ``fakeram_256x64`` has 74, so the six macros
have 572. Their model asks 50 ps of hold at every corner, which takes about
five buffers an input at the fast corner, or about 2,860 buffers of 0.073
um\ :sup:`2` (``BUFx2``). In front of the 84 um pin edge of an instruction
bank, its 690 buffers fill a band 4 um deep to about 15%. The pins of a
local-store bank leave through the channel to its west, which holds no cells,
so its 370 buffers must stand below the row, or west of it for
``u_lmem0``.

The rows stop 1 um short of the macro edges (``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y``), which keeps a halo of 1 um free of cells around each
macro. Row pieces shorter than 14 um (``ROW_MIN_WIDTH``) are removed, so the
8 um channels between the local-store banks hold no rows and carry only the
banks' pin wires. Beside the instruction banks the rows start at 85.05 um.
Beside the local-store row they end at 259.308 um, and the rows below
y = 34.83 um run on to the east edge. No halo is needed against the die edge.

Pins
----

Signal pins lie on the north and south edges only, on the vertical layers M5
(pitch 0.048 um) and M7 (pitch 0.064 um), taking the two layers in turn. They
stand between 88 and 220 um, where no macro meets the edge.

The rails on the north and south edges rise to the landing straps of the
power grid like the other rails, and a pin on M5 or M7 over a landing strap
would cut its stack. The pins are therefore placed on slots. A slot is a step
of 0.064 um from the start of a range, kept only where it lies at least
0.652 um from the centre of any landing strap, which is the strap's half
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
   * - ``cfg_rst_n``, ``cfg_clk``
     - south
     - 167.820, 169.936
     - 2
     -
     -
   * - register port (``cfg_*``)
     - south
     - 170 to 205
     - 79
     - 444
     - 17.8%
   * - ``rst_n``, ``clk``
     - south
     - 175.596, 175.632
     - 2
     -
     -
   * - scan (``scan_*``)
     - south
     - 208 to 220
     - 17
     - 159
     - 10.7%

The north edge carries 271 pins in 120 um and the south edge 200 pins in 132
um. ``clk`` takes the first slot east of the middle of the south edge, on M7,
and ``rst_n`` the last slot west of it, on M5. ``cfg_clk`` (M7) and
``cfg_rst_n`` (M5) take the last and the first slot of the 3 um west of the
register port. The supply pins are the M9 straps of the power grid.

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
     - straps of each local-store bank, over the bank only
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - straps over the whole core, crossing the instruction banks' M4 supply stripes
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
every second pair of M9 straps, global routing in the closing run ends
without overflow.

The rows beside the macros end up to a landing pitch past their last landing
strap. Where a rail runs on more than half a pitch past its last landing
strap, the grid generator adds a landing strap near its end. The floorplan
check holds the largest gap between stacks on any rail, the edge rails
included, to one landing pitch and a strap width, 13.752 um (``rail_stacks``).
It holds the length of a rail past its last stack to 19.168 um
(``rail_ends``), which is one landing pitch with the M9 offset and the strap
width. In the closing run the largest gap is 13.25 um and the longest end
11.84 um.

Turned, each instruction bank's M4 supply stripes (0.096 um wide, 0.768 um
apart for each net) run north to south, and the M8 straps cross them with
stacked vias from M4 to M8 of at most seven cut rows, for the same M6 rule.
The M8 pitch and offset (2.7 um) put at least one strap of each net across
each bank. Over ``u_imem0`` the grid generator removes the stacks under the
``VDD`` strap at y = 62.1 um, the strap nearest the pin edge, so that bank's
``VDD`` stripes are joined at the strap at 72.9 um only (closing run).

The standing local-store banks' M4 stripes run east to west. One landing
strap of each net would feed a 16.7 um wide bank from one side, so each bank
has M5 straps of its own at the M9 pitch, the first ``VSS`` strap 2 um inside
its west edge (``PDN_SRAM_STRAP_OFFSET``). That puts three ``VSS`` and two
``VDD`` straps over each bank. They join the bank's stripes of their net with
vias of eight cuts and rise to the M8 straps of their net where they cross,
by the same stacks as the landing straps. The landing straps of the core stop
below the local-store row.

The static drop is at most 3% per rail, 18.9 mV at 0.63 V. The block is
estimated at about 60 mW, of which the macros take 22 mW (3 mW for each
256x64 and 5 mW for each 256x128), so each rail carries about 95 mA. The logic
draws 60 mA over 17,710 um\ :sup:`2`, 3.4 uA/um\ :sup:`2` on average. The M9
straps are the block's pins and are taken as ideal, as in the block's own
sign-off. The estimate takes these resistances:

- M1 70.4 ohm/um and M2 46.2 ohm/um at 18 nm (1.27 and 0.83 ohm per square),
  from the platform's wire RC settings, so a rail pair has 27.9 ohm/um.
- M5 19.3 ohm/um at 24 nm (0.46 ohm per square), from the same settings, so a
  landing strap has 0.92 ohm/um.
- M8 and M9 0.40 ohm per square, the value the sign-off analysis takes (the
  kit's extraction rules give 0.34 and 0.36).
- V2 to V8 17.2, 17.2, 11.8, 11.8, 8.2, 8.2 and 6.3 ohm per cut, from the
  platform's via settings, so a stack from a rail has 11.6 ohm, a stack from
  M5 to M8 0.67 ohm and a V8 array 0.03 ohm.

A rail or a landing strap fed at both ends of a span p drops r i
p\ :sup:`2`/8 for a current i per um. A landing strap that runs on past the
last M8 strap of its net by a length L drops r i L\ :sup:`2`/2. That happens
for ``VSS`` at the north edge, whose last M8 strap lies 10.5 um below the
edge. A rail carries the current of one row pitch of its net (0.54 um), and a
landing strap that of one landing pitch (13.248 um).

.. list-table::
   :header-rows: 1

   * - Path
     - Current
     - Drop
   * - rail over a 13.2 um span between stacks
     - 1.84 uA/um
     - 1.13 mV
   * - stack from M2 to M5 at each crossing (11.6 ohm)
     - 24 uA
     - 0.28 mV
   * - M5 landing strap over a 10.8 um span between M8 straps
     - 45 uA/um
     - 0.60 mV
   * - M5 landing strap over the 10.5 um past the last ``VSS`` M8 strap at the north edge
     - 45 uA/um
     - 2.3 mV
   * - stack from M5 to M8 (0.67 ohm), in the core and at the north edge
     - 0.49 and 0.72 mA
     - 0.33 and 0.48 mV
   * - M8 over a 6.6 um span between M9 straps, and the V8 arrays
     - 37 uA/um
     - 0.06 mV
   * - logic at the average density, all terms, in the core and at the north edge
     -
     - 2.4 mV (0.38%) and 4.2 mV (0.67%)
   * - logic at twice the average density, the same
     -
     - 4.8 mV (0.76%) and 8.5 mV (1.3%)
   * - 256x128 macro: M4 stacks under one M8 strap, M8 to the M9 straps
     - 7.9 mA
     - 1.3 mV
   * - 256x64 macro on its two ``VDD`` straps: vias, the strap between M8 straps, M5 to M9
     - 2.4 mA a strap
     - 1.3 mV
   * - 256x64 macro on its three ``VSS`` straps, which run 10.1 um past the last M8 strap of their net
     - 1.6 mA a strap
     - 2.3 mV

The macro terms leave out the resistance of the macros' stripes and take each
macro's current as spread evenly over its stripes. The rail term grows with
the square of the landing pitch, and the landing-strap terms with the square
of the M8 pitch.

The flow's analysis (the power-grid analysis in the final report of
``make gds``, slow corner, power without a workload) reads 24.9 mV (3.95%) on
``VDD`` and 35.6 mV (5.65%) on ``VSS`` in the closing run. The sign-off judges
the drop at the typical corner with the workload's power. In the closing run
its ``ir`` check reads 4.94 mV (0.71%) on ``VDD``, in the channel between the
instruction banks, and 8.71 mV (1.24%) on ``VSS``, in the logic just west of
the local-store row, at 0.70 V and 57.2 mW.

The top row's ``VDD`` rail and the bottom row's ``VSS`` rail lie on the die
edge among the signal pins. Because the pin slots keep clear of the landing
straps, these rails get a stack at each landing strap of their net, like the
rails inside the core. Each of these rails stands half its width outside the
die, and the pads of its stacks and the ends of the landing straps reach up
to 23 nm outside. What the chip must keep clear of them, the share of the 3%
that the block keeps and the part left to the chip above its pins are given
in the integration notes.

Clocks
------

The ``clk`` tree is rooted at the pin at the middle of the south edge. Its
trunk runs north into the packer column and branches east and west from
there.

The six SRAM clock pins are taken off the clock net before clock tree
synthesis and joined to the register tree after it, each at the buffer whose
arrival matches the flops that drive and take its pins. Left on the net, the
tree builder would give them a tree of their own and clock them early, which
costs setup time at their inputs and hold buffers on their read data.

The packer and the register banks that its issue word drives hang on one
branch. The paths from the packer's registers into the banks then share their
clock path down to that branch, and only about 100 ps of clock path on each
side is apart, so the OCV term on them falls from 25 ps to 10 ps (see Timing
budgets).

The register banks have one clock gate (``ICGx1_ASAP7_75t_L``) for each
register, 32 at four threads, each on 64 flops, with ``scan_en`` on its test
enable. Each gate is placed beside its register. Because a gate is clocked
earlier than its flops by the delay of the gated branch, its enable, decoded
from the write-back request, has that much less time than a flop's input.

``cfg_clk`` drives a small tree from its pin at the west end of the register
port for the ``hv_cfg_port`` flops, about 100 of them, all placed near the
register-port pins.

In scan shift both clocks run at 10 ns over the same trees, and every clock
gate is open. Seven chains are on ``clk`` and one is on ``cfg_clk``, so no
chain changes clock.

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

The stage margins are the specification's. No stage hands on a path with
negative slack against its margin.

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

Port budgets count from the mean clock arrival at the registers. An input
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

The wire from a pin to a flop placed at it and one buffer take about 40 ps,
so every registered port keeps at least 330 ps of slack. The ready inputs
have the period less the 560 ps or 450 ps outside and the uncertainty, about
520 ps on the DMA port, before setup and OCV take it to 429 ps. Their trees
(fanout 130 and 50) are estimated at 215 and 170 ps with the input buffer and
the load-enable gate.

Threshold voltages
------------------

LVT is the base for logic, flops and the clock tree. SLVT is used on the
packer, the operand network and the multiplier trees, their flops included,
within 35% of all cells. Those units hold about 17,000 cells, about 32% of the roughly 53,000
cells with hold buffers, so SLVT is given to their cells by slack and not to
whole units. The share is measured at every stage by the project's own
script.
