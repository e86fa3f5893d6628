Revision 1.5: saturation status as an ECO on release 1.4
=========================================================

Revision 1.5 makes retire bit 3 the saturation status SAT (interface
document, section Dispatch port; *Hauyne-VPU specification*, section
Saturation status). It was built on the routed base of release 1.4, whose
layout stays as released. It could not be made on the spares and metal
alone, so it is an all-layer ECO. The round adds 234 cells in rows freed
from fill, takes 24 spare flops, and leaves every base cell where it was
(``cells_moved``, ``cells_removed`` and ``cells_resized`` all 0).

In the closing run ``c15`` (``make signoff SIGNOFF_ARGS=--record`` from an
empty build folder on ``745df8d``), the base gives SIGNOFF PASS over 28
checks with the DEF of ``c14`` byte for byte. The revision's configuration
(``signoff/hauyne_vpu_saturation.toml``) gives **SIGNOFF PASS** over 29
checks, equivalence with the patched RTL resynthesized included. Its own
netlist checks, view check and comparison with the base pass as well.

Method
------

1. The specification fixed the flag's pipeline first (plan, section
   Saturation status), and the RTL patch ``eco/saturation/rtl.diff`` follows
   it. The base's ``rtl/`` is not edited. ``make eco-sources`` copies the
   base's RTL, bench, model and cases to ``build/eco_saturation/src``, applies
   ``rtl.diff`` and ``bench.diff``, and makes the case images again with the
   patched model.
2. The model computes SAT, and the bench adds four directed cases
   (``sat_forms``, ``sat_control``, ``sat_dispatch``, ``sat_reset``) to
   existing runs, with a ``+cases=`` folder. The design review's section
   Review of the saturation change lists which run covers each case. The
   patched bench fails on the 1.4 RTL in 9 of 12 runs (``make
   eco-checks-test``), for example ``case sat_dispatch group 0: retire thread
   0 status 0 sat 0 ... expected ... sat 1``.
3. ``make eco-taps`` runs the base RTL beside the routed base netlist in all
   12 bench runs and lists, for each target of ``eco/saturation/taps.tsv``,
   the nets that equal it or its complement in every cycle where it is known.
   The same search on the revision's netlist and bench (``TAPS_ON=revision``)
   reaches the one target that the base bench never toggles.
4. ``eco/saturation/logic.sv`` holds the logic around the spare flops and
   ``ports.tsv`` the base net or register that each port takes. ``make
   eco-patch`` synthesizes the logic on its own and writes
   ``eco/saturation.patch``, in which each register of the change takes the
   free spare flop nearest to what its logic reads.
5. ``make eco-round ECO=saturation`` (all-layer, since the revision has its
   own logic) places the new cells at the mean of the cells they connect and
   legalizes them with every base cell held. Fill is taken out for this and
   put back. The round then routes the touched nets and writes the final
   views. ``make eco-golden`` synthesizes the patched RTL with the base's
   synthesis script into ``files.synth`` of the revision's sign-off.

Taps
----

No net of the base carries a whole clamp: none of the eight lane clamps of
the four-lane form and none of the four output clamps. The search then
found form-qualified pieces from which each clamp is built, except one:

.. list-table::
   :header-rows: 1

   * - Signal
     - Taps (per unit)
     - Shown by
   * - lane *j* clamps positive under ``MAC4``
     - complement of a net of ``MAC4`` and not positive, lanes 0 to 3
     - base bench, 8 of 8
   * - lane *j* clamps negative under ``MAC4``
     - a net of ``MAC4`` and negative, lanes 0 to 3
     - base bench 7 of 8; ``u_mac0`` lane 2 never clamps down in the base bench and is shown on the revision's bench, with a case added for it
   * - low output clamps, form 1 or 2
     - complements of "form 1 or 2 and not positive" and "form 1 or 2 and negative"
     - base bench, 4 of 4
   * - high output clamps positive, form 1
     - complement of "form 1 and not positive"
     - base bench, 2 of 2
   * - high output clamps negative, form 1
     - none: no net, whole, form-qualified or complemented; 9 of the 18 shifted bits that its all-ones test reads exist in ``u_mac0``, 3 in ``u_mac1``
     - rebuilt in new cells from ``e3_acc[63:32]``, ``e3_shift`` and ``e3_form``
   * - accumulator write enables, launch starts, picks, core reset
     - the clock-gate enables of ``gen_acc``, ``launched_now``, the pick nets of the message mux, a buffered core reset
     - base bench, 4 + 4 + 4 + 1 per unit or block

Of the 45 chosen taps, 44 are shown on the base bench and all 45 on the
revision's (``make eco-taps``, runs on the base of ``c15``).

Metal-only: three ways that did not fit
---------------------------------------

1. Single-net taps for the RTL's clamp signals: none of the 12 exists.
2. Compound taps: every piece exists but the high output's negative clamp
   of form 1, in both units, so a metal-only patch would miss a case of the
   function. The equivalence check would fail on ``e3_clamped[1]``.
3. The missing condition rebuilt from the shifted bits: only 9 of 18 exist
   in ``u_mac0`` and 3 in ``u_mac1``. Rebuilt from the registers instead,
   the whole change mapped onto the kinds of the logic spares takes 464
   cells, of which 164 are NOR2 and 54 AO22. Each cluster holds one of each,
   so the change needs at least 164 clusters against 78 (``make
   eco-spare-fit``). It would also have to close an E3 path in one cycle
   across the die.

