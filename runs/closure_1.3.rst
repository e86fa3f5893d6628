Closing run of release 1.3
==========================

The closing run is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit ``9dc64f6``, eight threads, 40 minutes of wall time
(run ``c13``). Release 1.3 gates the clocks of the eight SRAM macros and of
the wide registers that load in few cycles, enables only the bank that an
``LD`` of lanes 0 to 3 reads, and stitches the scan chains again along the
clock tree (``power_1.3.rst``). The run before it, for comparison, is the
closing run of release 1.2 on commit ``1f06575`` (run ``c12``,
``closure_1.2.rst``). The final layout of c13 is the same file as that of
development run ``g4``.

Verdict
-------

::

    PASS  gatesim      24 of 24 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 1114 s
            note: survivor 108 (control): rtl/hv_thread.sv:443: gen_thread[0].u_thread.running stuck at 1 in 'running && count != 2'd0', in the logic of gen_thread[0].u_thread.head_valid
    PASS  drc          3 of 3 items passed, 1119 s
            note: 40008 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1480 s
    PASS  clocks       16 of 16 items passed, 1775 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hauyne_vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the same run: stage margins, port skew, SLVT
share, the pre-route RC correlation, global route against sign-off, the
scan shift through all eight chains, the four-state reset check, the count
of cells by origin and the hold buffers by class pass. The floorplan and
scan check passes 97 items and holds one open, and the starting utilization
is open too, both at 49.99% against 52% (below). The view check passes 43
items and fails one::

    OPEN utilization: starting 49.99% lies 2.01 points from the 52% target, over the 0.18 points of one snapping step (listed in signoff/pending)
    FAIL  liberty:slow:netlist  918 port slacks from the Liberty against the netlist and SPEF timed in the router with the same constraints: from -27.2 ps (hold at scan_out[5]) to +0.4 ps (hold at dma_req_wdata[61]), allowed -20 to +2 ps

The block's sign-off verdict is PASS. Two of the project's own items stay
open in ``signoff/pending``, each with its cause:

* The starting utilization is a figure of the frozen outline. The clock
  gates took the hold multiplexers of the gated registers out of the netlist
  (4.3% of its area), and the die stays at its frozen size.
* The budgets of the ports take as their reference the register whose clock
  arrives nearest the mean, which the constraints' helper picks after the
  tree is built. In c13 it is ``u_mac1.e1_opb[62]``, behind the multiply-add
  unit's E1 clock gate, and chain 5 ends on a flop behind the same gate.
  Flat timing credits the clock path that the two share, the timing view
  cannot, so the view reads that port's hold 27.2 ps low at the slow corner
  (14.2 ps at the fast corner, which passes). The view is the pessimistic
  side. Two changes to the chain ends were tried from the placement of c13,
  and neither was kept. Ending every chain on the nearest flop of the
  ungated tree in the order of the tree (run ``g5``) made global routing
  overflow on one gcell edge at the local-store pins (24 of 24 tracks), also
  with the SRAM gates placed 4 um into the core. Ending it on the ungated
  flop nearest its scan-out buffer (run ``g6``) routed, but the reference
  register of that layout, ``u_lsu.e2_reg[1]``, shares its leaf with the
  last flop of chain 6, and the view read ``scan_out[6]`` 26.2 ps low. The
  miss follows the reference register, which the constraints' helper picks
  after the tree is built, and any port register that shares a long clock
  path with it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``1f06575``, release 1.2 (c12)
     - ``9dc64f6``, release 1.3 (c13)
   * - sign-off verdict
     - PASS, 28 checks
     - PASS, 28 checks
   * - own checks
     - all pass
     - all pass but the starting utilization (open) and the slow view at ``scan_out[5]`` (27.2 ps against 20)
   * - power on the workload, TT
     - 65.0 mW
     - 44.0 mW
   * - in the macros, of it the 3 mW a macro of the limits
     - 44.6 mW, 24.0 mW
     - 30.9 mW, 24.0 mW
   * - outside the macros
     - 20.4 mW
     - 13.1 mW
   * - internal, switching, leakage (cells and macros)
     - 32.3, 7.6, 1.08 mW
     - 13.4, 5.5, 1.08 mW
   * - clock tree, registers, combinational (as the command counts them)
     - 4.24, 10.38, 5.79 mW
     - 2.53, 5.74, 4.83 mW
   * - hold buffers: bank inputs, scan links, port inputs, others
     - 688, 2,367, 478, 628 (4,161)
     - 218, 52, 556, 645 (1,471)
   * - cells after synthesis, placed (without taps and fill)
     - 53,170, 62,446
     - 46,588, 53,486
   * - clock gates
     - 32
     - 80
   * - setup / hold, func, SS
     - +81.5 / +27.7 ps
     - +84.1 / +28.8 ps
   * - setup / hold, func, TT
     - +233.3 / +16.5 ps
     - +263.1 / +16.9 ps
   * - setup / hold, func, FF
     - +302.1 / +7.3 ps
     - +319.1 / +9.2 ps
   * - setup / hold, shift, SS
     - +730.3 / +27.7 ps
     - +704.3 / +28.8 ps
   * - setup / hold, shift, TT
     - +803.7 / +16.5 ps
     - +788.6 / +16.9 ps
   * - setup / hold, shift, FF
     - +842.4 / +7.3 ps
     - +832.8 / +9.2 ps
   * - stage margins (placement, clock tree, global route, sign-off)
     - +144.5, +71.5, +56.8, +81.5 ps
     - +140.5, +85.2, +71.7, +84.1 ps
   * - global route against sign-off
     - 24.7 ps apart
     - 12.4 ps apart
   * - clock skew (sign-off), skew at port registers, clock slew
     - 19.6, 7.6, 32.3 ps
     - 22.8, 6.8, 36.1 ps
   * - mean ``clk`` arrival, SS
     - 200 ps
     - 220 ps
   * - wire on M7, vias
     - 25,136 um, 765,769
     - 29,711 um, 704,343
   * - static drop, worst rail
     - 1.271% (8.90 mV)
     - 0.979% (6.85 mV)
   * - utilization at start, placed, routed
     - 52.08%, 53.49%, 55.06%
     - 49.99%, 51.41%, 52.52%
   * - SLVT share
     - 1.7%
     - 2.8%
   * - control mutants caught
     - 19 of 20
     - 19 of 20
   * - bench cycles on the workload, operations per cycle
     - 3,523, 2.812
     - 3,523, 2.812

