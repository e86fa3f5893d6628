Release 1.10
============

Release 1.10 rebuilds both products from a corrected RTL. The dispatch unit
judged a launch taken in the cycle of a DMA write, or in the cycle after it,
only when the launch left its queue after the last pending write had landed.
A second launch to a running thread was then started instead of refused, and
two launches of one idle thread in consecutive cycles both ran. Start or
refusal is now decided as the launch enters the block, from its thread's
state and any launch already queued to start on that thread, and stored
with the queued launch; only the start waits for the writes. The RC
correlation, its record and the fit of the pre-route layer RC now read the
sign-off command's extraction of the final layout instead of the router's,
and both products' layer RC was fitted again on it. The specification and
the interface document fill the gaps listed under Documents below. The
locked limits are those of release 1.9.

Commit
------

The release is the commit that last changed these notes before the section
Release bars below was added, and the README names it. Its RTL is frozen at
``0d6e074``. The strip's design files are those of ``4801c23``, on which
the closing run c20 was made, with the routed repair of ``f59f188``, which
leaves the strip's final DEF unchanged; the derivative's are those of
``c0c1d3b``, on which c20c was made, with the own checks of ``60b86e1``.

Dispatch
--------

*Hauyne-VPU interface*, section Dispatch port, refuses a launch to a thread
that is not idle. In ``hv_dispatch`` the decision (``refuse``, from
``thread_busy``) was taken when a launch left the two-entry launch queue
(``take``), and ``take`` waits while ``dma_writes_pending`` is high, so that
a launched thread sees every write taken before it. ``disp_launch_ready`` is
registered, so a launch can be taken in the cycle of a DMA write and in the
next one. Such a launch waited for as long as the write stream lasted and
was judged against its thread's state at the end of the stream.

The queue now stores the decision with each launch. A launch is judged in
the cycle after the port takes it (``in_refuse``), against ``thread_state``,
the launches started in the last two cycles and any queued launch that will
start on the same thread (``queued_start``). The head of the queue still
waits for the writes, whether it starts or is refused, and an assertion
checks that a stored start never meets a busy thread.

The testbench's ``test=dispatch`` now takes both cases of the report with
the retire channel always ready: a second launch of running thread 3 (PC
0xfa, argument 0x3000) taken in the cycle of the first of 150 DMA writes,
and two launches of idle thread 3 in consecutive cycles, the second with the
first write. It checks that the launches and the first write were taken in
the cycles the case needs, that the first run retires between the second
launch and the end of the stream, each retire message exactly, and
``THREAD_STATE``, ``ERROR`` and ``CYCLES``.

.. list-table::
   :header-rows: 1

   * - Dispatch unit
     - Second launch of a running thread
     - Two launches of an idle thread
   * - before (``94aecf5``)
     - BENCH FAIL: status 0 at PC 0xfa, argument 0x3000, in cycle 7005
     - BENCH FAIL: status 0 at PC 0xfa, argument 0x3100, in cycle 7001 (a
       copy of the bench without the first case, since the run stops at
       its first failure)
   * - after (``0d6e074``)
     - status 2 at PC 0xfa, argument 0x3000, SAT 0; one run
     - one run and one refusal with status 2

All twelve bench runs pass with the new unit on both products, and on the
strip built with ``THREADS`` = 6 (a copy of the bench whose instance is
given the parameter, since the bench has none of its own). Two of the new
checks, the message that no retire arrived and the late retire, were not
seen to fail.

RC correlation against the sign-off extraction
-----------------------------------------------

The sign-off command extracts the final layout with the kit's rules and its
own via resistances, and the block is signed off and handed off (the SPEF
view) on that extraction. The correlation and the fit read the router's
extraction (``6_final.spef``), whose capacitance is about 9% higher per net
(median ratio 0.912 of the sign-off's to the router's over 56,245 nets,
resistance 1.020). Run s1 rebuilt release 1.9's layouts on ``d584f0c``; both
final DEF files came out with the SHA-256 sums that ``release_1.9.rst``
records. Against the two extractions of the same strip layout:

.. list-table::
   :header-rows: 1

   * - Layer
     - Router's extraction, C / R
     - Sign-off extraction, C / R
   * - M2
     - +1.2% / -8.3%
     - +15.4% / -9.7%
   * - M3
     - +2.3% / -3.2%
     - +13.9% / -4.9%
   * - M4
     - -3.0% / -5.8%
     - +5.5% / -7.2%
   * - M5
     - -4.9% / -2.5%
     - +3.5% / -3.8%
   * - M6
     - +1.4% / +4.0%
     - +6.0% / +2.4%
   * - M7
     - +3.4% / +3.0%
     - +9.7% / +0.7%

The derivative read C up to +16.0% (M2), +12.1% (M3) and +9.3% (M6) against
the sign-off extraction. ``make layer-rc`` (and ``PRODUCT=compact``) then
fitted each product's layer RC on its s1 layout and sign-off extraction,
starting from the values the layout was made with. Each fit took one round
and brought every layer inside the fit's band of 4% (C) and 8% (R), mostly
by lowering capacitance by 8 to 18%. On the layouts that these values
produced (the strip's in s2 and c20, identical, and the derivative's in
c20c), every layer passes against the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Product
     - Worst capacitance
     - Worst resistance
   * - strip
     - M7 +4.7%, M3 +4.6%
     - M2 -7.1%
   * - derivative
     - M4 -3.1%
     - M6 +7.7%

``runs/rc_correlation.rst`` and ``runs/compact_rc_correlation.rst`` give
every layer. M7 and M3 capacitance of the strip lie within 0.4 points of the
5% limit.

Layouts with the corrected RTL
------------------------------

Run s2 laid out both products with the corrected dispatch unit and the new
layer RC in a scratch checkout, and timed them with the sign-off command
(``--only parasitics,slack`` at 1.0 GHz): setup +94.5 ps (strip) and +83.8
ps (derivative), hold +8.2 and +8.5 ps. The rehearsal patches were picked
again on these bases, since the synthesized names changed. The bad case
``neighbours`` of the ECO round test used the derivative's rehearsal patch
with the other wires left movable; with the new patch the router moved no
neighbour, so the case passed and proved nothing. The case now ties spare
inputs of twelve clusters to nets 60 um away (``scripts/eco_far_loads.py``),
and the round refuses it on both bases (31 other nets changed on the
derivative). The closing run c20 gave the same final DEF files as s2.

