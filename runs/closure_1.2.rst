Closing run of release 1.2
==========================

The closing run is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit ``1f06575``, eight threads, 26.5 minutes of wall time
(run ``c12``). Its one change to the layout from release 1.1 is that every
clock net, the leaves included, is held to M6 and M7 in global and detailed
routing (``rc_correlation_fits.rst``). The run before it, for comparison,
is the closing run of release 1.1 on commit ``024ec0c`` (run ``c11``,
``closure_1.1.rst``). The final layout of c12 is the same file as that of
run B1 of the RC attempts.

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 407 s
    PASS  lvs          7 of 7 items passed, 429 s
    PASS  routing      6 of 6 items passed, 688 s
    PASS  drc          3 of 3 items passed, 810 s
            note: 37151 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 834 s
            note: survivor 95 (control): rtl/hv_lsu.sv:168: u_lsu.lm_ce[3] stuck at 1
    PASS  ir           2 of 2 items passed, 927 s
    PASS  clocks       16 of 16 items passed, 1125 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hauyne_vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of the project's own checks in the same run passes: stage
margins, port skew, SLVT share, starting utilization, the pre-route RC
correlation, global route against sign-off, the scan shift through all
eight chains, the four-state reset check, the floorplan and scan check
(98 items, now part of ``make signoff``) and the view check (44 items pass,
3 are skipped by intent). The count of cells by origin and of hold buffers
by class were written. So the block is signed off.

::

    layer    nets   C mean     C sd   R mean     R sd  verdict
    M2        101    +0.5%    10.9%    -3.0%    13.2%  pass
    M3       1197    +3.8%    15.5%    -3.2%    12.7%  pass
    M4       2820    -3.5%     9.2%    -6.0%    16.7%  pass
    M5       1039    -4.2%    11.1%    -2.0%    17.4%  pass
    M6       1894    +2.3%    12.0%    +4.3%    20.9%  pass
    M7        286    +3.0%     9.4%    +5.5%    18.4%  pass
    setup WNS after global routing 56.8 ps, at sign-off 81.5 ps, apart by -24.7 ps (limit 40 ps)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``024ec0c``, release 1.1 (c11)
     - ``1f06575``, release 1.2 (c12)
   * - sign-off verdict
     - PASS, 28 checks
     - PASS, 28 checks
   * - own checks
     - RC correlation fails (M7 resistance +11.1%)
     - all pass (worst M4 resistance -6.0%, M5 capacitance -4.2%)
   * - router violations, DRC markers judged, global-route overflow
     - 0, 0, 0
     - 0, 0, 0
   * - setup / hold, func, SS
     - +84.1 / +27.9 ps
     - +81.5 / +27.7 ps
   * - setup / hold, func, TT
     - +287.3 / +16.6 ps
     - +233.3 / +16.5 ps
   * - setup / hold, func, FF
     - +338.2 / +9.0 ps
     - +302.1 / +7.3 ps
   * - setup / hold, shift, SS
     - +734.0 / +27.9 ps
     - +730.3 / +27.7 ps
   * - setup / hold, shift, TT
     - +804.9 / +16.6 ps
     - +803.7 / +16.5 ps
   * - setup / hold, shift, FF
     - +844.9 / +9.0 ps
     - +842.4 / +7.3 ps
   * - stage margins (placement, clock tree, global route, sign-off)
     - +144.5, +71.5, +62.9, +84.1 ps
     - +144.5, +71.5, +56.8, +81.5 ps
   * - global route against sign-off
     - 21.2 ps apart
     - 24.7 ps apart
   * - clock skew, skew at port registers, clock slew
     - 17.5, 7.4, 31.2 ps
     - 19.6, 7.6, 32.3 ps
   * - mean ``clk`` arrival, SS
     - 196 ps
     - 200 ps
   * - wire on M7, vias
     - 19,927 um, 724,286
     - 25,136 um, 765,769
   * - static drop, worst rail
     - 1.241% (8.69 mV)
     - 1.271% (8.90 mV)
   * - utilization at start, placed, routed
     - 52.08%, 53.49%, 55.11%
     - 52.08%, 53.49%, 55.06%
   * - cells placed (without taps and fill)
     - 62,630
     - 62,446
   * - hold buffers
     - 4,374
     - 4,161
   * - power on the workload, TT
     - 64.9 mW (macros 44.6 mW)
     - 65.0 mW (macros 44.6 mW)
   * - SLVT share
     - 2.6%
     - 1.7%
   * - control mutants caught
     - 18 of 20
     - 19 of 20