The worst setup path of shift mode is the ``rst_n`` input into the core
reset synchronizer, 26 ps lower than in release 1.2 with the mean clock
arrival 20 ps later. The clock-tree and global-route stages read 14 and
15 ps more than in release 1.2; the cause was not traced.

The SRAMs keep their early clock. At the slow corner their clock pins are
reached 5 to 27 ps before the mean of the registers (16 ps on average),
against 1 to 45 ps (28 ps) in release 1.2 (runs ``d1`` and ``c13``). Each
gate adds its delay to the branch, and the gate is clocked from two buffer
stages above the chosen leaf in place of one to make up for it.

Hold buffers by class
---------------------

``make hold-buffers`` counts each hold buffer in the first class that one of
its sinks takes: an SRAM input, a scan flop's ``SI``, a chain driven from an
input port, and others.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 (``9af85ec``)
     - 1.1 (c11)
     - 1.2 (c12)
     - 1.3 (c13)
   * - bank inputs
     - 734
     - 682
     - 688
     - 218
   * - scan links
     - 900
     - 2,517
     - 2,367
     - 52
   * - port inputs
     - 534
     - 526
     - 478
     - 556
   * - others
     - 775
     - 649
     - 628
     - 645
   * - total
     - 2,943
     - 4,374
     - 4,161
     - 1,471

Release 1.1 added its 1,617 scan-link buffers because its flops became LVT
(clock to QN 35 ps at the fast corner, against 50 ps for the RVT flops that
the floorplan stage's repair had chosen in 1.0), while the chains, stitched
by place before the clock tree existed, joined flops of different leaves in
about half of their links. The SI hold check takes the launch clock early
and the capture clock late above the point where the two clock paths meet,
which costs a link across leaves 9.3 ps on average and up to 25 ps. With the
chains stitched again along the tree, 9,656 of the 10,151 links join flops
of one leaf, and the links take 52 buffers. The bank-input buffers fell from
688 to 218, which fits the SRAM clocks now standing 12 ps closer to the mean
of their registers on average, so that their input hold needs less. Of the
556 port-input buffers 384 serve ``dma_req_wdata``.

Worst paths
-----------

Setup, func mode, slow corner (``timing/func/SS/setup.rpt``)::

    Startpoint: u_mac1.e3_shift[3]$_DFF_P_
    Endpoint: u_mac1.wb_data[24]$_DFF_P_
      0.0841   slack (MET)

It is the rounding, shift and saturation of multiply-add unit 1 into its
write-back register, as in release 1.2, now clocked behind the unit's E3 and
WB gates.

Hold, func mode, fast corner (``timing/func/FF/hold.rpt``)::

    Startpoint: u_mac0.e1_delay_lane[32]$_DFF_P_
    Endpoint: u_mac0.e1_delay_lane[48]$_DFF_P_
      0.0092   slack (MET)

It ends at the ``SI`` pin of a scan link within one leaf behind the E1 gate
of multiply-add unit 0, held by the repair's 10 ps target.

Clock gating, func mode (``timing/func/SS/sta.tsv``, ``timing/func/FF/sta.tsv``)::

    setup SS  +184.0 ps  gen_bank[2].u_regbank.gen_reg[0].u_clock_gate.u_icg/ENA  from u_shuffle.wb_valid
    setup SS  +270.3 ps  u_lmem3.u_clock_gate.u_icg/ENA                           from u_lsu.e1_bank_use[2]
    setup SS  +329.5 ps  u_imem0.u_clock_gate_low.u_icg/ENA                      from gen_thread[2].u_thread.count[0]
    hold  FF   +95.4 ps  u_mac0.u_wb_clock_gate.u_icg/ENA                         from u_mac0.e3_valid

The register banks' gates keep the least enable margin, as in release 1.2;
the SRAM gates, clocked from above the leaves, keep more than 270 ps.

Not checked
-----------

* The SRAM paths rest on the kit's typical-only fakeram views, so their
  slack at the slow and fast corners, and the macros' power, are estimates.
  The macros' saving rests on the view charging its clock energy at every
  edge (``power_1.3.rst``).
* The check that each SRAM clock rises exactly in its access cycles binds to
  the macro model, which the sign-off command counts as reaching inside the
  design in the main bench. It runs in the extra bench, which the command
  uses for coverage and mutants but not at a release or in gate-level
  simulation. It was run on the synthesized and final netlists of a
  development build only, by hand, where it passed, and it failed there on
  netlists with ungated macro clocks.
* DRC ran on 58 of the die's 288 windows, as the command draws them, and the
  15 rule classes that stock blocks also break are not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no
  LVS deck, so no device was extracted, and the macros are black boxes.
* Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the
  scan outputs out; the scan chains are checked by the project's scan-shift
  simulation.
* The pre-route estimate of the signal nets whose routes lie mostly on M7
  was not taken apart again in this run; the layer passes at +3.3%.
