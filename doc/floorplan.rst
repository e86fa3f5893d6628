Hauyne-VPU floorplan
====================

The block is one flat level in a strip of height to width 1:4.5, between the
cluster's interconnect tile to the north and its control core to the south.
The six SRAM macros stand at the two ends of the strip, the instruction banks
at the west end and the local store at the east end. The logic lies between
them in the order of the data flow: fetch and the thread contexts, the packer
against the register banks and the operand network, then the multiply-add
units, and the load/store unit between the local-store banks. Every macro is
turned by 90 degrees so that its pins face the channel between the north and
south rows.

Outline
-------

The core holds the standard cells and the macros at 52% utilization and is a
strip of 1:4.5. The standard-cell area is the synthesized area with every
flop counted at the area of its scan twin (``SDFHx1`` is 0.3645 um\ :sup:`2`,
``DFFHQNx1`` 0.2916 um\ :sup:`2`) plus the tap cells (``TAPCELL`` 0.0292
um\ :sup:`2`, about 15 a row at 25 um spacing over 266 rows, about 120
um\ :sup:`2`)::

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
um\ :sup:`2` against the planned 6,400. The macro columns and the channel
keep their planned sizes, and the logic columns between them widen.

Columns
-------

The x positions below are those of the planned 324 um width. The east column
is placed against the east edge and moves with the frozen width.

.. list-table::
   :header-rows: 1

   * - x from the west edge
     - Contents
   * - 0 to 88 um
     - instruction bank 0 in the north-west corner and bank 1 in the south-west corner, with fetch logic, the DMA register stage of the instruction banks and their hold buffers in the channel between them
   * - 88 to 125 um
     - thread contexts, with the dispatch port and its pins below them
   * - 125 to 180 um
     - packer against the register banks, and the operand network, with the clock pin below at the middle of the south edge
   * - 180 to 236 um
     - ``hv_mac`` 0 to the north, ``hv_mac`` 1 to the south, shuffle unit between them
   * - 236 to 324 um
     - local-store banks 0 and 1 along the north edge and 2 and 3 along the south edge, with ``hv_lsu``, the DMA register stage of the local store and the hold buffers in the channel between them

The DMA port's edge registers and its read response buffer lie along the
north edge under their pins. The register port lies along the south edge
above its pins.

Macros
------

The ``fakeram_256x128`` macro is 84 um tall, more than the height of the
strip, so all six macros are placed turned by 90 degrees. Each then lies
16.72 um tall against the north or south edge, with its pin edge facing the
channel.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - x (um)
     - Row
     - Orientation
   * - ``u_imem0``
     - ``fakeram_256x128``
     - 0 to 84
     - north
     - R90
   * - ``u_imem1``
     - ``fakeram_256x128``
     - 0 to 84
     - south
     - MYR90
   * - ``u_lmem0``
     - ``fakeram_256x64``
     - 240 to 282
     - north
     - R90
   * - ``u_lmem1``
     - ``fakeram_256x64``
     - 282 to 324
     - north
     - R90
   * - ``u_lmem2``
     - ``fakeram_256x64``
     - 240 to 282
     - south
     - MYR90
   * - ``u_lmem3``
     - ``fakeram_256x64``
     - 282 to 324
     - south
     - MYR90

The x positions are those of the planned width, and each moves by less than
0.048 um to meet the track rule below.

R90 puts the pins of a north-row macro on its south edge. MYR90 puts those of
a south-row macro on its north edge, at the same x as in the north row. Note
that MXR90 also puts the pins on the south edge, where they would face the die
edge.

Every signal pin is a 24 nm square of M4 on the pin edge, at 0.288 um pitch,
which is every sixth M5 track, and is reached by a via from M5. In both
orientations the pin centres lie at 0.420 um (256x128) or 0.324 um (256x64)
plus multiples of 0.288 um from the macro's west edge. The M5 tracks lie at
0.012 um plus multiples of 0.048 um, so each macro's x must be 0.024 um more
than a multiple of 0.048 um. A macro on the 0.048 um grid itself has every
pin half a track off. The macros obstruct M1 to M4 only, so signals may cross
them on M5 to M7. Pin access in this orientation is proven by the routing
trial of the first floorplan (``runs/pin_access_trial.rst``).

