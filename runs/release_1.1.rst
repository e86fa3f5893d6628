Release 1.1
===========

Release 1.1 hands the Hauyne-VPU block to chip integration. Each 256x128
instruction bank is now two 256x64 macros side by side, all eight macros
stand in the strip, and the core is inset by one row inside the locked die.
The sign-off command gives SIGNOFF PASS on the closing run and on the
release bars. One of the project's own checks, the pre-route RC correlation,
fails on M7 resistance, so the design is not yet signed off in full.

Commit
------

The release is commit ``f4e9e01``. It differs from commit ``2b4ee6e``, which
the clean checkout below rebuilt, only in documents: the wording of the
sign-off status in the README, the integration notes and the closing record,
and these notes. Its RTL is the frozen RTL of commit
``fc1a978`` with the instruction-bank wrapper of ``cd4d34a``, and its layout
is that of the closing run on commit ``024ec0c``, which the later commits
change only in documents and records (``closure_1.1.rst``). The
clean-checkout rebuild below shows that the release commit builds the same
layout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - SIGNOFF PASS: 28 checks pass, the record written
   * - release bars, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release``
     - SIGNOFF PASS: 29 checks pass, the record among them
   * - clean checkout of ``2b4ee6e``
     - ``.ci/run``, then ``make signoff``, in a fresh clone with an empty
       build folder and an empty HOME, eight threads
     - ``.ci/run`` passes in 6.8 minutes; ``make signoff`` takes 26.5
       minutes and gives SIGNOFF PASS, 28 checks pass, the record among
       them (``lock`` is not applicable outside the project's workspace)

The clean checkout was cloned from the repository into a folder of its own,
and both commands ran there with ``HOME`` set to a new empty folder::

    git clone REPOSITORY repo && cd repo
    HOME=EMPTY .ci/run
    HOME=EMPTY make signoff JOBS=8

Every figure of its sign-off report equals that of the closing run except
two: the wall time of the RTL simulation (0.92 s against 1.05 s) and the
control mutants, 19 of 20 against 18 of 20. The project's own checks give
the same results (the RC correlation fails on the same +11.1%), and so do
the view check and the count of cells by origin. The clean checkout's
``.ci/run`` gave 18 of 20 control mutants. The README's figures needed no
correction beyond naming both mutant counts.

The release notes of 1.0 said that the clean checkout gave 19 of 20 control
mutants like the closing run. That held for its ``make signoff``, but its
``.ci/run`` gave 18 of 20. The count turns on one equivalent mutant that the
sign-off command clears only within a fixed processor-time limit, so it can
differ between any two runs (*Hauyne-VPU design review*, section Mutants that
no run catches). Both figures meet the bar of 14 of 20.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - pre-route RC correlation (own check)
     - M7 resistance +11.1% against 10%, every other layer within its
       limits; five fits of the layer RC each left one to three layers out
       on the layout they produced (``rc_correlation_fits.rst``)
   * - control mutants
     - two survive in the closing run, neither changes a port; one of them
       is proved equivalent and survives only when the command's proof
       runs out of time (design review, Mutants that no run catches)
   * - SRAM views
     - the block is laid out and judged on the kit's fakeram abstracts and
       typical-only timing views, so SRAM timing and power are estimates

Closed since release 1.0: the routing at the turned instruction banks' pins
(0 router violations), the macro views (every macro pin has a legal access
point on the kit's abstract), the starting utilization (52.08%) and the
supply metal past the outline (the view check's ``gds:outline`` passes).

Hand-off views
--------------

``make views`` builds them in ``build/views`` from the final layout, and
``make check-views`` checks them against the layout and the sign-off run
(``doc/integration.rst``, which also lists what the check leaves out). In
the closing run all 44 items pass, and 3 are skipped by intent.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``hauyne_vpu.gds``
   * - abstract
     - ``hauyne_vpu.lef``
   * - timing at the slow, typical and fast corners
     - ``hauyne_vpu_slow.lib``, ``hauyne_vpu_typical.lib``,
       ``hauyne_vpu_fast.lib``
   * - netlist
     - ``hauyne_vpu.v``
   * - parasitics
     - ``hauyne_vpu.spef``
   * - constraints of the func and shift modes
     - ``hauyne_vpu_func.sdc``, ``hauyne_vpu_shift.sdc``

Timing through the SRAMs rests on their typical-only views and is an
estimate.
