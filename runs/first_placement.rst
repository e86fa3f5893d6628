First placement on the designed floorplan
=========================================

The first placement of the complete RTL (commit ``708aa8d``, ``THREADS`` =
4) ran with ``make ci-flow``: synthesis, the outline from the measured area,
turned macros, pins by interface, taps, power grid, scan flop swap, global
placement, chains stitched by location, detailed placement and the placed
checks. Timing is at the slow corner with 5% derates, 30 ps of setup
uncertainty and ideal clocks. This run has no repair against the placement
margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area with scan flops, measured
     - 8,334.8 um\ :sup:`2`
   * - macros
     - 5,617.9 um\ :sup:`2`
   * - die and core at 52%, height to width 1:4.5
     - 349.056 x 77.490 um
   * - design area after placement
     - 14,370 um\ :sup:`2` (53%)
   * - setup WNS, TNS
     - +10.9 ps, 0
   * - hold, worst
     - +17.8 ps
   * - equivalence of the placed netlist with the RTL
     - equivalent

The die is larger than the plan's 72 x 324 um because the cells take
8,335 um\ :sup:`2` against the planned 6,400.

The worst setup path lies in the multiply-add unit's E1 stage, from the
data operand register through the window select (about 300 ps of
AND-OR levels) and a chain of ``FAx1`` full adders of the 16x16 multiplier
into ``u_mac0.e2_product``:

.. code-block:: text

   Startpoint: u_mac0.e1_opb[49]$_DFF_P_
   Endpoint: u_mac0.e2_product[22]$_DFF_P_
   ...
   1032.148   data arrival time
   1043.014   data required time
     10.866   slack (MET)

The requirement of about 5% of the period (no worse than −56 ps) at this
stage is met. The stage margin of 90 ps at placement is not met without
repair. A development run of the later stages, on the RTL before
forwarding, repaired placement to +135 ps against the 90 ps margin with
SLVT cells and sizing. The E1 stage is nevertheless split in the RTL so that
the partial products are reduced to carry-save form in E1 and added in E2,
as the plan intends.
