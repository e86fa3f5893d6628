Closing run of release 1.6
==========================

The closing run is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit ``f9e05df``, eight threads, 27 minutes of wall time
(run ``c16``). Release 1.6 is the next full build of the block: the
saturation status (retire bit 3, SAT) is in the RTL, bench, model and cases,
the RTL was frozen again at ``c3f5848``, and the outline was fixed again from
the frozen netlist at 52% starting utilization. The run repeats the final DEF
of the last trial layout ``r16b`` byte for byte. The runs before it, for
comparison, are the closing run of release 1.5 (run ``c15``, which rebuilt
the 1.4 base of run ``c14`` and added revision 1.5 as an ECO on it).

.. figure:: ../doc/floorplan.png
   :width: 100%
   :alt: placed cells of run c16 with the 81 spare clusters drawn as black boxes

   Final layout of c16 without its wires, on the 344.304 x 76.950 um
   outline. The black boxes are the 81 spare clusters.

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 272 s
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hauyne_vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hauyne_vpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    the ECO round refuses every bad patch: syntax unknown_cell tap_cell unknown_pin connected unknown_net second_driver undriven

Every one of the project's own checks of the same run passes: stage
margins, port skew, SLVT share, the starting utilization, the pre-route RC
correlation, global route against sign-off, the scan shift through all
eight chains, the four-state reset check with retire bit 3, the SRAM clock
check on the final netlist, the floorplan and scan check (107 items), the
view check (44 items, 3 not applicable), the count of cells by origin, the
hold buffers by class, the spare check (15 items) and the ECO rehearsal::

    pass utilization: starting 52.04% with spares within 0.18 points of 52%
    reset: every control output and the saturation bit known for 200 cycles after reset
    pass reach: worst register u_dma.gen_im_stage\[0\].wdata\[66\]$_DFF_P_ is 28.728 um from spare_c033, limit 30 um (10182 registers, 81 complete clusters)

``signoff/pending`` is empty.

Runs that decided something
---------------------------

Fold-in (commit ``c3f5848``). The revision's RTL and bench patches were
applied once to the sources, and the model made the case images again,
which then equalled the locked bench and images. Two places that revision
1.5 had shaped for the routed 1.4 base were written as designed for the
clock: a refusal carries SAT as a constant 0 (no register without reset
reaches bit 3), and the E2 write register of each thread takes the
accumulate's thread instead of the clock-gate enable with its reset term.
``signoff run --only lock,design,bench,coverage,mutants`` passed (bench 16
of 16, 3,523 cycles and 2.812 operations per cycle, coverage 100%, mutants
30 of 30 and 20 of 20). The command's mutants touched the flag once, so
``make flag-mutants`` runs 17 mutants of the flag's set and clear logic: 13
are caught and 4 survive that no port can show (``tests/flag_mutants_expected.txt``).

Outline trials ``p16a`` and ``p16b``. The first synthesis of the frozen RTL
gave 46,299 cells. The outline script now counts the taps as the tap step
places them and the spares of a trial spare plan, and each trial ran the
floorplan and placement on the outline it computed. In ``p16a`` the tile
rows were laid out from the macros' south edge, and the plan placed 81
clusters (1.42%), but one register of ``u_mac1`` beside the local-store pin
side lay 30.186 um from a complete cluster, because its tile's centre fell
in the 12 um pin keep-out. In ``p16b`` such a tile is served a quarter
pitch towards the core's middle (one site), and the reach fell to
28.728 um. The outline predicted 52.03% with 81 clusters, and
``scripts/utilization.py`` measured 52.04% on ``p16b``, so the die was set
to 344.304 x 76.950 um (283 rows, 1:4.47). The macros' south edges stand at
34.656 um, on the M4 track grid, with their tops 0.024 um below the core
edge.

First layout ``r16a`` (commit ``69e79c2``). Sign-off failed ``equiv``,
``rtl`` and ``gatesim``: 161 registers of ``u_mac0`` lanes 0 and 1 differed,
and ``test=ops`` computed carries off by one. The netlists of the stages
were simulated on ``test=ops``: placement passed, and the clock-tree stage
and every later one failed. Switching off the repair's rebuilding of logic
cones did not change it. Probes inside the clock-tree stage showed that the
B pins of two full adders moved from ``u_mac0.e2_carry[12]`` to another
register in ``flow/scan_order.tcl``. That register ended a chain at
placement, and repair had hung the two adder inputs on the buffer that took
its ``QN`` towards ``scan_out``. Reordering moved that buffer's input to
the new last flop, and the adders with it. The reorder now moves the
scan-out path at the first cell whose output serves that path alone, and it
checks after the new wiring that every functional input keeps its source
through buffers and inverters (FLW 994). With the old choice of pin that
check fails on four inputs.

