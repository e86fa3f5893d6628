Release 1.2
===========

Release 1.2 hands the Hauyne-VPU block to chip integration signed off. The
sign-off command gives SIGNOFF PASS on the closing run and on the release
bars, and every one of the project's own checks passes in the closing run.
The one change to the layout since release 1.1 is that every clock net, the
leaves included, is held to M6 and M7 in global and detailed routing, which
brought the pre-route RC correlation within its limits on every layer
(``rc_correlation_fits.rst``).

Commit
------

The release is commit ``74aaae3``. It differs from commit ``d8375c4``,
which the clean checkout below rebuilt, only in documents: the README, these
notes and one sentence of ``rc_correlation_fits.rst``. Its RTL is the frozen RTL of commit ``fc1a978`` with the
instruction-bank wrapper of ``cd4d34a``, and its layout is that of the
closing run on commit ``1f06575`` (``closure_1.2.rst``), which the later
commits change only in documents, records and ``signoff/pending``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing (c12)
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - SIGNOFF PASS: 28 checks pass, the record written; every own check
       passes
   * - release bars, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release``
     - SIGNOFF PASS: 29 checks pass, the record among them (19.8 minutes)
   * - clean checkout of ``d8375c4``
     - ``.ci/run``, then ``make signoff``, in a fresh clone with an empty
       build folder and an empty HOME, eight threads
     - ``.ci/run`` passes in 6.2 minutes; ``make signoff`` takes 25.5
       minutes and gives SIGNOFF PASS, 28 checks pass, the record among
       them (``lock`` is not applicable outside the project's workspace),
       and every own check passes

The clean checkout was cloned from the repository into a folder of its own,
and both commands ran there with ``HOME`` set to a new empty folder::

    git clone REPOSITORY repo && cd repo
    HOME=EMPTY .ci/run
    HOME=EMPTY make signoff

Its final DEF is the same file as the closing run's. Every figure of its
sign-off report equals that of the closing run except two: the wall time of
the RTL simulation (0.86 s against 0.85 s) and the control mutants, 18 of 20
against 19 of 20, because the command did not clear the equivalent mutant in
``head_valid`` within its processor-time limit this time. The project's own
checks, the view check, the floorplan and scan check, the count of cells by
origin and the hold buffers by class give the same reports. The clean
checkout's ``.ci/run`` gave 19 of 20 control mutants. The README names both
counts and needed no other correction.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - control mutants
     - ``lm_ce[3]`` held at 1 in the load/store unit survives, and changes
       no port; ``running`` held at 1 in ``head_valid`` is proved
       equivalent and survives only when the command's proof runs out of
       time, which it did not in the closing run (design review, Mutants
       that no run catches)
   * - SRAM views
     - the block is laid out and judged on the kit's fakeram abstracts and
       typical-only timing views, so SRAM timing and power are estimates
   * - pre-route estimate of signal nets on M7
     - the layer passes at +5.5%, but its 155 signal nets read +11.4% on
       their own, because the detailed router moves signal wire between
       layers by slack (``closure_1.2.rst``)

Closed since release 1.1: the pre-route RC correlation (M7 resistance from
+11.1% to +5.5%, every layer within its limits). The floorplan and scan
check now runs in ``make signoff``, and the hold buffers are traced by
class (``closure_1.2.rst``).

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