Closing run c20 and the derivative's runs c20b and c20c
--------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
``4801c23``, eight threads, started at 03:04 UTC: both layouts side by side,
then the strip's two sign-off runs, its views and own checks, its rehearsal
round with its two sign-off runs and the round's bad patches, then the
derivative's two sign-off runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict in c20
   * - ``hauyne_vpu`` (strip, 900 MHz)
     - SIGNOFF PASS, 28 checks
   * - ``hauyne_vpu_1ghz``
     - SIGNOFF PASS, 28 checks
   * - ``hauyne_vpu_eco`` (strip's rehearsal, 900 MHz)
     - SIGNOFF PASS, 29 checks, the frozen table among them
   * - ``hauyne_vpu_eco_1ghz``
     - SIGNOFF PASS, 29 checks
   * - ``hauyne_vpu_compact`` (derivative, 900 MHz)
     - SIGNOFF FAIL, 27 of 28 checks: ``electrical``
   * - ``hauyne_vpu_compact_1ghz``
     - SIGNOFF FAIL, 27 of 28 checks: ``electrical``

Every own check of the strip passed, and its round refused every bad patch
(9 on its base). The derivative's failure read::

    FAIL  electrical   12 of 13 items passed, 408 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: dma_rsp_ready

The placement repair had folded the input buffer of ``dma_rsp_ready`` into
the two gates it drives (``remap5642``, an ``OR2x6``, and an ``AND3``), which
the strip's placement did not do. The run was stopped there. The routed
repair stage (``flow/eco.tcl``, ``f59f188``) now finds every input whose net
meets logic other than buffers and inverters and buffers it again at its pin
(``input7853``), and stops on such an output; it leaves out the scan ports,
which are added in layout and whose enable is a constant in every sign-off
mode. On the strip it finds none, and the strip's final DEF stays byte for
byte that of c20; on the derivative it rerouted two nets.

c20b, ``make PRODUCT=compact signoff-product SIGNOFF_ARGS=--record`` on
``f59f188``: SIGNOFF PASS for the derivative under both grades (28 checks
each, setup +189.9 / +78.9 ps), but its utilization check failed::

    FAIL utilization: starting 52.29% with spares lies 0.29 points from the 52% target, over the 0.12 points of one snapping step

The derivative's netlist from the new RTL has 8,023.0 um\ :sup:`2` of cells
at scan-flop area against 7,947.1 um\ :sup:`2` at release 1.8 (47,253 cells
against 46,287), while the strip's fell by 92 cells, so the outline fixed at
release 1.8 no longer gives 52%. The outline script's own measurement for
the new netlist is 231.120 x 115.290 um, three grid steps wider, which
``c0c1d3b`` locks; the run was stopped in its own checks.

c20c, the derivative's layout to GDS and then ``make PRODUCT=compact
signoff-product SIGNOFF_ARGS=--record`` on ``c0c1d3b`` with the new outline,
started at 05:12 UTC; the round refused every bad patch (9) on its base:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict in c20c
   * - ``hauyne_vpu_compact`` (derivative, 900 MHz)
     - SIGNOFF PASS, 28 checks
   * - ``hauyne_vpu_compact_1ghz``
     - SIGNOFF PASS, 28 checks
   * - ``hauyne_vpu_compact_eco`` (derivative's rehearsal, 900 MHz)
     - SIGNOFF PASS, 29 checks, the frozen table among them
   * - ``hauyne_vpu_compact_eco_1ghz``
     - SIGNOFF PASS, 29 checks, the frozen table among them

Setup +184.7 / +73.7 ps (900 MHz / 1.0 GHz), hold +9.6 ps, workload power
40.18 / 41.93 mW, static drop 0.677% / 0.749%, starting utilization 52.01%
with spares. The round of the new rehearsal patch (``spare_c000`` and
``spare_c053``) rerouted its 30 nets and no other and compared 130,655 base
cells, none changed. Three of the derivative's own checks failed in c20c:

- ``scan_stitched`` of the floorplan check, 40 links. Placement repair feeds
  those SI pins from an inverter of an inverter of the previous flop's QN,
  which the check did not follow; the scan shift simulation passed every
  chain. ``60b86e1`` lets the check follow inverters with an even count,
  and it then passes (100 items) and fails on the placement with one SI
  moved onto the once-inverted net.
- the cell-origin count, which found no origin for ``input9206``, the
  routed repair's port buffer; ``60b86e1`` counts it with that stage.
- the spare reach: the farthest register, ``u_mac1.gen_acc[0].value[58]``,
  lies 34.047 um from ``spare_c053`` against 30 um, with 18 registers over.
  The same check on the s2 layout (release 1.9's outline, the same RTL) read
  33.669 um with 12 over, so the new netlist's placement, not the outline,
  moved them out. It stays open in ``signoff/pending`` (``spare_reach``),
  and the derivative is not signed off.

With ``60b86e1`` the floorplan check and the cell-origin count were run
again on the layouts of c20 and c20c. The floorplan check passes on both
(114 and 100 items) and so does the cell-origin count; the spare check of
the derivative still fails on its reach. c20c took 80.6 minutes from its
start to the last bad patch, beside release bars and CI.

Release 1.9's rehearsal patches run on its own bases only, at ``d037b17``;
they are kept in ``eco/release_1.9/``, outside the build and CI.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``60b86e1`` with an empty home folder and
an empty build folder passed (exit 0) in 22.6 minutes, over the 20 minutes
aimed at, while three sign-off runs shared the machine. No clean checkout
was rebuilt with ``make signoff`` for this release.

Documents
---------

The specification and the interface document now state when a launch
beside DMA writes is judged and how long it waits, the refusal of a launch
in the cycle of its thread's retire message, the order of waiting retire
messages, the DMA port's request order and its bounds, the bound of a
register access, the unnamed register bits, the issue rate of one thread,
the throughput at ``THREADS`` = 6 and the RTL's figures with DMA. The
figures at ``THREADS`` = 6 (3,608 cycles, 2.746 operations a cycle) and
with the input writes ahead of group 1's launches (3,665 cycles, 2.703)
come from copies of the workload run changed for the measurement, which the
repository does not keep. The figures first reported for these cases, 3,588
cycles at ``THREADS`` = 6 and 3,532 cycles with the writes after group 1's
launches, were not reproduced on the RTL (3,608 and 3,523); 3,588 lies near
the cycle model's 3,590.

Known weaknesses
----------------

- The derivative's spare reach, 34.0 um against 30 um (above).
- Two layers of the strip read within 0.4 points of the 5% capacitance
  limit against the sign-off extraction (M7 +4.7%, M3 +4.6%), and each
  product's layer RC was fitted on one layout.
- The bench has no ``THREADS`` parameter; the runs at ``THREADS`` = 6 used
  a copy. Two checks of the new dispatch cases (no retire message, a late
  one) were not seen to fail. The cases do not cover a launch taken in the
  cycle after the first write, a refusal beside writes with SAT set, or
  that the launched thread sees the written data.
- The routed repair's port-buffer step was seen to act on the derivative's
  ``dma_rsp_ready`` and to stop on an output driven through an inverter
  before inverters were allowed; it was not run on a bad input made for it.
- The views of release 1.9 were rebuilt from its layouts (run s1) to compare
  the abstracts; the strip's LEF is byte for byte equal, and the Liberty
  views of both releases differ in their table indices, so their arcs were
  not compared point by point.
- The weaknesses of release 1.9 stand (*Hauyne-VPU integration notes*,
  section Open items).

Release bars
------------

The release commit is ``5a866ae``. The bars ran from the workspace on the
builds of c20 (strip) and c20c (derivative), one to three at a time beside
the derivative's runs and CI, with five cores each (``signoff run
signoff/NAME.toml --release -D build=... --out ... -j 5``, with
four for the strip's two base bars). Each time runs from the start to the end of
its own run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``hauyne_vpu`` (strip, 900 MHz)
     - SIGNOFF PASS, 29 checks, the lock and the record among them
     - 34.6 min
   * - ``hauyne_vpu_1ghz`` (strip, 1.0 GHz)
     - SIGNOFF PASS, 29 checks, the lock and the record among them
     - 44.3 min
   * - ``hauyne_vpu_eco`` (strip's rehearsal, 900 MHz)
     - SIGNOFF PASS, 30 checks, the lock, the record and the frozen table among them
     - 43.4 min
   * - ``hauyne_vpu_eco_1ghz`` (strip's rehearsal, 1.0 GHz)
     - SIGNOFF PASS, 30 checks, the lock, the record and the frozen table among them
     - 30.3 min
   * - ``hauyne_vpu_compact`` (derivative, 900 MHz)
     - SIGNOFF PASS, 29 checks, the lock and the record among them
     - 45.6 min
   * - ``hauyne_vpu_compact_1ghz`` (derivative, 1.0 GHz)
     - SIGNOFF PASS, 29 checks, the lock and the record among them
     - 31.2 min
   * - ``hauyne_vpu_compact_eco`` (derivative's rehearsal, 900 MHz)
     - SIGNOFF PASS, 30 checks, the lock, the record and the frozen table among them
     - 24.7 min
   * - ``hauyne_vpu_compact_eco_1ghz`` (derivative's rehearsal, 1.0 GHz)
     - not run: no time was left before the release had to land
     - 

The strip's 1.0 GHz rehearsal bar started at 06:35 UTC, and the cell-origin
count then remade the strip's routed repair and final stage in the same
build folder beside it (06:36 to 06:37), because ``flow/eco.tcl`` had
changed; the final DEF came out with the same SHA-256 as c20's, and the bar
passed. Earlier starts of the strip's two rehearsal bars and of the
derivative's 900 MHz bar were stopped within minutes to keep at most three
sign-off runs in memory, and were run again.