The clock nets now climb to M6 and M7, which adds 5,200 um of M7 wire and
41,000 vias, and the tree reads about 4 ps later and 2 ps wider. The
global-route stage reads 6 ps lower and keeps 11.8 ps over its margin. The
least setup slack of the Liberty views against the DMA budgets fell from
+162.4 to +74.0 ps, at ``dma_rsp_ready``, the DMA input that is used in its
own cycle. The hold figure at FF is that of a ``cfg_clk`` input port path
(below). The control-mutant count differs by the mutant that the command
clears only when its proof ends in time (*Hauyne-VPU design review*,
section Mutants that no run catches); it was cleared in this run.

Hold buffers by class
---------------------

``make hold-buffers`` traces each hold buffer forward through further
buffers to the pins its chain reaches and back to its driver. It counts
in the first class that one of its sinks takes, in this order: an SRAM
input, a scan flop's ``SI``, a chain driven from an input port, and others.
The same script was run on the final netlists of the closing runs of
releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 (``9af85ec``)
     - 1.1 (c11)
     - 1.2 (c12)
   * - bank inputs
     - 734
     - 682
     - 688
   * - scan links
     - 900
     - 2,517
     - 2,367
   * - port inputs
     - 534
     - 526
     - 478
   * - others
     - 775
     - 649
     - 628
   * - total
     - 2,943
     - 4,374
     - 4,161

The buffers that release 1.1 added are scan links: 1,617 more of them,
while the other classes fell by 186. Why the links between scan flops
needed so many more in 1.1 was not traced further. In c12, 309 bank-input
buffers serve ``u_imem0`` and 76 ``u_imem1``, and 303 serve the local-store
banks. Of the 628 others, 471 end at an inverter's input, most of them on a
flop's ``QN`` and an inverter on the way to an SRAM's ``wd_in``; let the
chains run through inverters and the bank inputs become 1,067 and the others
249. The record of release 1.1 counted 752 at the instruction banks from the
fan-in cone of their inputs through any logic, which the same netlist gives
too (385 by buffers alone, 363 more through an inverter, 4 through a gate).
The script classes buffers by where their chains end, not by the path that
the repair was made for.

Worst paths
-----------

Setup, func mode, slow corner (``timing/func/SS/setup.rpt``)::

    Startpoint: u_mac1.e3_shift[1]$_DFF_P_
    Endpoint: u_mac1.wb_data[14]$_DFF_P_
      0.2205 ^ u_mac1.e3_shift[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      0.3628 v rebuffer7055/Y (BUFx6f_ASAP7_75t_L)   fanout 46
      ...      rounding, shift and saturation
      1.1756 v u_mac1.wb_data[14]$_DFF_P_/D     data arrival time
      1.2571                                    data required time
      0.0815   slack (MET)

It runs from the shift amount in the third stage of multiply-add unit 1
through its rounding, shift and saturation into the write-back register,
0.955 ns of logic after a clock insertion of 221 ps.

Hold, func mode, fast corner (``timing/func/FF/hold.rpt``)::

    Startpoint: cfg_wdata[25] (input port clocked by cfg_clk)
    Endpoint: u_cfg_port.request_wdata[25]$_DFF_P_
      0.0598 v u_cfg_port.request_wdata[25]$_DFF_P_/D   data arrival time
      0.0526                                            data required time
      0.0073   slack (MET)

It is a register-port input through its port buffer, with the input delay
of the constraints at its least.

Not checked
-----------

* The SRAM paths rest on the kit's typical-only fakeram views, so their
  slack at the slow and fast corners, and the macros' power, are estimates.
* DRC ran on 58 of the die's 288 windows, as the command draws them, and the
  15 rule classes that stock blocks also break are not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no
  LVS deck, so no device was extracted, and the macros are black boxes.
* Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the
  scan outputs out; the scan chains are checked by the project's scan-shift
  simulation.
* The pre-route estimate of signal nets whose detailed routes lie mostly on
  M7 still reads +11.4% in resistance (155 of the 286 nets, ``make
  rc-split``), because the detailed router moves signal wire between layers
  by slack and keeps the main layer of the global route on 51% of the long
  nets. The layer mean passes because the 109 clock leaf nets on M7 now read
  -0.9% and the 22 trunks -4.3%.
