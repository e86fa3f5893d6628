Release 1.3
===========

Release 1.3 hands the Hauyne-VPU block to chip integration at 44.0 mW on the
filter-chain workload, against 65.0 mW in release 1.2, with the sign-off
command's verdict PASS on the closing run and on the release bars. The SRAM
macros and the wide registers that load in few cycles are clocked through
clock gates, a load of lanes 0 to 3 enables one local-store bank, and the
scan chains are stitched again along the clock tree, which leaves 52 hold
buffers on scan links in place of 2,367 (``power_1.3.rst``,
``closure_1.3.rst``). Two of the project's own items stay open (below).

Commit
------

The release is commit ``dcf4bb8``, the commit that added these notes. Its design files are those of
commit ``9dc64f6``, on which the closing run was made (``closure_1.3.rst``).
The later commits change documents, records and ``signoff/pending`` only.
The clean checkout below rebuilt commit ``24b8263``, which differs from the
release only in documents.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing (c13)
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder,
       eight threads
     - SIGNOFF PASS: 28 checks pass, the record written; every own check
       passes but the starting utilization (open) and the slow view at
       ``scan_out[5]`` (fails, open)
   * - release bars, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release``
     - SIGNOFF PASS: 29 checks pass, the record among them (39 minutes,
       beside the clean checkout's runs); the same figures as the closing
       run, control mutants 19 of 20 by the main bench alone
   * - clean checkout of ``24b8263``
     - ``.ci/run``, then ``make signoff``, in a fresh clone with an empty
       build folder and an empty HOME, eight threads
     - ``.ci/run`` passes in 10.7 minutes; ``make signoff`` takes 35.4
       minutes and gives SIGNOFF PASS, 28 checks pass (``lock`` is not
       applicable outside the project's workspace); the own checks give
       the same verdicts as the closing run, the starting utilization open
       and the slow view at ``scan_out[5]`` failing

The clean checkout was cloned from the repository into a folder of its own,
and both commands ran there with ``HOME`` set to a new empty folder::

    git clone REPOSITORY repo && cd repo
    HOME=EMPTY .ci/run
    HOME=EMPTY make signoff

Its final DEF is the same file as the closing run's. All 100 figures of its
sign-off report equal those of the closing run except the wall time of the
RTL simulation (1.25 s against 1.46 s), control mutants included (19 of 20,
with the same survivor). The reports of the project's own checks, the view
check, the floorplan and scan check and the hold buffers by class are the
same files, and ``make power-breakdown`` on its power check gives the same
table. Both ``.ci/run`` and ``make signoff`` printed their figures as the
README gives them, so the README needed no correction.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Closing run (c13)
     - Clean checkout
   * - power on the workload (``power_mw``)
     - at most 52.0 mW
     - 43.992 mW
     - 43.992 mW
   * - power outside the macros
     - at most 18.5 mW
     - 13.102 mW
     - 13.102 mW
   * - hold buffers on scan links
     - at most 900
     - 52
     - 52
   * - ``bench_cycles``, ``bench_ops_per_cycle``
     - 3,523, at least 2.8
     - 3,523, 2.812
     - 3,523, 2.812

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - starting utilization
     - 49.99% against 52% within 0.18 points: the outline was fixed at RTL
       freeze, and the clock gates removed the hold multiplexers of the
       gated registers, 4.3% of the cell area; listed in ``signoff/pending``
   * - slow timing view at ``scan_out[5]``
     - the view reads that port's hold 27.2 ps below flat timing, against
       20 ps allowed, because flat timing credits the clock path that the
       port's register shares with the reference register of the port
       budgets; the view is the pessimistic side; two changes of the chain
       ends were tried and not kept; listed in ``signoff/pending``
   * - control mutant
     - ``running`` held at 1 in ``head_valid`` is proved equivalent and
       survives when the command's proof runs out of time, as it did in the
       closing run (19 of 20); the bars are met
   * - SRAM views
     - the block is laid out and judged on the kit's fakeram abstracts and
       typical-only views, so SRAM timing and power are estimates; the
       13.7 mW that the SRAM clock gates save rests on the view charging its
       clock energy at every edge
   * - SRAM clock check
     - binds to the macro model, so it runs in an extra bench that the
       command uses for coverage and mutants but not at a release or in
       gate-level simulation
