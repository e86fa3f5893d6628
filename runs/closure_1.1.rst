Closing run of release 1.1
==========================

The closing run is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit ``024ec0c`` (flow of ``00a8e24``), eight threads,
34.3 minutes of wall time (run ``c11``). It is the first closing run with
each instruction bank built of two 256x64 macros, all eight macros
standing, the core inset by one row inside the die and the SRAM clocks one
tree stage ahead of their registers. The run before it, for comparison, is
the closing run of release 1.0 on commit ``9af85ec`` (``closure.rst``).

Verdict
-------

::

    PASS  routing      6 of 6 items passed, 926 s
    PASS  drc          3 of 3 items passed, 1116 s
            note: 34479 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 536 s
    PASS  slack        36 of 36 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 1131 s
            note: survivor 95 (control): rtl/hv_lsu.sv:168: u_lsu.lm_ce[3] stuck at 1
            note: survivor 110 (control): rtl/hv_thread.sv:430: gen_thread[0].u_thread.running stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1540 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hauyne_vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command passes the design. Sign-off in full also needs every
own check to pass, and one fails. Of the project's own checks, stage
margins, port skew, SLVT share, starting utilization, global route against
sign-off, scan shift through all eight chains, the four-state reset check,
the view check (44 items pass, 3 are skipped by intent) and the floorplan
check (98 items) pass. The count of cells by origin was written. One fails:

* RC correlation: M7 resistance reads +11.1% against the 10% limit, on 229
  nets. Every other layer is within its limits (``rc_correlation.rst``,
  and the fits in ``rc_correlation_fits.rst``).

The floorplan check is part of ``make ci`` and not of ``make signoff``; it
was run on this build afterwards.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``9af85ec``, release 1.0
     - ``024ec0c``, release 1.1
   * - sign-off verdict
     - OPEN, routing at the turned banks' pins
     - PASS
   * - router violations at sign-off
     - 1,610, all at the instruction banks' pins
     - 0
   * - DRC markers judged
     - 0
     - 0
   * - global-route overflow (gcell edges)
     - 0
     - 0
   * - setup / hold, func, SS
     - +79.7 / +28.4 ps
     - +84.1 / +27.9 ps
   * - setup / hold, func, TT
     - +256.0 / +18.6 ps
     - +287.3 / +16.6 ps
   * - setup / hold, func, FF
     - +313.8 / +9.4 ps
     - +338.2 / +9.0 ps
   * - setup / hold, shift, SS
     - +728.9 / +28.4 ps
     - +734.0 / +27.9 ps
   * - setup / hold, shift, TT
     - +811.0 / +18.6 ps
     - +804.9 / +16.6 ps
   * - setup / hold, shift, FF
     - +850.0 / +9.4 ps
     - +844.9 / +9.0 ps
   * - slew, capacitance and fanout limits
     - met (clock slew 31.8 ps)
     - met (clock slew 31.2 ps)
   * - static drop, worst rail
     - 1.244% (8.7 mV)
     - 1.241% (8.7 mV)
   * - utilization at start, placed, routed
     - 51.69% (fails), 53.13%, 54.48%
     - 52.08%, 53.49%, 55.11%
   * - core
     - 351.216 x 78.030 um, the die
     - 351.216 x 77.490 um, inset by one row
   * - cells placed (without taps and fill)
     - 61,568
     - 62,630
   * - hold buffers
     - 2,906
     - 4,371
   * - power on the workload, TT
     - 57.2 mW (macros 37.5 mW)
     - 64.9 mW (macros 44.6 mW)
   * - clock skew, skew at port registers
     - 21.7 ps, 6.8 ps
     - 17.5 ps, 7.4 ps
   * - SLVT share
     - 3.0%
     - 2.6%
   * - largest gap between rail stacks, edge rails
     - 13.25 um on every one of the 290 rails
     - 13.25 um on every one of the 288 rails
   * - view check
     - 43 pass, 1 fails (supply metal up to 23 nm past the die)
     - 44 pass, 0 fail
   * - RC correlation
     - every layer passes (worst M6 resistance +8.9%)
     - M7 resistance +11.1% (fails)
   * - control mutants caught
     - 19 of 20
     - 18 of 20

Power rose because every fetch and every DMA access of an instruction bank
now enables two macros in place of one (macro power from 37.5 to 44.6 mW).
The hold buffers rose by 1,465. The instruction banks' inputs take 752 of
them (``eight_macros.rst``), and the rest were not traced to their paths. The control-mutant figure differs by one
mutant that the command clears only when its proof ends within a fixed limit
of processor time (``doc/design_review.rst``, section Mutants that no run
catches).

Worst paths
-----------

Setup, func mode, slow corner (``timing/func/SS/setup.rpt``)::

    Startpoint: u_mac0.e2_acc_pick[3]$_DFF_P_
    Endpoint: u_mac0.acc[245]$_SDFFE_PP0P_
      0.2080 ^ u_mac0.e2_acc_pick[3]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
      0.3318 v u_mac0.e2_acc_pick[3]$_DFF_P_/QN   fanout 22
      0.3817 v rebuffer1585/Y (BUFx6f_ASAP7_75t_SL)   fanout 44
      ...      accumulator adder
      1.1678 ^ u_mac0.acc[245]$_SDFFE_PP0P_/D     data arrival time
      1.2519                                      data required time
      0.0841   slack (MET)

It runs from the accumulator select of multiply-add unit 0 through its
accumulator adder, as in release 1.0, where the worst path was the same
adder of unit 1.

Hold, func mode, fast corner (``timing/func/FF/hold.rpt``)::

    Startpoint: u_dma.dma_rsp_rdata[62]$_DFFE_PP_
    Endpoint: u_dma.dma_rsp_rdata[72]$_DFFE_PP_
      0.1429 v u_dma.dma_rsp_rdata[72]$_DFFE_PP_/SI   data arrival time
      0.1339                                          data required time
      0.0090   slack (MET)

It is a scan link between two flops of the DMA response register. It is
timed in func mode although ``constraints/func.sdc`` holds ``scan_en`` at 0:
the kit's scan flop (``SDFHx1``, ``SDFHx3``) has, besides two hold checks on
``SI`` with the condition ``SE``, one hold check on ``SI`` against ``CLK``
with no condition, and the timer applies that one in every mode. (Corrected
in release 1.2; this record first said that ``scan_en`` is free in func
mode.)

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