``signoff/pending`` keeps the metal-only item (``eco_metal_only``).

All-layer attempts
------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup, round's own timing (ps)
     - Outcome
   * - A
     - one register per thread in each unit behind the OR of the four lanes
     - -158.6 at ``spare_c065_dff_0/D``
     - the lane taps of ``u_mac1`` lie 20 to 60 um apart and 30 um from the flop
   * - B
     - a register per lane beside its lane, write enables registered beside them; ECO logic synthesized with 200 ps of output delay
     - -39.8 at ``spare_c025_dff_0/D``
     - E2 met, the rebuilt high-output clamp too slow
   * - C
     - 330 ps of output delay on the E3 outputs of the ECO logic, one register per output
     - +30.8
     - sign-off: equivalence undecided on ``refusal_data[3]``, which the patched RTL no longer read, so synthesis removed it from the reference while the layout keeps it
   * - D (released)
     - bit 3 of a refusal taken only while ``refusal_valid`` (design review, row 25)
     - +21.1; sign-off +36.0
     - SIGNOFF PASS

The patch in brief
------------------

* 24 spare flops: ``e2_lane_clamped[0..3]`` and ``e2_written[0..3]`` of each
  unit, ``e3_clamped[0..1]`` of each unit, and ``sat_flag[0..3]``. They are
  in ``spare_c012``, ``c017`` to ``c025``, ``c039`` to ``c041``, ``c044`` to
  ``c050``, ``c064`` to ``c066`` and ``c077``, and each keeps its clock and
  its place in its scan chain. 54 spare flops and all 624 logic spares are
  left.
* 234 new cells, 233 of the ECO logic and one inverter for a complement tap
  (119 RVT, 89 LVT, 26 SLVT), at most 1.3 um from their mean places.
  649 fill cells were taken out and put back around them.
* ``disp_retire_data[3]`` keeps its register and its load term (the AO32
  ``_080496_``). The round moves two of that term's inputs to the new logic.
* 470 nets rerouted, 0 router violations.

Before and after
----------------

.. list-table:: Closing run c15: the base (release 1.4) and revision 1.5
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1.5
   * - sign-off command
     - PASS, 28 checks
     - PASS, 29 checks (``frozen`` added)
   * - setup WNS at SS, 30 ps uncertainty, 5% OCV
     - +66.6 ps
     - +36.0 ps
   * - hold WNS at FF
     - +9.1 ps
     - +9.1 ps
   * - power on the workload, outside the macros
     - 44.12 mW, 13.23 mW
     - 44.14 mW, 13.25 mW
   * - workload cycles, operations per cycle
     - 3,523, 2.812
     - 3,523, 2.812
   * - static IR drop, clock skew, port skew
     - 0.738%, 25.8 ps, 7.9 ps
     - 0.738%, 25.8 ps, 7.8 ps
   * - slow and fast timing views against flat timing
     - within 7.9 ps
     - within 7.9 ps (slow) and 6.1 ps (fast)
   * - mutants, control mutants
     - 100%, 100%
     - 100%, 100% (on the patched RTL)
   * - cells added, removed, resized, moved
     - 
     - 234, 0, 0, 0

The touched nets, worst slack through them before (base extraction) and
after (extraction of the round), from ``reports/eco_round.txt``:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Setup before, after (ps)
     - Hold before, after (ps)
   * - E2 lane taps
     - 16
     - +99.8, +77.9
     - +67.5, +71.3
   * - E3 output taps
     - 6
     - +96.1, +21.1
     - +83.4, +93.3
   * - accumulator write enables
     - 8
     - +393.5, +383.2
     - +122.8, +73.5
   * - launch, pick and reset taps
     - 9
     - +247.9, +68.9
     - +59.9, +68.3
   * - register outputs read by the new logic
     - 92
     - +93.2, +21.1
     - +12.5, +18.4
   * - spare flop outputs
     - 24
     - +937.1, +362.7
     - +13.5, +19.7
   * - new nets
     - 234
     - after +21.1
     - after +45.5

The worst path of the revision ends at ``u_mac0.e3_clamped[1]``
(``spare_c025_dff_0/D``), through the rebuilt high-output clamp.

Netlist checks of the round
---------------------------

``make eco-netlist-checks`` on the round's netlist: the revision's bench
passes in all 12 runs, the SRAM clock check in its 5 runs, the scan shift
through all 8 chains, and the four-state reset check with
``disp_retire_data[3]`` known for 200 cycles after reset. The same reset
check fails on the base netlist (``make eco-checks-test``).

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step (run ``c15`` unless named)
     - Wall time
   * - base sign-off command (its last check ends)
     - 11.8 minutes
   * - revision sign-off command (its last check ends)
     - 12.2 minutes
   * - revision reference synthesis, round (trial on the base of ``c14``)
     - 11 s, 27 s
   * - revision netlist checks, view check, GDS compare (trial on the base of ``c14``)
     - 23 s, 28 s, 3.7 minutes
   * - whole ``make signoff``, base and revision
     - 34.2 minutes

Not run or open
---------------

* The metal-only item stays open (``signoff/pending``).
* The round's timing step times in ``reports/eco_round.txt`` are the
  script's own and leave out its startup.
* The bench checks OPS in every case but the run after a core reset in
  mid-run, because the model counts the operations of the group that the
  reset cut short.
* The mutant that takes the reset off ``sat_flag`` changes no output: every
  retire message follows a start of its thread, which clears the flag.