A ``fakeram_256x128`` has 138 inputs besides its clock (128 data, 8 address,
write and chip enables) and a ``fakeram_256x64`` has 74, so the six macros
have 572. Their model asks 50 ps of hold at every corner, which takes about
five buffers an input at the fast corner, or about 2,860 buffers of 0.073
um\ :sup:`2` (``BUFx2``). In front of the 84 um pin edge of an instruction
bank, its 690 buffers fill a band 4 um deep to about 15%. The 370 buffers of
a local-store bank fill the band in front of its 42 um edge to about 16%.

A keep-out halo of 1 um stands on the pin edge and on the end of each row
that faces the logic, within the 4 um between a macro and the next column. No halo is needed against the die edge, or between local-store banks
0 and 1 and between banks 2 and 3, which abut.

Pins
----

Signal pins lie on the north and south edges only, on the vertical layers M5
(pitch 0.048 um) and M7 (pitch 0.064 um), taking the two layers in turn. They
stand between 88 and 236 um, where no macro meets the edge. The share is the
pin count against the M5 and M7 tracks of the range.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
     - Count
     - M5 tracks
     - M7 tracks
     - Share
   * - DMA request (``dma_req_*``)
     - north
     - 100 to 160
     - 141
     - 1,250
     - 937
     - 6.4%
   * - DMA response (``dma_rsp_*``)
     - north
     - 160 to 220
     - 130
     - 1,250
     - 937
     - 5.9%
   * - dispatch (``disp_*``)
     - south
     - 88 to 125
     - 100
     - 770
     - 578
     - 7.4%
   * - ``rst_n``, ``clk``
     - south
     - 161, 162
     - 2
     -
     -
     -
   * - ``cfg_rst_n``, ``cfg_clk``
     - south
     - 168, 169
     - 2
     -
     -
     -
   * - register port (``cfg_*``)
     - south
     - 170 to 205
     - 79
     - 729
     - 546
     - 6.2%
   * - scan (``scan_*``)
     - south
     - 208 to 220
     - 17
     - 250
     - 187
     - 3.9%

The north edge carries 271 pins in 120 um and the south edge 200 pins in 148
um. ``clk`` stands at the middle of the south edge (x = 162 um at the planned
width), on M7. The supply pins are the M9 straps of the power grid.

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
   * - M7
     - vertical
     - 0.544 um
     - 6.624 um
     - landing straps under the M9 straps, and one more where a row ends beside a macro
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - straps over the whole core, crossing the macros' M4 supply stripes
   * - M9
     - vertical
     - 1.6 um
     - 6.624 um, at most 20 um
     - straps over the whole core, the block's supply pins

The rails rise by stacked vias to the M7 straps that lie under the M9 straps,
because a stack from a rail straight to M9 cannot pass an M8 strap of the
other net. The M7 straps join the M8 straps of their net where they cross,
and M8 joins M9. Each stack from a rail has four cuts on V2, V3, V4 and V6 and
one on V5, and is 0.28 um wide, so the stacks take about 8% of the M3 tracks.
The rows beside the macros end up to a strap pitch past their last landing
strap. Where a rail runs on more than half a pitch past its last landing
strap, pdngen adds one near its end (``pdngen -feed_rail_ends``). Via
arrays use cut pitches that keep the stacked cuts of V6 and V8 at the rule
deck's spacing.

