First whole sign-off run
========================

The first ``make signoff`` ran on the frozen RTL (commit ``fc1a978``) with
the flow of commit ``5f8c40e``: synthesis to GDS with every stage of the
flow, then the sign-off command over every check, modes func and shift,
corners SS, TT and FF. The flow took about 20 minutes on 6 threads and the
sign-off command 30 minutes.

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed, and gatesim, structure, drc, electrical
and record failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1], disp_launch_data[3], ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst rebuffer791/A 0.3943 ns (at most 0.32)
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=ops: fails from seed2, seed3, ones: BENCH FAIL: DMA response without an outstanding read (at 1.667 ns)
           fail synth/test=regs: fails from seed1, seed2, seed3, ones: BENCH FAIL: case traffic group 0: unexpected retire thread 4 status 0 pc 0x11 ...
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 16 of 'Max. vertical width of M6 : 640nm' at (78.22, 62.22) ...
   ERROR record       runs/signoff.csv has no row for hauyne_vpu

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func, SS)
     - +84.2 ps
   * - hold slack, worst (shift, FF)
     - +5.8 ps
   * - clock latency, skew at the registers, skew at the port registers
     - 182 ps, 16.5 ps, 7.0 ps
   * - clock slew at the registers (TT)
     - 28.2 ps
   * - power on the workload (TT)
     - 57.4 mW, of which macros 37.5 mW
   * - static IR drop, worst rail
     - 2.883% (20.2 mV)
   * - die, utilization
     - 351.216 x 78.030 um, 54.2%
   * - cells placed, synthesized
     - 60,298, 53,139
   * - wire length, vias
     - 544,702 um, 742,717
   * - global-route overflow, router violations
     - 5 gcell edges over the reduced capacity (none short of real tracks), 0
   * - DRC markers in rules that stock blocks break too (not judged)
     - 46,870 in 13 rules, on 58 of 288 windows
   * - coverage, mutants
     - 100% lines and branches; 30 of 30, 19 of 20 in control

Diagnosis and fixes
-------------------

- structure: the byte-offset bits of ``cfg_addr`` and the reserved launch
  bits are ignored by the interface document's definition. They are now
  listed as unread inputs with that reason.
- electrical: the 11 pins are in the ``scan_en`` buffer tree. Under the
  functional case analysis the tree is a constant, so no repair of the flow
  saw it. The ECO stage now repairs slew and load with ``scan_en`` freed;
  on this layout it found the same 11 pins and routed the 12 changed nets
  with no violation.
- gatesim: from random start states the testbench judged the DMA response
  before the reset had acted, and a core reset in mid-traffic let a retire
  message leave that no launch had asked for. Both are reproduced on the
  RTL with Verilator's random initial state.
- drc: the macro grid's M4 to M8 via stacks leave M6 pads 1.6 um tall where
  the M8 straps cross the macros' supply stripes. The via arrays of that
  connection are to be limited in rows.
- record: ``runs/signoff.csv`` is written by the next whole run with
  ``--record``.

Not run: nothing was left out; every check ran.
