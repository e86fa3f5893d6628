Closing run
===========

The closing run is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit ``9af85ec``, eight threads, 33.5 minutes of wall time
(run ``closing``). It is the first whole run on the kit's fakeram abstracts
as installed, with the local-store banks standing, the M5 landing straps and
the calibrated pre-route RC. The run before it, for comparison, is the
whole sign-off run on commit ``afc602f`` (``runs/final_signoff.rst``), whose
layout was made and judged on edited copies of the abstracts.

Verdict
-------

::

    OPEN  routing      5 of 10 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  slack        36 of 36 items passed, 532 s
    PASS  ir           2 of 2 items passed, 1408 s
    SIGNOFF OPEN hauyne_vpu (not signed off): 27 passed; open: routing;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check fails on the router's rules (1,068 shorts, 400 spacing,
134 corner-spacing, 6 cut-spacing and 2 end-of-line markers on M4 and V5,
1,610 in all), and each of them lies within 1 um of the two turned
instruction banks, at their pins (``runs/macro_views.rst``). It has no
open, no short between nets and nothing outside the die. The row in
``signoff/pending`` turns the check's verdict into OPEN. The design is not
signed off.

Of the project's own checks, stage margins, port skew, SLVT share, RC
correlation, global route against sign-off, scan shift through all eight
chains, the four-state reset check and the floorplan check pass. Two fail:

* utilization: the starting utilization is 51.69%, 0.31 points under 52%,
  against one snapping step of 0.18 points. The outline was frozen with the
  taps counted at one every 25 um of every row, and the tap step places them
  staggered at 50 um (59.6 um\ :sup:`2` placed against 135.2 counted).
* view check, ``gds:outline``: supply metal reaches past the north and
  south edges, by 9 nm on the M1 and M2 edge rails and by up to 23 nm on the
  pads of the stacks that rise from them (M3 17 nm, M4 12 nm, M5 23 nm).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``afc602f``, edited abstracts
     - closing
   * - router violations at sign-off
     - 0
     - 1,610, all at the instruction banks' pins
   * - DRC markers judged
     - 0
     - 0
   * - global-route overflow (gcell edges)
     - 12
     - 0
   * - setup / hold, func, SS
     - +89.3 / +27.3 ps
     - +79.7 / +28.4 ps
   * - setup / hold, func, TT
     - +252.0 / +17.5 ps
     - +256.0 / +18.6 ps
   * - setup / hold, func, FF
     - +315.3 / +9.8 ps
     - +313.8 / +9.4 ps
   * - setup / hold, shift, SS
     - +718.3 / +27.3 ps
     - +728.9 / +28.4 ps
   * - setup / hold, shift, TT
     - +799.2 / +17.5 ps
     - +811.0 / +18.6 ps
   * - setup / hold, shift, FF
     - +842.1 / +9.8 ps
     - +850.0 / +9.4 ps
   * - slew, capacitance and fanout limits
     - met
     - met (clock slew 31.8 ps)
   * - static drop, worst rail
     - 0.624% (4.4 mV)
     - 1.244% (8.7 mV)
   * - utilization at start, placed, routed
     - 51.71%, 53.1%, 54.3%
     - 51.69%, 53.13%, 54.48%
   * - cells placed (without taps and fill)
     - 60,759
     - 61,568
   * - power on the workload, TT
     - 57.4 mW
     - 57.2 mW
   * - clock skew, skew at port registers
     - 18.3 ps, 9.5 ps
     - 21.7 ps, 6.8 ps
   * - SLVT share
     - 1.6%
     - 3.0%
   * - largest gap between rail stacks, edge rails
     - about 132 um (north VDD), 60 um (south VSS)
     - 13.25 um on every one of the 290 rails

The starting utilization of ``afc602f`` was measured afterwards with the new
check on that run's floorplan database.

Worst paths
-----------

