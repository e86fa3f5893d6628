ECO rehearsal on the compact derivative, release 1.9
====================================================

Release 1.9 rehearses a metal-only ECO round on the routed base of the
compact derivative under both speed grades, as release 1.7 did on the strip.
The base is the derivative's layout of the closing run c19 (``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder on commit ``4ffbb1d``),
whose final DEF is byte for byte that of c18. The round and its sign-off ran
inside c19, eight threads for the round and seven cores for each sign-off
run. Nothing of either product's design changed.

The patch
---------

``make PRODUCT=compact eco-patch-rehearsal`` picks the patch on the base and
writes ``eco/compact_rehearsal.patch`` (generated; the file names its
generator). The picker takes gates, a register and nets with at least 250 ps
of setup slack and 40 ps of hold slack in the base's 1.0 GHz constraints,
whose clock is the faster, within 16 um of a spare cluster, one cluster at
each end of the core. In the outer quarter of the core's width the
derivative has 2 clusters at the west end and 1 at the east end, below its
macro columns, and no pair fits; at 30% it has 13 and 7, and it took
``spare_c015`` (67.5, 35.1 um), beside the instruction banks, for the gates
and ``spare_c051`` (171.0, 74.0 um), beside the local-store columns, for the
register, 122 um apart. Made again on the base of c19 the patch is the same
file, and so is the strip's ``eco/rehearsal.patch`` made again on the
strip's base of c18 and of c19 with the widened picker.

- AND2 ``_049371_`` (506 ps setup, 66 ps hold) rebuilt as NAND2 and INV on ``spare_c015_nand2_0`` and ``spare_c015_inv_0``; its output is left open
- OR2 ``_063271_`` (405 ps setup, 60 ps hold) rebuilt as NOR2 and INV on ``spare_c015_nor2_0`` and ``spare_c015_inv_1``; its output is left open
- AND2 ``_082361_`` (332 ps setup, 94 ps hold) rebuilt as AO22, B1 and B2 left on the tie, on ``spare_c015_ao22_0``; its output is left open
- ``spare_c015_buf_0`` repowers 4 of the 14 loads of ``_011919_`` (304 ps setup)
- register ``u_lsu.e1_opb[57]$_DFF_P_`` (254 ps setup, 71 ps hold at the clone) cloned onto ``spare_c051_dff_0``, whose QN takes 1 of its QN loads; the spare's scan link stays
- AND2 ``_078383_`` (340 ps setup, 100 ps hold) rebuilt as NAND2 and INV on ``spare_c051_nand2_0`` and ``spare_c051_inv_0``; its output is left open
- AND2 ``_078399_`` (451 ps setup, 87 ps hold) rebuilt as AO22, B1 and B2 left on the tie, on ``spare_c051_ao22_0``; its output is left open
- XOR2 ``_075018_`` (303 ps setup, 89 ps hold) rebuilt as XOR2 on ``spare_c051_xor2_0``; its output is left open
- ``spare_c051_buf_0`` repowers 4 of the 44 loads of ``_043372_`` (350 ps setup)

Each rebuilt gate's output is disconnected and left open, since no cell may
be removed. The patch makes 76 changes (38 connects, 33 disconnects, 5 new
nets) and takes 12 spares of 7 kinds, 6 in each cluster: ao22 2, buf 2, dff
1, inv 3, nand2 2, nor2 1, xor2 1.

The round
---------

``make PRODUCT=compact eco-round ECO=compact_rehearsal`` applied the patch to
``build/compact/hauyne_vpu/6_final.odb`` and routed the 30 nets that it
touches (the wires of 25 were removed; 5 are new), with the wires of the
54,568 other routed nets held fixed; the router changed no other net and
left no violation. It compared the 129,349 cells of the base (master,
place, orientation and status) and found none changed, added or moved. Its
own steps took about 6 seconds of wall time, 2.7 of them in detailed
routing (``reports/eco_round.txt``), before the flow's final report and
GDS of the round.

