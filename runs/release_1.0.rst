Release 1.0
===========

Release 1.0 hands the Hauyne-VPU block to chip integration, and its flow to
the teams that build the other block types on this node. The block is **not
signed off**: its layout is complete and every check but one passes, and the
one that fails is the routing at the pins of the two turned instruction
banks, which have no legal access point with the kit's macro abstracts.

Commit
------

The release is commit ``2766bf9``. Its RTL is the frozen RTL of commit
``fc1a978``, and its layout is that of the closing run on commit
``9af85ec``, which the later commits change only in documents, records, the
view check and a comment of the generated layer RC (``runs/closure.rst``).
The clean-checkout rebuild below shows that the release commit builds the
same layout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - SIGNOFF OPEN: 27 checks pass, routing open
   * - release bars, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release``
     - SIGNOFF FAIL: 28 checks pass, routing fails, because a release
       allows no open item and the routing at the instruction banks' pins
       is one
   * - clean checkout of ``2766bf9``
     - ``.ci/run``, then ``make signoff``, in a fresh clone with an empty
       build folder and an empty HOME, eight threads
     - ``.ci/run`` passes in 10.5 minutes; ``make signoff`` takes 30.4
       minutes and gives SIGNOFF OPEN, 27 checks pass, routing open

The clean checkout was cloned from the repository into a folder of its own,
and both commands ran there with ``HOME`` set to a new empty folder::

    git clone REPOSITORY repo && cd repo
    HOME=EMPTY .ci/run
    HOME=EMPTY make signoff JOBS=8

Every figure of its sign-off report equals that of the closing run except
the wall time of the RTL simulation (1.06 s against 1.01 s), and so do the
project's own checks (the same two fail), the view check and the count of
cells by origin. The README's figures needed no correction.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - routing at the turned instruction banks' pins
     - 1,610 router violations, all within 1 um of the two 256x128 banks;
       the kit's abstract obstructs M4 up to the pin edge, and turned, no
       M4 shape of legal width reaches a pin without entering it
       (``runs/macro_views.rst``)
   * - macro views
     - the block is laid out and judged on the kit's abstracts unchanged;
       it closes with an issued view that keeps the M4 region at the pin
       edge free, a taller strip or another instruction memory
   * - starting utilization
     - 51.69% against 52% within 0.18 points; the frozen outline counted
       the taps at twice the density that the tap step places
   * - supply metal past the outline
     - up to 23 nm past the north and south edges (edge rails and the pads
       of their stacks); the integration notes give the clearance the chip
       must keep
   * - control mutants
     - two survive, neither changes a port (design review, Mutants that no
       run catches)

Hand-off views
--------------

``make views`` builds them in ``build/views`` from the final layout, and
``make check-views`` checks them against the layout and the sign-off run
(``doc/integration.rst``, which also lists what the check leaves out).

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
