ECO rehearsal on release 1.4
============================

The rehearsal takes a change that keeps the function as a metal-only ECO
round on the base of release 1.4, so that the existing tests, equivalence
and the RTL check judge it, and measures the turnaround of a round. Its base
is the routed database of the closing run c14 (commit ``b48904c``,
``closure_1.4.rst``), and the round ran on commit ``675731b``, eight
threads (run ``e1``). The rehearsal is not part of the release.

The change
----------

``make eco-patch-rehearsal`` picks the change on the base and writes
``eco/rehearsal.patch``: gates and a register with at least 250 ps of setup
slack and 40 ps of hold slack, within 12 um of a spare cluster in the
outer quarter of the core at either end. It chose ``spare_c003`` at
(76.5, 10.0) um and ``spare_c022`` at (265.5, 10.0) um, 189 um apart.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Change
     - Spares
   * - ``spare_c022``, east
     - AND2 ``_072902_`` rebuilt as NAND2 and INV, OR2 ``_072939_`` as NOR2
       and INV, AND2 ``_072660_`` as AO22 with one pair on the tie; the
       BUFx4 takes 3 of the 4 loads of ``_041654_``
     - nand2, nor2, ao22, buf, two inv
   * - ``spare_c003``, west
     - register ``gen_thread[3].u_thread.f2_busy`` cloned onto the spare
       flop, whose ``QN`` takes one of the register's loads and keeps its
       scan link; OR2 ``_058754_`` rebuilt as NOR2 and INV, AND2 ``_058740_``
       as AO22, XOR2 ``_058767_`` moved onto the spare XOR2; the BUFx4 takes
       4 of the 24 loads of ``_014456_``
     - dff, nor2, inv, ao22, xor2, buf

Each rebuilt gate's output is disconnected and left open, since no cell may
be removed. The patch holds 74 changes: 37 connects, 32 disconnects and
5 new nets. It takes 12 spares of 7 kinds: ao22 2, buf 2, dff 1, inv 3,
nand2 1, nor2 2 and xor2 1.

The round
---------

``make eco-round ECO=rehearsal`` rerouted 30 nets, all of them touched by
the patch, and the router changed the wires of no other net. It compared
131,855 cells with the base (master, place, orientation and status) and
found none changed. The touched paths keep their slack. The lowest after
the round are 153.5 ps of setup and 19.6 ps of hold, against 161.3 ps and
12.7 ps before, and the whole design stays at +58.4 ps setup and +9.3 ps
hold in the round's own timing::

    net                                              setup      hold     setup      hold
                                                    before    before     after     after
    _041654_                                         253.3      44.3     200.4      45.8
    spare_c003_dff_0_qn                              996.9      12.7     514.8      19.6
    _035818_                                         161.3      91.3     153.5      94.8
    whole design                                      58.4       9.3      58.4       9.3

Before is timed on the base's extraction and after on a fresh extraction
of the routed result. Of the nets that were functional before, the largest
loss, 52.9 ps, is on ``_041654_``, whose loads now sit behind the spare
buffer. The spare flop's ``QN`` fed only its scan link before, and now
drives a functional path as well.

.. list-table:: Wall time of each step
   :header-rows: 1

   * - Step
     - Seconds
   * - patch picked on the base (``make eco-patch-rehearsal``)
     - 8.4
   * - base loaded with its extraction at two corners
     - 1.7
   * - patch checked and applied
     - 0.4
   * - wires of the touched nets destroyed
     - 0.0
   * - incremental global route
     - 0.3
   * - detailed route and its finishing pass
     - 2.7
   * - extraction of the result
     - 1.5
   * - final report, DEF, netlist and SPEF
     - 5.6
   * - GDS merge
     - 8.9
   * - whole ``make eco-round``
     - 27.9
   * - sign-off of the round, every check (``-j 8``, beside other runs)
     - 1,080 (18 minutes)

Sign-off
--------

``signoff run signoff/hauyne_vpu_eco.toml --record -j 8 --out
build/signoff_eco`` judged the round with every check of the block and the
``[frozen]`` table against the base's final DEF::

    PASS  frozen       12 of 12 items passed, 195 s
    PASS  slack        36 of 36 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  bench        16 of 16 items passed, 501 s
    PASS  rtl          7 of 7 items passed, 742 s
    PASS  gatesim      24 of 24 items passed, 890 s
    PASS  drc          3 of 3 items passed, 949 s
    PASS  mutants      2 of 2 items passed, 1006 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hauyne_vpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (c14)
     - Round (e1)
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 
     - 30
   * - setup / hold, worst of every mode and corner
     - +66.6 / +9.1 ps
     - +66.6 / +9.1 ps
   * - power on the workload
     - 44.121 mW
     - 44.123 mW
   * - bench cycles, operations per cycle
     - 3,523, 2.812
     - 3,523, 2.812
   * - mutants, control mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The ``[frozen]`` table keeps the base layers (every cell with fill and
taps), placement, clock tree, pins, pin order, outline and ports, and the
layers M8, M9, V7 and V8 with the pad layer, so that only the signal wires on
M1 to M7 and their cuts V1 to V6 may change. It leaves ``logic`` out: that
item allows sizes, buffers, inverter pairs and clones only, and a round
rebuilds gates on spares of other functions, which equivalence and the RTL
check judge instead. The command's ``layers`` list names the layers that
must not change, so the changeable ones are named in the table's reason.

The round needed the record once. Without it, a first sign-off of the round
on a trial base failed ``record`` alone, since ``runs/signoff.csv`` had no
row for the ECO configuration.

Not run or not judged
---------------------

The round was rehearsed on one patch. No round with a functional change
has been made, so the path by which a resynthesized netlist becomes the
equivalence reference (``files.synth``) is untried. The views of the round
were not written again, and the view check did not run on it.
