Runs
====

Every run that decided something, with the stage it reached. Slack is
setup at the slow corner and hold at the fast corner, in ps; area is the
die. Records of the runs are the files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - model, first instruction set
     - 
     - cycle model, 2.45 operations per cycle
     - 
     - 
     - 
     - 
     - 
     - 
     - ``throughput_model.rst``
   * - macro pin-access trial
     - development
     - floorplan, macro nets routed
     - 
     - 
     - 
     - 0
     - 2,402 (kit views), 0 (trimmed views)
     - 
     - ``pin_access_trial.rst``
   * - first synthesis, ``THREADS`` 4 and 5
     - ``708aa8d``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``first_synthesis.rst``
   * - first placement
     - ``708aa8d``
     - placement, no repair
     - +10.9
     - 0
     - +17.8
     - 
     - 
     - 27,049
     - ``first_placement.rst``
   * - carry-save multiply-add
     - ``fc1a978``
     - placement, no repair
     - +76.3
     - 0
     - 
     - 
     - 
     - 27,405
     - ``first_placement.rst``
   * - first whole sign-off
     - ``fc1a978``
     - GDS, sign-off
     - +84.2
     - 0
     - +5.8
     - 5
     - 16 (M6.W.2)
     - 27,405
     - ``first_signoff.rst``
   * - whole sign-off after the fixes
     - ``fc1a978``
     - GDS, sign-off command PASS
     - +89.9
     - 0
     - +10.2
     - 24
     - 0
     - 27,405
     - ``final_signoff.rst``
   * - whole sign-off, M6 RC fitted
     - ``fc1a978``
     - GDS, sign-off command PASS
     - +89.3
     - 0
     - +9.8
     - 12
     - 0
     - 27,405
     - ``final_signoff.rst``
   * - pin-access trials on the kit's abstracts, attempts (a), (b), (c)
     - ``fc1a978``
     - placement, macro nets routed
     - 
     - 
     - 
     - 
     - 2,398 (a), 1,367 (b), 1,205 (c) router violations
     - 27,405
     - ``macro_views.rst``
   * - development runs ``kit_c`` to ``kit_i``
     - ``fc1a978``
     - global route
     - +47.4 to +68.3
     - 0
     - 
     - 57 down to 1
     - 
     - 27,405
     - ``grt_overflow.rst``
   * - development run ``kit_j``, M5 landing straps
     - ``fc1a978``
     - GDS, sign-off routing fails at the turned banks' pins only
     - +68.0
     - 0
     - +10.4
     - 0
     - 0 judged DRC, 1,605 router violations at the instruction banks
     - 27,405
     - ``grt_overflow.rst``
   * - closing run, ``make signoff`` from an empty build folder
     - ``fc1a978``, flow ``9af85ec``
     - GDS, sign-off command OPEN (routing at the instruction banks' pins)
     - +79.7
     - 0
     - +9.4
     - 0
     - 0 judged DRC, 1,610 router violations at the instruction banks
     - 27,405
     - ``closure.rst``, ``rc_correlation.rst``, ``stage_margins.rst``
   * - pin-access trial on the kit's abstracts, attempt (d): eight standing macros
     - ``fc1a978`` with the two-macro banks, flow ``9abff4d``
     - placement, macro nets routed
     - 
     - 
     - 
     - 
     - 0 router violations on 1,086 macro nets
     - 27,405
     - ``macro_views.rst``
   * - first whole sign-off on the standing floorplan (``b11`` run 1)
     - ``cd4d34a``, flow ``9abff4d``
     - GDS, sign-off command FAIL on a pending row with nothing under it and on the record
     - +104.7
     - 0
     - +8.0
     - 0
     - 0 judged, 0 router violations
     - 27,405
     - ``eight_macros.rst``
   * - development runs ``b11`` 2 to 10, layer RC fits and SRAM clock taps
     - ``cd4d34a``, flow ``00a8e24`` as written
     - global route (2, 3), GDS (4 to 10)
     - +46.9 to +74.1 at global route
     - 0
     - 
     - 1 edge (2, 3), else 0
     - 
     - 27,405
     - ``rc_correlation_fits.rst``, ``eight_macros.rst``
   * - closing run of release 1.1, ``make signoff`` from an empty build folder (``c11``)
     - ``cd4d34a``, flow ``00a8e24``, commit ``024ec0c``
     - GDS, sign-off command PASS
     - +84.1
     - 0
     - +9.0
     - 0
     - 0 judged, 0 router violations
     - 27,405
     - ``closure_1.1.rst``, ``rc_correlation.rst``, ``stage_margins.rst``, ``eight_macros.rst``
   * - RC attempts A1, B1, C1, B2, D0 and D1 from the placement of ``c11``, and probes of the detailed router on its global routes
     - ``cd4d34a``, flow ``024ec0c`` with the change of each run
     - global route (A1, 2 edges of overflow), GDS (the others)
     - +56.8 to +81.7 at global route
     - 0
     - 
     - 2 edges (A1), else 0
     - 
     - 27,405
     - ``rc_correlation_fits.rst``
   * - closing run of release 1.2, ``make signoff`` from an empty build folder (``c12``)
     - ``cd4d34a``, flow ``1f06575``
     - GDS, sign-off command PASS, every own check passes
     - +81.5
     - 0
     - +7.3
     - 0
     - 0 judged, 0 router violations
     - 27,405
     - ``closure_1.2.rst``, ``rc_correlation.rst``, ``stage_margins.rst``
   * - power baseline ``d1``, the flow to GDS of release 1.2's files and the sign-off power check
     - ``cd4d34a``, flow ``04ec607``
     - GDS, power 65.0 mW (equal to ``c12``)
     - +69.7 (flow)
     - 0
     - +7.4 (flow)
     - 0
     - 
     - 27,405
     - ``power_1.3.rst``
   * - power runs ``g1`` and ``g2``: SRAM clock gates and the single-bank load
     - ``453ab29`` in part, flow as it grew
     - clock tree (``g1``, SRAM gates 70 um from their macros, clock-tree stage margin +33.7 ps), GDS and power (``g2``, 51.1 mW)
     - +33.7 (``g1``), +66.5 (``g2``) at the clock tree and global route
     - 0
     - 
     - 0
     - 
     - 27,405
     - ``power_1.3.rst``
   * - power runs ``g3`` and ``g4``: all clock gates, chains along the tree
     - ``453ab29``, flow ``f359596`` (``g4``)
     - GDS; ``g3`` failed the workload on its final netlist (an SRAM clocked through a DMA gate), ``g4`` power 44.0 mW
     - +84.1 (``g4``, sign-off command)
     - 0
     - +9.2 (``g4``, sign-off command)
     - 0
     - 
     - 27,405
     - ``power_1.3.rst``
   * - chain-end trials ``g5`` and ``g6`` from the placement of ``c13``
     - ``453ab29``, flow ``9dc64f6`` with the trial change
     - global route (``g5``, 1 edge of overflow), GDS and views (``g6``, view check at ``scan_out[6]`` 26.2 ps)
     - +71.7 (``g5``), +58.4 (``g6``) at global route
     - 0
     - 
     - 1 edge (``g5``), 0 (``g6``)
     - 
     - 27,405
     - ``closure_1.3.rst``
   * - closing run of release 1.3, ``make signoff`` from an empty build folder (``c13``)
     - ``453ab29``, flow ``9dc64f6``
     - GDS, sign-off command PASS, own checks pass but the starting utilization (open) and the slow view at ``scan_out[5]``
     - +84.1
     - 0
     - +9.2
     - 0
     - 0 judged, 0 router violations
     - 27,405
     - ``closure_1.3.rst``, ``power_1.3.rst``, ``rc_correlation.rst``, ``stage_margins.rst``
   * - spare-cell trials ``s1`` to ``s4``: keep-out and holding of the clusters
     - ``453ab29``, flow ``b48904c`` with the trial settings
     - global route (``s1``, 6 um keep-out, 1 edge of overflow), GDS (``s2``, 10 um, 65 clusters; ``s3``, 6 and 12 um, 17 spare cells legalized into the keep-out; ``s4``, clusters held, every spare item passes)
     - 
     - 
     - 
     - 1 edge (``s1``), 0 (``s2`` to ``s4``)
     - 
     - 27,405
     - ``closure_1.4.rst``
   * - trial sign-off ``t1`` of the spare cells (layout ``s3``) and the new port reference
     - ``453ab29``, flow as in ``s3``
     - GDS, sign-off command PASS, view check passes (slow view within 10.5 ps of flat timing)
     - +80.3 (flow's final report)
     - 0
     - +10.1 (flow's final report)
     - 0
     - 0 router violations
     - 27,405
     - ``closure_1.4.rst``
   * - closing run of release 1.4, ``make signoff`` from an empty build folder (``c14``)
     - ``453ab29``, flow ``b48904c``
     - GDS, sign-off command PASS, own checks pass but the starting utilization (open)
     - +66.6
     - 0
     - +9.1
     - 0
     - 0 judged, 0 router violations
     - 27,405
     - ``closure_1.4.rst``, ``rc_correlation.rst``, ``stage_margins.rst``
   * - ECO rehearsal ``e1`` on the base of ``c14``
     - ``453ab29``, flow ``675731b``
     - metal-only round, 12 spares, 30 nets rerouted; sign-off of the round on its own configuration
     - +58.4 (round's own timing)
     - 
     - +9.3 (round's own timing)
     - 
     - 
     - 27,405
     - ``eco_rehearsal_1.4.rst``
   * - revision 1.5 trials on the base of ``c14``: all-layer rounds A to D of the saturation change
     - ``453ab29`` with ``eco/saturation/rtl.diff``, flow ``fc9ac33`` to ``ee84179``
     - all-layer round, 250 to 234 new cells; sign-off of round C fails equivalence on ``refusal_data[3]``, round D passes 29 checks but the record
     - -158.6 (A), -39.8 (B), +30.8 (C), +21.1 (D), round's own timing; +36.0 sign-off (D)
     - 
     - +9.3 (round's own timing)
     - 
     - 0 router violations
     - 27,405
     - ``eco_saturation_1.5.rst``
   * - closing run ``c15``: release 1.4 rebuilt and revision 1.5 on it, ``make signoff`` from an empty build folder
     - ``453ab29`` and ``eco/saturation/rtl.diff``, flow ``745df8d``
     - GDS and views of both; sign-off command PASS for both (28 and 29 checks); own checks pass but the starting utilization and the metal-only item (open)
     - +66.6 (base), +36.0 (revision)
     - 0
     - +9.1, +9.1
     - 0
     - 0 router violations
     - 27,405
     - ``eco_saturation_1.5.rst``, ``release_1.5.rst``
   * - fold-in of the saturation status, bench checks of the sign-off command
     - ``c3f5848``
     - RTL: lock, design, bench 16 of 16, coverage 100%, mutants 30 of 30 and 20 of 20; flag mutants 13 caught, 4 listed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``closure_1.6.rst``
   * - outline trials ``p16a`` and ``p16b``, placement on the computed outline
     - ``c3f5848``, flow ``69e79c2``
     - placement; 81 spare clusters, reach 30.186 um (``p16a``) and 28.728 um (``p16b``); starting utilization 52.04% against 52.03% predicted
     - 
     - 
     - 
     - 
     - 
     - 26,494
     - ``closure_1.6.rst``
   * - first layout ``r16a`` of release 1.6
     - ``c3f5848``, flow ``69e79c2``
     - GDS; sign-off fails equiv, rtl and gatesim: the scan reorder moved two adder inputs of ``u_mac0``
     - +76.0
     - 0
     - +9.6
     - 0
     - 0 router violations
     - 26,494
     - ``closure_1.6.rst``
   * - second layout ``r16b``, and the ECO rehearsal on it
     - ``c3f5848``, flow ``39e91ff``
     - GDS; sign-off passes all but record; spare chain item fails on inverter pairs; rehearsal round passes all but record
     - +70.7
     - 0
     - +9.5
     - 0
     - 0 router violations
     - 26,494
     - ``closure_1.6.rst``
   * - closing run ``c16``: release 1.6, ``make signoff`` from an empty build folder
     - ``c3f5848``, flow ``f9e05df``
     - GDS and views; sign-off command PASS (28 checks) and PASS for the ECO rehearsal (29 checks); every own check passes
     - +70.7
     - 0
     - +9.5
     - 0
     - 0 router violations
     - 26,494
     - ``closure_1.6.rst``, ``release_1.6.rst``
   * - clean checkout of release 1.6 (``3858e41``), ``.ci/run`` and ``make signoff``
     - ``c3f5848``, flow ``3858e41``
     - ``.ci/run`` passes; sign-off command PASS for the block (28 checks) and the ECO rehearsal (29); the DEF files and every figure of c16 but the RTL simulation time
     - +70.7
     - 0
     - +9.5
     - 0
     - 0 router violations
     - 26,494
     - ``release_1.6.rst``
   * - speed trial ``t17a``: the 1.6 RTL at 1.0 ns on the 1.6 outline, old stage order
     - ``c3f5848``, uncommitted flow before ``5bcf0ef`` (repair still in the clock-tree step)
     - global route first stopped by a stale congestion report, then GDS; sign-off timing of both grades passes; in-step and saved-database readings 6.5 ps apart at global routing
     - +72.3 (global route, 1.0 GHz)
     - 0
     - 
     - 0
     - 
     - 26,494
     - ``speed_trial_1.7.rst``
   * - speed trial ``t17b``: as ``t17a`` with the repair in the placement stage and one timing set-up
     - ``c3f5848``, uncommitted flow of ``5bcf0ef`` on the 1.6 outline
     - GDS; +113.3, +72.7, +57.6 at placement, tree and global route at 1.0 ns; sign-off of both grades passes all but record (+174.5 ps at 900 MHz, +63.5 ps at 1.0 GHz)
     - +63.5 (1.0 GHz)
     - 0
     - +9.4
     - 0
     - 0 router violations
     - 26,494
     - ``speed_trial_1.7.rst``
   * - outline trial ``o17``: floorplan and placement on the outline computed for the 1.7 netlist
     - ``c3f5848``, uncommitted flow of ``5bcf0ef``
     - placement; 345.600 x 76.950 um, 81 spare clusters, starting utilization 52.01% against 52.00% predicted
     - 
     - 
     - 
     - 
     - 
     - 26,594
     - ``speed_trial_1.7.rst``
   * - first build ``main17`` of the new outline, ``make signoff`` without ``--record``
     - ``c3f5848``, flow ``5bcf0ef``
     - GDS and views; every sign-off check of both grades and both rehearsals passes but the record (no rows yet); the view check's SDC item fails in both grades: the router's extraction reads the worst setup path 20.8 ps later than sign-off (limit 20), cured by taking the sign-off's extraction as the SPEF view (``df71d49``)
     - +92.6 (1.0 GHz), +203.6 (900 MHz)
     - 0
     - +9.1
     - 0
     - 0 router violations
     - 26,594
     - ``closure_1.7.rst``
   * - closing run ``c17``: release 1.7, ``make signoff`` from an empty build folder
     - ``c3f5848``, flow ``df71d49``
     - GDS and views; sign-off command PASS for the 900 MHz (28 checks) and the 1.0 GHz grade (28) and both ECO rehearsals (29 each); every own check passes, the clock-dependent ones per grade; final DEF identical to ``main17``
     - +92.6 (1.0 GHz), +203.6 (900 MHz)
     - 0
     - +9.1
     - 0
     - 0 router violations
     - 26,594
     - ``closure_1.7.rst``, ``release_1.7.rst``
   * - clean checkout of release 1.7 (``29a2ff4``), ``.ci/run`` and ``make signoff``
     - ``c3f5848``, flow ``29a2ff4``
     - ``.ci/run`` passes; sign-off command PASS for both grades (28 checks each) and both ECO rehearsals (29 each); the DEF files and every figure of c17 but the RTL simulation time
     - +92.6 (1.0 GHz), +203.6 (900 MHz)
     - 0
     - +9.1
     - 0
     - 0 router violations
     - 26,594
     - ``release_1.7.rst``
   * - s18, the strip rebuilt with the scripts on macro groups
     - ``c3f5848``, flow ``83ac561``
     - GDS; synthesis netlist, placed DEF, outline report and final DEF identical to c17's
     - +92.6 (1.0 GHz, as c17)
     - 0
     - +9.1
     - 0
     - 0 router violations
     - 26,594
     - ``compact_trial_1.8.rst``, ``closure_1.8.rst``
   * - t18a to t18e, trials of the compact derivative at 1.0 ns
     - ``865a44c``
     - GDS; t18b signed off in both grades but the record; t18e meets every target
     - +62.2 to +74.6 (flow's final), +83.5 (t18b sign-off)
     - 0
     - +7.1 to +9.8
     - 0
     - 0 router violations
     - 26,459 (t18a to t18d), 26,496 (t18e)
     - ``compact_trial_1.8.rst``
   * - c18, closing run of release 1.8 (``make signoff --record`` on ``03cda50``)
     - ``c3f5848`` (strip), ``865a44c`` (derivative)
     - SIGNOFF PASS for all six configurations (28, 28, 29, 29, 28, 28 checks); every own check passes for both products
     - strip +92.6 / +203.6, derivative +92.9 / +203.9 (1.0 GHz / 900 MHz)
     - 0
     - +9.1 / +6.5
     - 0
     - 0 router violations
     - 26,594 / 26,496
     - ``closure_1.8.rst``
   * - clean checkout of release 1.8 (``bceb411``), ``.ci/run`` and ``make signoff``
     - ``c3f5848`` (strip), ``865a44c`` (derivative), flow ``bceb411``
     - ``.ci/run`` passes in 7.3 min; SIGNOFF PASS for all six configurations; the DEF files of c18
     - as c18
     - 0
     - as c18
     - 0
     - 0 router violations
     - 26,594 / 26,496
     - ``release_1.8.rst``
   * - d19, trial rounds of the derivative's rehearsal on the base of c18 (``eco-round``, ``eco-paths``, both ECO sign-offs without the record)
     - ``865a44c`` (derivative)
     - round and sign-off; the first round moved 5 neighbouring nets, which led to holding the other wires; then 0 moved, 29 of 30 checks pass under each grade (the record had no rows yet)
     - +92.9 / +203.9 (1.0 GHz / 900 MHz)
     - 0
     - +6.5
     - 0
     - 0 router violations
     - 26,496
     - ``compact_eco_rehearsal_1.9.rst``
   * - c19, closing run of release 1.9 (``make signoff --record`` on ``4ffbb1d``, 77.0 min)
     - ``c3f5848`` (strip), ``865a44c`` and its comment change ``3b75097`` (derivative)
     - SIGNOFF PASS for all eight configurations (28, 28, 29, 29, 28, 28, 29, 29 checks); every own check passes for both products; base DEF files of c18
     - strip +92.6 / +203.6, derivative +92.9 / +203.9 (1.0 GHz / 900 MHz)
     - 0
     - +9.1 / +6.5
     - 0
     - 0 router violations
     - 26,594 / 26,496
     - ``release_1.9.rst``, ``compact_eco_rehearsal_1.9.rst``
   * - clean checkout of release 1.9 (``d037b17``), ``.ci/run`` and ``make signoff``, on a new machine
     - ``c3f5848`` (strip), ``865a44c`` and ``3b75097`` (derivative), flow ``d037b17``
     - ``.ci/run`` passes in 9.3 min; SIGNOFF PASS for all eight configurations in 84.5 min; the 144 recorded figures, the products' picture and both rehearsal patches of c19 (c19's DEF files were lost with its machine)
     - as c19
     - 0
     - as c19
     - 0
     - 0 router violations
     - 26,594 / 26,496
     - ``release_1.9.rst``
   * - s1, release 1.9's layouts rebuilt on ``d584f0c`` and timed by the sign-off command's extraction (``--only parasitics``), then the layer-RC fit of both products on that extraction
     - ``c3f5848`` (strip), ``865a44c`` (derivative)
     - GDS; DEF files equal to release 1.9's by SHA-256; against the sign-off extraction the layer RC read C up to +15.4% (strip M2) and +16.0% (derivative M2), against the router's M5 C -4.9% and M2 R -8.3% (strip); each fit one round, every layer inside the band
     - as c19
     - 0
     - as c19
     - 0
     - 0 router violations
     - 26,594 / 26,496
     - ``release_1.10.rst``
   * - s2, both layouts with the corrected dispatch unit and the new layer RC, in a scratch checkout (``--only parasitics,slack`` at 1.0 GHz)
     - ``0d6e074`` (as committed later)
     - GDS and 1.0 GHz slack; every layer inside its RC limits against the sign-off extraction; rehearsal patches picked on both bases; the bad case ``neighbours`` found not to fail with the derivative's new patch
     - +94.5 / +83.8 (1.0 GHz, strip / derivative)
     - 0
     - +8.2 / +8.5
     - 0
     - 0 router violations
     - 26,594 / 26,496
     - ``release_1.10.rst``
   * - c20, closing run of release 1.10 (``make signoff --record`` on ``4801c23``, stopped after the derivative's sign-off)
     - ``0d6e074`` (both products)
     - strip: SIGNOFF PASS for both grades (28 checks each) and both rehearsal grades (29 each), every own check passes; derivative: SIGNOFF FAIL under both grades on ``electrical`` (``port_buffers``: ``dma_rsp_ready`` meets logic with no buffer)
     - strip +94.5 / +205.5 (1.0 GHz / 900 MHz), derivative +83.8 at 1.0 GHz (its reports were overwritten by c20b)
     - 0
     - +8.2 / +8.5
     - 0
     - 0 router violations
     - 26,594 / 26,496
     - ``release_1.10.rst``
   * - c20b, the derivative's sign-off again on ``f59f188`` (the routed repair buffers an unbuffered input), stopped in the own checks
     - ``0d6e074``
     - SIGNOFF PASS for both grades (28 each); the utilization check fails: 52.29% at the start with spares, 0.29 points from 52% against a step of 0.12
     - +78.9 / +189.9
     - 0
     - +8.5
     - 0
     - 0 router violations
     - 26,496
     - ``release_1.10.rst``
   * - c20c, the derivative's layout and sign-off again on ``c0c1d3b`` (outline 231.120 x 115.290 um), own checks again with ``60b86e1``
     - ``0d6e074``
     - SIGNOFF PASS for both grades (28 each) and both rehearsal grades; spare reach fails (34.0 um against 30 um, listed in ``signoff/pending``); the floorplan check and the cell-origin count failed and pass with ``60b86e1``
     - +73.7 / +184.7 (1.0 GHz / 900 MHz)
     - 0
     - +9.6
     - 0
     - 0 router violations
     - 26,646
     - ``release_1.10.rst``