Setup, func mode, slow corner, from the sign-off command's report
(``timing/func/SS/setup.rpt``)::

    Startpoint: u_mac1.e2_carry[84]$_DFF_P_
    Endpoint: u_mac1.acc[112]$_SDFFE_PP0P_
      0.2009 ^ u_mac1.e2_carry[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.3031 v u_mac1.e2_carry[84]$_DFF_P_/QN
      ...      adder of the accumulator
      1.1760 v u_mac1.acc[112]$_SDFFE_PP0P_/D     data arrival time
      1.2557                                      data required time
      0.0797   slack (MET)

It runs from the carry-save register of multiply-add unit 1 to its
accumulator, 0.98 ns of logic after a clock insertion of 201 ps.

Hold, func mode, fast corner (``timing/func/FF/hold.rpt``)::

    Startpoint: gen_thread[2].u_thread.entry[0][69]$_DFFE_PP_
    Endpoint: gen_thread[2].u_thread.entry[0][61]$_DFFE_PP_
      0.1390 v gen_thread[2].u_thread.entry[0][61]$_DFFE_PP_/SI   data arrival time
      0.1296                                                      data required time
      0.0094   slack (MET)

It is a scan link from one flop's QN to the next flop's SI. It is timed in
func mode although constraints/func.sdc holds scan_en at 0: the kit's scan
flop has one hold check on SI against CLK with no condition, beside two with
the condition SE, and the timer applies that one in every mode. (Corrected in
release 1.2; this record first said that scan_en is free in func mode.)

Cells by origin
---------------

From ``make cell-origins`` of the closing run; each column is the stage
database, taps included, fill and macros left out.

.. list-table::
   :header-rows: 1

   * - Origin
     - Netlist
     - Floorplan
     - Placed
     - Clock tree
     - Global route
     - Final
   * - synthesis
     - 53,139
     - 42,926
     - 42,638
     - 41,415
     - 41,415
     - 41,415
   * - scan swap
     - 0
     - 10,155
     - 10,155
     - 10,155
     - 10,155
     - 10,155
   * - floorplan repair
     - 0
     - 212
     - 132
     - 121
     - 121
     - 121
   * - taps
     - 0
     - 2,044
     - 2,044
     - 2,044
     - 2,044
     - 2,044
   * - port buffers
     - 0
     - 0
     - 445
     - 445
     - 445
     - 445
   * - scan chain buffers
     - 0
     - 0
     - 16
     - 14
     - 14
     - 14
   * - placement repair
     - 0
     - 0
     - 4,857
     - 4,037
     - 4,037
     - 4,037
   * - clock tree
     - 0
     - 0
     - 0
     - 492
     - 492
     - 492
   * - repair at the clock tree
     - 0
     - 0
     - 0
     - 1,944
     - 1,944
     - 1,944
   * - hold repair
     - 0
     - 0
     - 0
     - 2,161
     - 2,906
     - 2,906
   * - ECO
     - 0
     - 0
     - 0
     - 0
     - 0
     - 39
   * - cells less taps
     - 53,139
     - 53,293
     - 58,243
     - 60,784
     - 61,529
     - 61,568

Repair rewrites part of the synthesized logic (the synthesis row falls from
53,139 to 41,415 while the scan swap keeps its 10,155 flops), and the 8,429
cells that the flow adds are mostly placement and clock-tree repair (5,981)
and hold buffers (2,906).

Records of this run
-------------------

``runs/rc_correlation.rst`` and ``runs/stage_margins.rst`` were written
from this run by ``make records``. The sign-off figures are in
``runs/signoff.csv``.

Not run or unchecked
--------------------

* The sign-off command's ``record`` check compares nothing on a run that
  writes the record, ``frozen`` and ``rebuilt`` have nothing to judge
  outside an ECO, and ASAP7 has no antenna rules.
* The DRC deck ran on 58 of the die's 288 windows of 10 um, and 36,212
  markers lie in rules that stock blocks break too and are not judged.
* SRAM timing and power rest on the kit's typical-only fakeram views and are
  estimates.
* Two control mutants survive (19 of 20 caught); the design review lists
  them.
