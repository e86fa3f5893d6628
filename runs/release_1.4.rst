Release 1.4
===========

Release 1.4 hands the Hauyne-VPU block to chip integration with the
function of release 1.3 and a base that is ready for metal-only ECOs. The
base layers hold 78 clusters of spare cells, 702 spares and 78 tie cells,
and an ECO round on the routed base was rehearsed and signed off on its own
configuration (``eco_rehearsal_1.4.rst``). The port budgets take a new
reference register, which closes the view check that release 1.3 left open,
and the SRAM clock check runs on the final netlist. The sign-off command's
verdict is PASS on the closing run and on the release bars
(``closure_1.4.rst``). One of the project's own items stays open (below).

Commit
------

The release is commit ``ccb4203``, the commit that added these notes. Its design files are
those of commit ``b48904c``, on which the closing run was made, together
with the ECO round of commit ``675731b``, which adds targets and files that
``make signoff`` does not run. The later commits change documents, records,
``signoff/pending`` and the notes in ``tools/`` only. The clean checkout
below rebuilt commit ``75ca305``, which holds the design files of the
release.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing (c14)
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder,
       eight threads
     - SIGNOFF PASS: 28 checks pass, the record written; every own check
       passes but the starting utilization (open)
   * - release bars, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release --out
       build/signoff_release``
     - SIGNOFF PASS: 29 checks pass, the record among them (13 minutes,
       beside the ECO rehearsal's runs); the same figures as the closing
       run
   * - clean checkout of ``75ca305``
     - ``.ci/run``, then ``make signoff``, in a fresh clone with an empty
       build folder and an empty HOME, eight threads
     - ``.ci/run`` passes in 5.0 minutes; ``make signoff`` takes 16.8
       minutes and gives SIGNOFF PASS, 28 checks pass (``lock`` is not
       applicable outside the project's workspace); the own checks give
       the same verdicts as the closing run, the starting utilization open

The clean checkout was cloned from the repository into a folder of its own,
and both commands ran there with ``HOME`` set to a new empty folder::

    git clone REPOSITORY repo && cd repo
    HOME=EMPTY .ci/run
    HOME=EMPTY make signoff

Its final DEF is the same file as the closing run's. All 100 figures of its
sign-off report equal those of the closing run except the wall time of the
RTL simulation (0.563 s against 0.559 s), control mutants included (20 of
20). The reports of the view check, the floorplan and scan check, the spare
check, the count of cells by origin and the hold buffers by class are the
same files. The release bars on the closing build also gave every figure of
the closing run but that wall time (0.462 s). Both ``.ci/run`` and ``make
signoff`` printed their figures as the README gives them, so the README
needed no correction.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Closing run (c14)
     - Clean checkout
   * - power on the workload (``power_mw``)
     - at most 52.0 mW
     - 44.121 mW
     - 44.121 mW
   * - power outside the macros
     - at most 18.5 mW
     - 13.232 mW
     - 13.232 mW
   * - hold buffers on scan links
     - at most 900
     - 46
     - 46
   * - ``bench_cycles``, ``bench_ops_per_cycle``
     - 3,523, at least 2.8
     - 3,523, 2.812
     - 3,523, 2.812
   * - slow timing view against flat timing, worst port
     - at most 20 ps
     - 7.9 ps
     - 7.9 ps
   * - spare cells, share of placed cells, worst register reach
     - 1% to 2%, at most 30 um
     - 702, 1.30%, 28.0 um
     - 702, 1.30%, 28.0 um

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - starting utilization
     - 50.33% with the spare cells and 49.99% without them, against 52%
       within 0.18 points: the outline was fixed at RTL freeze, and the
       clock gates of release 1.3 removed the hold multiplexers of the gated
       registers, 4.3% of the cell area; listed in ``signoff/pending``
   * - control mutant
     - ``running`` held at 1 in ``head_valid`` is proved equivalent and
       survives when the command's proof runs out of time; it was cleared in
       the closing run (20 of 20) and stays listed in ``signoff/pending``
   * - SRAM views
     - the block is laid out and judged on the kit's fakeram abstracts and
       typical-only views, so SRAM timing and power are estimates
   * - ECO rounds with a functional change
     - the rehearsal kept the function; a round whose patch changes it, with
       a resynthesized netlist as the equivalence reference, has not been run