The first trial of the round, on the base of c18 before the other wires were
held, rerouted the same 30 nets and moved short pieces of five neighbouring
nets (``_010497_``, ``_021049_``, ``_038897_``, ``_043116_``, ``_043246_``,
jogs of a fraction of a micron near the spares' pins). A round now fails if
any other net's wire changes, and ``make eco-round-test`` runs the
derivative's patch with the other wires left movable as the bad case
``neighbours``, which fails there as it must (*Hauyne-VPU design review*,
row 41). The same holding on the strip's rehearsal routes 25 of its 30 nets
a little differently from c18, with the same cells; its sign-off passes
with setup +203.559 ps against +203.567 in c18.

Nets rerouted: ``_001275_``, ``_001914_``, ``_011912_``, ``_011913_``, ``_011914_``, ``_011919_``, ``_014534_``, ``_019579_``, ``_025826_``, ``_038583_``, ``_038898_``, ``_038899_``, ``_042337_``, ``_042345_``, ``_042346_``, ``_042354_``, ``_042361_``, ``_042362_``, ``_043372_``, ``_046331_``, ``_046332_``, ``_046333_``, ``spare_c015_buf_0_y``, ``spare_c015_nand2_0_y``, ``spare_c015_nor2_0_y``, ``spare_c015_tie_lo``, ``spare_c051_buf_0_y``, ``spare_c051_dff_0_qn``, ``spare_c051_nand2_0_y``, ``spare_c051_tie_lo``.

Touched paths
-------------

``make PRODUCT=compact eco-paths ECO=compact_rehearsal`` times every touched
net on the base and on the round, each with its own flow extraction, under
each grade's functional constraints in the final stage's timing set-up: the
worst setup and hold of any path through the net over the slow and fast
corners, in ps. A '-' is a net with no path, a spare's output before the
patch or a tie net.

At 900 MHz the lowest slack after the round is 230.7 ps of setup (242.4 ps
before, on the same net) and 26.4 ps of hold (16.8 ps before: the clone's
input and the OR2's rebuilt input gained hold)::

    net                                              setup      hold     setup      hold
                                                      base      base     round     round
    _001275_                                         663.2      37.2     670.3      36.6
    _001914_                                         846.6      16.8     805.7      26.4
    _011912_                                         323.4      68.3     311.1      77.9
    _011913_                                         333.9      66.5     317.4      76.4
    _011914_                                         617.4      66.5     590.5      76.4
    _011919_                                         414.6      75.2     406.2      77.4
    _014534_                                         331.8     141.2     313.4     150.6
    _019579_                                         365.5      70.5     354.6      75.9
    _025826_                                         516.3      59.7     489.6      77.6
    _038583_                                         242.4      93.1     230.7      97.8
    _038898_                                         413.6      85.2     370.0      93.7
    _038899_                                         413.6      88.9     370.0     101.0
    _042337_                                         346.7     121.1     325.3     127.5
    _042345_                                         369.2      90.1     360.0      93.4
    _042346_                                         450.9     100.4     421.6     101.8
    _042354_                                         392.6      86.9     384.4      90.7
    _042361_                                         562.1     108.7     528.4     115.2
    _042362_                                         562.5      86.9     528.4      94.9
    _043372_                                         460.6     114.7     409.6     119.5
    _046331_                                         443.3      90.4     408.1      94.2
    _046332_                                         440.6      87.6     414.9      92.0
    _046333_                                         443.3      93.6     408.1     106.3
    spare_c015_buf_0_y                                   -         -     461.2     113.1
    spare_c015_nand2_0_y                                 -         -     590.5      76.4
    spare_c015_nor2_0_y                                  -         -     489.6      77.6
    spare_c015_tie_lo                                    -         -         -         -
    spare_c051_buf_0_y                                   -         -     409.6     134.6
    spare_c051_dff_0_qn                              982.4      19.0     787.2      33.6
    spare_c051_nand2_0_y                                 -         -     421.6     101.8
    spare_c051_tie_lo                                    -         -         -         -
    whole design                                     185.6       7.0     185.6       7.0

At 1.0 GHz the lowest is 119.7 ps of setup (131.4 ps before) and 26.4 ps of
hold::

    net                                              setup      hold     setup      hold
                                                      base      base     round     round
    _001275_                                         552.2      37.2     559.3      36.6
    _001914_                                         735.6      16.8     694.7      26.4
    _011912_                                         212.4      68.3     200.1      77.9
    _011913_                                         222.9      66.5     206.4      76.4
    _011914_                                         506.4      66.5     479.5      76.4
    _011919_                                         303.6      75.2     295.2      77.4
    _014534_                                         220.8     141.2     202.4     150.6
    _019579_                                         254.5      70.5     243.6      75.9
    _025826_                                         405.3      59.7     378.6      77.6
    _038583_                                         131.4      93.1     119.7      97.8
    _038898_                                         302.6      85.2     259.0      93.7
    _038899_                                         302.6      88.9     259.0     101.0
    _042337_                                         235.7     121.1     214.3     127.5
    _042345_                                         258.2      90.1     249.0      93.4
    _042346_                                         339.9     100.4     310.6     101.8
    _042354_                                         281.6      86.9     273.4      90.7
    _042361_                                         451.1     108.7     417.4     115.2
    _042362_                                         451.5      86.9     417.4      94.9
    _043372_                                         349.6     114.7     298.6     119.5
    _046331_                                         332.3      90.4     297.1      94.2
    _046332_                                         329.6      87.6     303.9      92.0
    _046333_                                         332.3      93.6     297.1     106.3
    spare_c015_buf_0_y                                   -         -     350.2     113.1
    spare_c015_nand2_0_y                                 -         -     479.5      76.4
    spare_c015_nor2_0_y                                  -         -     378.6      77.6
    spare_c015_tie_lo                                    -         -         -         -
    spare_c051_buf_0_y                                   -         -     298.6     134.6
    spare_c051_dff_0_qn                              871.4      19.0     676.2      33.6
    spare_c051_nand2_0_y                                 -         -     310.6     101.8
    spare_c051_tie_lo                                    -         -         -         -
    whole design                                      74.6       7.0      74.6       7.0

The whole design stays at +74.6 ps setup and +7.0 ps hold at 1.0 GHz in the
flow's extraction, the figures of the base; the sign-off's own extraction
reads +92.9 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``signoff/hauyne_vpu_compact_eco.toml`` (900 MHz)
     - SIGNOFF PASS, 29 checks (lock, frozen, bench, coverage, mutants,
       gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
       routing, drc, lvs, power, ir, corners, parasitics, slack, clocks,
       electrical, sdc, constrained, exceptions, size, design, goals);
       antenna, rebuilt, levels, faults and record not applicable (the
       record written with ``--record``); setup +203.9 ps, hold +6.5 ps,
       shift +704.6 ps, 40.23 mW, static drop 0.739%
     - 16.5 min
   * - ``signoff/hauyne_vpu_compact_eco_1ghz.toml`` (1.0 GHz)
     - SIGNOFF PASS, 29 checks; setup +92.9 ps, hold +6.5 ps, 41.99 mW,
       static drop 0.818%
     - 15.6 min

The two ran side by side after the round; the times are from the end of the
round to the end of each log. The frozen check held every item against the
base's final DEF under both grades (the items of ``report.json`` of each
run, set out here by hand)::

    frozen   base_layers  0 changes    pins       0 changes    layer/M8   0 changes
             placement    0 changes    pin_order  0 changes    layer/M9   0 changes
             clock_tree   0 changes    outline    0 changes    layer/V7   0 changes
             ports        0 changes                            layer/V8   0 changes
                                                               layer/Pad  0 changes
    figures  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30

The strip's rehearsal in the same run gave SIGNOFF PASS over 29 checks under
each grade (15.2 and 14.4 minutes), and the round refused every bad patch
of ``make eco-round-test`` on both bases: eight on the strip's, nine on the
derivative's with ``neighbours``.

Not checked
-----------

- The rehearsal keeps the function, so equivalence and the RTL bench judge
  it; it says nothing of a functional change, which needs its own sources
  and a round that may add cells (*Hauyne-VPU integration notes*, section
  Revisions).
- The round's timing views were not written: the ECO configurations judge
  the round with every check of the block, and ``make views`` writes the
  base's views. A chip taking a round writes them again from its GDS,
  netlist and SPEF.
- The patch was made on paths with 250 ps of setup slack. A round on a
  tight path, or one whose wires find no way past the held wires, was not
  tried; the latter fails its round.
- Antenna is not applicable to either configuration (as for the strip's
  rounds and both bases).