Second layout ``r16b`` (commit ``39e91ff``). Every sign-off check passed but
``record``, whose rows were still those of release 1.4. The spare check
failed its chain item: ``spare_c016_dff_0`` follows the core reset
synchronizer, whose ``QN`` repair had rebuffered with inverter pairs, and
the check followed buffers only. It now follows buffers and inverters and
requires an even count. An odd count fails it.

ECO rehearsal on ``r16b``. ``make eco-patch-rehearsal`` stopped at the
default radius of 12 um and at 14 um, because the east cluster
``spare_c026`` had no net left to repower after its three rebuilt gates.
At 16 um it took 12 spares in ``spare_c024`` (east, gates) and
``spare_c031`` (west, a register clone). The round rerouted the 30 nets of
the patch and no other, and its sign-off passed every check but ``record``.
``make signoff`` now runs the rehearsal.

Paths at the new macro positions
--------------------------------

``make macro-paths`` on the stage databases, worst setup slack at the slow
corner in ps. The 1.4 figures come from the same script run on the
databases of ``c15``, whose base is the layout of ``c14``. Placement times
ideal clocks, so paths into the macros, whose clocks arrive a buffer level
early, read worse there than after the tree.

.. list-table::
   :header-rows: 1

   * - Path group
     - 1.4 placement
     - 1.6 placement
     - 1.4 tree
     - 1.6 tree
     - 1.4 global route
     - 1.6 global route
   * - F1, fetch and DMA address to the instruction banks
     - +314.4
     - +396.1
     - +205.4
     - +225.7
     - +213.1
     - +223.9
   * - F2, instruction bank read to the thread queues
     - +82.0
     - +170.2
     - +121.2
     - +97.2
     - +125.1
     - +77.1
   * - DMA read, instruction bank to the response buffer
     - +292.8
     - +354.7
     - +313.6
     - +325.9
     - +329.7
     - +344.7
   * - local-store address and enables
     - +140.0
     - -4.4
     - +116.5
     - +129.2
     - +152.6
     - +182.8
   * - DMA read, local store to the response buffer
     - +499.8
     - +416.5
     - +481.5
     - +401.1
     - +528.5
     - +442.6
   * - multiply-add unit 0
     - +66.0
     - +70.8
     - +86.3
     - +92.7
     - +48.8
     - +42.8
   * - multiply-add unit 1
     - +87.1
     - +65.0
     - +91.1
     - +87.1
     - +52.0
     - +44.3

The local-store address path at placement runs from the DMA's bank-pair
register through the select that fans out to all four local-store macros;
after the tree it is +129.2 ps. The registers of ``u_mac0`` span 137.8 um
and those of ``u_mac1`` 98.3 um after the tree (the middle nine tenths in
x), against 126.1 and 87.0 um in 1.4. The tightest stage is global routing,
+51.7 ps against its 45 ps margin, on a multiply-add accumulate path.

Release 1.5 against release 1.6
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (c15)
     - Release 1.6 (c16)
   * - die
     - 351.216 x 78.030 um, 27,405 um\ :sup:`2`
     - 344.304 x 76.950 um, 26,494 um\ :sup:`2`
   * - starting utilization, with the spares
     - 50.33%
     - 52.04%
   * - setup WNS at SS, TNS
     - +36.0 ps (revision), +66.6 ps (base), 0
     - +70.7 ps, 0
   * - hold WNS at FF
     - +9.1 ps
     - +9.5 ps
   * - power on the workload, outside the macros
     - 44.14 mW, 13.25 mW
     - 44.36 mW, 13.47 mW
   * - cells synthesized, placed without taps
     - 46,588 and 234 ECO cells, 54,642 (base)
     - 46,291, 54,491
   * - spare clusters, share, reach
     - 78, 1.30%, 28.0 um
     - 81, 1.36%, 28.7 um
   * - hold buffers, of them on scan links
     - 1,562, 46
     - 1,720, 47
   * - static IR drop, worst rail
     - 0.738%
     - 0.571%
   * - stage margins, placement, tree, global route, sign-off
     - +146.3, +86.3, +52.5, +66.6 ps (base)
     - +145.6, +87.1, +51.7, +70.7 ps
   * - SLVT share
     - 2.5%
     - 1.5%
   * - workload cycles, operations per cycle
     - 3,523, 2.812
     - 3,523, 2.812

The synthesized count of the sign-off command (46,291) leaves out a few
cells that synthesis counts (46,299).

Not run or not judged
---------------------

The macros' timing and power rest on the kit's typical-only fakeram views.
The power-grid estimate of the floorplan document was not made again for
the new strap positions. The flag's four surviving mutants cannot be seen
at the ports and are listed, not caught. The view check does not judge the
reset pins against a budget, since they are bounded by a maximum delay.