Turned, each macro's M4 supply stripes (0.096 um wide, 0.768 um apart for
each net) run north to south, and the M8 straps cross them with stacked vias
from M4 to M8. The M8 pitch and offset (2.7 um) put at least one strap of
each net across every macro row, and two for one of the nets. Each of these
stacks has at most seven rows of cuts, so that its M6 pad is 0.5 um tall.
The rule deck allows M6 at most 640 nm tall, and not at an even multiple of
64 nm (M6.W.2 and M6.W.3). Where two local-store banks abut, the outer
stripes of the two banks stand 48 nm apart, so the macro grid keeps a halo of
0.1 um. That halo leaves one stripe of each bank without a stack (a VSS
stripe of ``u_lmem0`` and ``u_lmem2``, a VDD stripe of ``u_lmem1`` and
``u_lmem3``), which the macro joins to its other stripes inside.

The static drop is at most 3% per rail, 18.9 mV at 0.63 V. The block is
estimated at about 60 mW, of which the macros take 22 mW (3 mW for each
256x64 and 5 mW for each 256x128), so each rail carries about 95 mA. The logic
draws 60 mA over 17,710 um\ :sup:`2`, 3.4 uA/um\ :sup:`2` on average. The M9
straps are the block's pins and are taken as ideal, as in the block's own
sign-off. The estimate takes these resistances:

- M1 70.4 ohm/um and M2 46.2 ohm/um at 18 nm (1.27 and 0.83 ohm per square),
  from the platform's wire RC settings, so a rail pair has 27.9 ohm/um.
- M7 12.5 ohm/um at 32 nm (0.40 ohm per square), from the same settings, so a
  landing strap has 0.74 ohm/um.
- M8 and M9 0.40 ohm per square, the value the sign-off analysis takes (the
  kit's extraction rules give 0.34 and 0.36).
- V2 to V6 17.2, 17.2, 11.8, 11.8 and 8.2 ohm per cut, from the platform's via
  settings, so a stack from a rail has 25.4 ohm.
- V7 8.2 and V8 6.3 ohm per cut.

A rail or a landing strap is fed at both ends of each span, so its drop is
r i p\ :sup:`2`/8 for a current i per um over a span p. A rail carries the
current of one row pitch of its net (0.54 um).

.. list-table::
   :header-rows: 1

   * - Path
     - Current
     - Drop
   * - rail over a 6.6 um span between landing straps
     - 1.84 uA/um
     - 0.28 mV
   * - stack from M2 to M7 at each crossing (25.4 ohm)
     - 12 uA
     - 0.31 mV
   * - M7 landing strap over a 10.8 um span between M8 straps
     - 23 uA/um
     - 0.24 mV
   * - V7 and V8 arrays
     - 0.24 mA
     - 0.03 mV
   * - logic at the average density, all terms
     -
     - 0.9 mV (0.14%)
   * - logic at twice the average density, all terms
     -
     - 1.7 mV (0.27%)
   * - 256x128 macro: M4 stacks under one M8 strap, M8 to the M9 straps
     - 7.9 mA
     - 1.3 mV
   * - 256x64 macro, the same terms
     - 4.8 mA
     - 1.6 mV

The rail term grows with the square of the M9 pitch. The flow's own analysis
(``analyze_power_grid`` in the final report of ``make gds``, slow corner,
power without a workload) finds local densities well above twice the average
in the load/store channel, and reads its worst drop there. With the earlier
grid (M9 at 19.872 um) it read 57.9 mV on VDD and 51.2 mV on VSS. With the
grid above it reads 14.3 mV (2.3%) on VDD and 11.5 mV (1.8%) on VSS. The
sign-off judges the drop at the typical corner with the workload's power.

The top row's VDD rail and the bottom row's VSS rail lie on the die edge,
where the M5 and M7 signal pins stand about 0.4 um apart. Between 100 and 220
um on the north edge and between 88 and 220 um on the south edge, most
landing straps must stop short of the pins and cannot reach these rails,
which are then fed only at the few straps that clear the pins. The north
edge's VDD rail is among the largest drops in the same analysis. The share
of the 3% that the block keeps, and the part left to the chip above its
pins, are given in the integration notes.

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
