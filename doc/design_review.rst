Hauyne-VPU design review
========================

The *Hauyne-VPU architecture and implementation plan* was reviewed before
design work against the requirements alone, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the revised plan found five more
cases, and the specification adopts every fix below.

Runs named ``test=...`` are runs of the testbench, and the others are run
records in ``runs/``. Their results are kept in those records and in the
sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A taken branch resolved in E1 let the store of the fall-through bundle issue and write the local store. A loop set-up read in RD left fetch on the fall-through path, so a loop body of one bundle ran once. ``END`` issued as a filler before the store of its own bundle.
     - high
     - Fetch stops at a predecoded branch or ``END``, and nothing behind a branch issues until it resolves. Loop set-up is taken from immediates at predecode. ``END`` issues only as the last operation of its bundle, and the retire message follows that bundle's last write-back.
     - ``test=control``
   * - 2
     - A program that ended at the last written word let fetch read the unwritten word behind it, and predecode ended a correct thread with an error, or spread X in simulation.
     - high
     - The error is a bit of the queue entry and acts only when that entry reaches the head unflushed. Fetch stops after a predecoded ``END``.
     - ``test=control`` (a program followed by an illegal word, a taken branch over an illegal bundle, and an illegal bundle that is reached)
   * - 3
     - The decimator of the workload's filter chain changes polyphase branch with every output, its 70 coefficients do not fit in eight registers, and each multiply-add of four products needed a load of its own. That is 5.25 load/store cycles per output, or 2.65 to 2.74 operations per cycle over the chain.
     - high
     - Each multiply-add unit has a delay register per thread, and its data window may start at any 16-bit offset. A 128-bit load writes two registers. Each thread runs one polyphase branch and computes its two outputs five samples apart in the two units from the same loads. A bundle reads registers as they were before it. The reference model schedules both loops with DMA and control overheads before the RTL.
     - ``test=workload`` (``bench_ops_per_cycle`` at least 2.8), ``test=ops``
   * - 4
     - The issue-stage budget of about 950 ps left out the 5% OCV. A packer of 25 levels in IS came to 895 ps in LVT against 828 ps at placement, about 130 ps short.
     - high
     - Readiness and rank move to PR and work from registered state, and IS does only the slot fill (about 14 levels). The packer is placed against the banks on one clock branch with them. The budget table is restated with OCV, and SLVT is used on the packer within the 35% share.
     - ``runs/first_placement.rst`` (placed timing at the slow corner with scan flops, clock gates, OCV and uncertainty)
   * - 5
     - A core reset 0.5 ns after the core raised the register-port acknowledge cleared it 2 to 3 ns later, within one ``cfg_clk`` period. Depending on phase the acknowledge was missed, seen during the reset, or the write was repeated, so no outcome could be specified.
     - high
     - The core-side handshake flops are reset from ``cfg_rst_n`` and never from ``rst_n``. The core starts no access while in reset, and an acknowledged access completes with its result before the reset clears the register.
     - ``test=core_reset`` (a core reset at each phase of a write and of a read, and an access in the first cycle after the reset)
   * - 6
     - With every input registered, a response channel released for one cycle only (``dma_rsp_ready`` high in one cycle) sent a beat twice, lost one, or had to drop valid every other cycle. The retire channel had the same fault.
     - medium
     - ``dma_rsp_ready`` and ``disp_retire_ready`` drive the load enables of their output registers in the same cycle, and their paths (about 520 ps, fanout 129 and 49) are in the timing budget.
     - ``test=dma`` and ``test=dispatch`` (ready toggled at random, every beat and retire message checked once and in order), ``runs/first_placement.rst`` (the two ready paths)
   * - 7
     - Choosing the thread count nearest 50,000 cells within 3 to 6 picked three threads once four threads passed about 53,000 cells, and three threads cannot run the four-thread workload. Growth per thread was 6,200 cells rather than 4,800, ``hv_mac`` about 6,000 rather than 4,500, and the 2,900 hold buffers at the SRAM inputs were not counted.
     - medium
     - ``THREADS`` is chosen within 4 to 6, the estimates are restated, and the specification restates the planned size if the count is still off. The cell ceiling stays at twice the estimate, because the requirements give cell counts as estimates, and the count against 50,000 is reported.
     - ``runs/first_synthesis.rst`` (first cell count and the chosen ``THREADS``)
   * - 8
     - A taken branch issued as a filler while a multiply-add of its own bundle waited, and the flush at its resolution removed the branch's own bundle.
     - high
     - Fetch stops at the branch, so resolution flushes nothing, and the bundle stays at the head until all its operations have issued.
     - ``test=control``
   * - 9
     - A bundle fetched behind a taken branch changed the hardware loop count.
     - high
     - The bundle fetched behind a ``BR`` or ``END`` is dropped, and the fetch state (PC and loop) returns to the state that followed the ``BR`` or ``END`` bundle.
     - ``test=control`` (an inner branch loop that ends one bundle before the loop end)
   * - 10
     - A register-port reset cleared the read-data hold before the port side entered reset, so the master could take zero or metastable read data.
     - high
     - The core-side handshake reset is ``cfg_rst_n`` taken from the output of its ``cfg_clk`` synchronizer and synchronized again into ``clk``.
     - ``test=cfg_reset``
   * - 11
     - A thread launched after a DMA write could read the local store before that write reached it.
     - high
     - A launch is held until every DMA write taken before it has reached its memory, as the interface states.
     - ``test=dma``
   * - 12
     - The delay register updated in E2, one cycle too late for a windowed operation of the same thread in the next cycle.
     - high
     - The delay register is written at the end of E1 and the accumulator at the end of E2.
     - ``test=ops``
   * - 13
     - The cycle model gave 2.45 operations per cycle on the workload: with eight registers and five-cycle results, the decimator's loads were read one bundle after they issued.
     - high
     - Results of ``LD``, ``LDW`` and ``SHUF`` are forwarded from E3 and WB and readable at *t*\ +3; ``MACD`` gets the N flag; the demodulator drops its carrier multiply.
     - ``test=workload`` (2.812), ``runs/throughput_model.rst``
   * - 14
     - In the review of that change, the Throughput section stated a per-pair time that did not agree with the unit occupancy it gave.
     - low
     - The section gives the per-pair time with four threads running.
     - document change
   * - 15
     - In the same review, the forwarding outputs of the units were missing from the port tables of the implementation document.
     - low
     - Rows added.
     - document change
   * - 16
     - In the same review, the path estimates predated the forwarding select in RD and the alignment in E2 of load/store; recomputed, RD is about 405 ps and the E2 lane select about 215 ps after the SRAM, within their placement budgets.
     - low
     - Estimates updated.
     - ``runs/first_placement.rst``

The forwarding change was reviewed in the same way as the plan, against the
requirements and the specification alone. It also found sound: two writes to
one register in flight in every order, ``LDW`` halves, a reader held by the
packer moving from E3 to WB to the bank, readers split from their writers
within a bundle, branches and ``END`` around forwarded values, both operands
reading one register, DMA holes in the load/store slot, and the five-cycle
bound of the requirements.

Cases worked through and found sound: the write and issue timing of *t*\ +5,
at most two writes per bank per cycle with split bundles, loads and stores in
order, the DMA address map and bank pairs, the wait bound of DMA against
load/store traffic, the alternation of fetch and DMA, the 48-bit launch fields
at six threads, scan entry and exit with gated chip enables and clock-gate test
enables, a register-port reset alone, the turned-macro outline of about 72 x
324 um with a 38 um channel and pins at 0.288 um pitch, the pin counts on both
edges, the RD, E1 and WB stages and the SRAM stages with a derated
clock-to-output, the room for hold buffers in the macro channels, and a static
drop of a few millivolts with M9 straps at 20 um pitch or less. The turned
macros were later found to have no legal pin access with the kit's
abstracts, and no macro is turned now (see Review of the instruction-bank
change).

Mutants that no run catches
---------------------------

The sign-off command's mutants check changes one bit of the RTL at a time and
counts a mutant as caught when a run of the testbench fails or hangs. Two
control mutants of its draw (sign-off command 1.6d, default seed, RTL of
commit ``fc1a978`` and of the bank change) change no port of the block. The testbench judges the
ports alone, so no run can catch them, and both stay listed as misses in the
open items.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Effect
     - Equivalence with the RTL
   * - ``running`` held at 1 in the ``head_valid`` term of thread 0 (``hv_thread``)
     - None. The queue count of a thread is cleared in every cycle in which the thread is not running and at the edge at which it stops, so a count above zero implies ``running``.
     - proved from a reset
   * - chip enable of local-store bank 3 held high (``hv_lsu``)
     - Bank 3 also reads in cycles that neither the load/store unit nor the DMA port gives it. Both use the read data of a bank only in the cycle after they have accessed it, so the extra reads cost power and change no port.
     - undecided after 23 minutes

For the thread mutant, ``hv_thread`` was synthesized with the change and with
every register kept. The equivalence checker proved that netlist equal to the
changed RTL and to the unchanged RTL, from a reset of four cycles with every
input free after it and with no unknown value of the RTL relaxed. A control
change that holds the count term of ``head_valid`` at 1 instead fails the same
proof and fails all twelve runs of the testbench in the simulator.

The sign-off command clears the thread mutant only when its own proof ends
within a fixed limit of 23 s of processor time. Alone on the machine that
proof takes 14 to 18 s, and with another sign-off or flow run beside it the
same proof passes the limit. The mutant then counts as a survivor and the
control figure reads 18 of 20 in place of 19 of 20. The draw is the same in
every run, so this mutant is the only difference. The release 1.0 runs show
it: the closing run, the release run and the clean-checkout ``make signoff``
gave 19 of 20, while the clean-checkout ``make ci``, whose mutants ran beside
its own placement flow and beside the release run, gave 18 of 20. No setting
of the command moves the limit, and ``-j`` does not make the result repeat.

For the bank mutant, the whole block was compared with bank 3 built as logic
from the project's simulation model of the macro and the other macros compared
at their pins. The checker found no relation between the registers of the two
designs within its budget, which is no proof. A trial check of every macro's
chip enable against the traffic at the ports, in which no macro may be enabled
while no thread runs and no DMA request is open, caught this mutant in all
twelve runs. It has to be bound into the macro models, however, and the
sign-off command's design check refuses a testbench that reaches inside the
design, so the check is not kept.

Release 1.3 changes the draw. The load/store unit now enables a bank only for
the reads that a load uses, so the RTL lines of the bank enables moved, and
the draw of the same seed no longer holds the bank mutant. The thread mutant
is still drawn; in the closing run of release 1.3 its proof did not end in
time, and it was that run's one control survivor (19 of 20). The SRAM clock
gates of release 1.3 bring enables whose faults change only power. A check
bound to each macro model, that the macro's clock rises exactly in the cycles
of its chip enable, catches a gate enable held at 1 or at 0, which the
testbench alone does not catch. It runs in an extra bench of four of the
testbench's runs, which the sign-off command accepts and uses for coverage
and mutants but not at a release, and ``make sram-clock-check-test`` shows it
failing on macros clocked in every cycle.

Review of the instruction-bank change
-------------------------------------

The review of the change that builds each instruction bank from two 256x64
macros, and of the floorplan, flow and checks changed with it, found the three
cases below. The documents and the floorplan check adopt every fix. The row
numbers continue those of the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The requirements plan six SRAM macros, and the changed plan stated eight as plain fact, with no reason in any document.
     - high
     - The block has six memories in eight macros. The specification states this departure once with its reason (section Memories): the kit's 256x128 macro does not fit the strip standing and has no legal pin access turned. This table and the README's target table give it too.
     - the README's target row for the macro count, and this row
   * - 18
     - The floorplan check required six macros, pins on the west edge, 256x64 macros east of 175.6 um and tops within 0.05 um of the die edge, so it failed on the changed floorplan. The east-most instruction macro had neither a die edge nor an 8 um neighbour on its pin side.
     - low
     - The floorplan document states the positions: the MY row at the west end with its pins east, the R0 row at the east end with its pins west, 8 um channels, and every top on the core's north edge. The floorplan check changes with the floorplan in the same commit.
     - the floorplan check, seen to fail on a macro turned by 90 degrees (``make own-checks-test``, and the bad case of ``make check-floorplan-test``)
   * - 19
     - With the core inset by one row, macros placed as before (top at 78.000 um) stood 0.240 um outside the core, 32 um\ :sup:`2` in all, which added 0.12 points to the starting utilization.
     - low
     - The core is inset by one row on the north and south edges (287 rows, 77.49 um), and the macro tops stand on the core's north edge at 77.760 um (origin y 35.760 um), for about 52.05% expected.
     - the starting utilization check on the floorplan database (52.08% in the closing run of release 1.1), and the ``gds:outline`` item of the view check

Review of the saturation change
-------------------------------

The change request of revision 1.5 (retire bit 3 becomes SAT) and its work
order were reviewed once against the requirements, the documents, the RTL and
the rehearsal record of release 1.4. The specification (interface document,
section Dispatch port, and the plan, section Saturation status) adopts every
fix below. Rows 20 to 24 are that review's five findings, and row 25 was found
by the revision's own reset bench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A ``MAC4`` whose accumulate clamps lane 0 in E2 (``lane_total[0]`` = 0x7ffe0001) writes the clamped lane through E3 unchanged, so taps on the E3 clamps alone give SAT 0. A ``MAC4`` that writes no register never reaches E3.
     - serious
     - E2 lane clamps count, qualified by ``e2_mac4``, registered per lane and taken with the registered accumulator write of E2 (``e2_mac`` and the thread).
     - ``test=ops`` (case ``sat_forms``: every lane up and down in form 0 and form 3, in both units)
   * - 21
     - A launch taken on the port and refused with status 2 to a running thread that has clamped would clear its flag if the clear used the port's take, and a model written from the same words would agree.
     - serious
     - The flag clears only on ``launched_now``, the registered start of a launch that is not refused.
     - ``test=dispatch`` (case ``sat_dispatch`` and the bench's own refusals: the later ``END`` message of the busy thread carries SAT 1)
   * - 22
     - A multiply-add in the bundle before an illegal bundle writes back at the end of *t*\ +5 and the status 1 message loads at the end of *t*\ +6, so a second register between clamp and flag misses it while every ``END`` case passes.
     - serious
     - The plan fixes one register between each clamp and the flag and works this case.
     - ``test=control`` (case ``sat_control``: clamps directly before an illegal bundle and in the ``END`` bundle), on the RTL and on the final netlist in the sign-off's gate-level simulation
   * - 23
     - The base's four-state reset bench leaves ``disp_retire_data`` unconnected, so it would pass with retire bit 3 unknown after reset on spare flops that have no reset pin.
     - medium
     - The reset bench checks bit 3 known from the release of reset on. From release 1.6 it is the four-state reset check of the final netlist.
     - ``make reset-xcheck`` in ``make signoff``, seen to fail on a netlist whose bit 3 is loaded from the refusal status, which has no reset (``make own-checks-test``)
   * - 24
     - A golden netlist synthesized before the patch is settled has no counterpart for a stage added on the spares, and a two-bit decode differs from the RTL's three-bit compare in the state ``wb_thread`` = 4.
     - medium
     - The plan fixes the stages and the three-bit compares first. The RTL patch, the ECO logic and the reference netlist were redone together when the E2 stage changed from a register per thread to a register per lane.
     - ``equiv`` and ``rtl`` of the sign-off (in revision 1.5, against the patched RTL resynthesized)
   * - 25
     - With no thread picked the message takes ``refusal_data``, whose bit 3 has no reset, so SAT is unknown after reset until the first refusal.
     - medium
     - In revision 1.5, bit 3 of the message with no thread picked is that of ``refusal_data`` only while ``refusal_valid`` is 1, which is 0 after reset, because dropping the bit left a cell of the routed base that the reference netlist did not have. From release 1.6 the held refusal has no bit 3 and a refusal carries the constant 0.
     - the four-state reset check in ``make signoff``

Review of the next full build
-----------------------------

Release 1.6 folds the saturation status into the RTL, freezes the RTL again
and fixes the outline again from the frozen netlist at 52% starting
utilization. One review read the requirements, the plan, the changed limits,
the records of release 1.5 and the outline, floorplan, spare and utilization
scripts, and worked the cases below from the figures of release 1.4. The
floorplan document, the scripts and their checks adopt every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - A macro's M4 pins lie at 0.060 + *k* x 0.048 um above its south edge and the M4 tracks at 0.012 + *m* x 0.048 um, so a macro whose top stands on the core edge has its pins on the tracks only at 279 or 287 rows. The 1.6 netlist gives about 284 rows, and macro placement stops.
     - serious
     - Each macro's south edge stands on the highest multiple of 0.048 um that keeps its top inside the core, less than one pitch below the core edge.
     - the floorplan check (items ``macro_track`` and ``macro_top``) on the 1.6 floorplan, every macro on the tracks with its top 0.024 um below the core edge in run c16, and seen to fail on a local-store macro 0.024 um off the tracks (``make own-checks-test``)
   * - 27
     - Spare tile rows counted from the core's south edge put the highest row of clusters into the macros' 6 um keep-out at about 284 rows, so about 11 clusters under both macro rows are refused and registers under the instruction banks lie about 50 um from a complete cluster.
     - serious
     - The spare tile rows are laid out from the macros' south edge downwards, and the spare plan runs on a trial placement of the 1.6 outline before the outline is frozen.
     - ``make spares`` on the 1.6 final layout (run c16: 81 clusters, share 1.36%, reach 28.7 um against 30 um), and the trial placements in ``runs/closure_1.6.rst``
   * - 28
     - The 1.6 limits (die 26,000 to 27,200 um\ :sup:`2`, the patched bench and images) differ from those that releases 1.4 and 1.5 were signed off under, so a run of their commits against the 1.6 limits fails.
     - medium
     - Releases 1.4 and 1.5 stand on their recorded closing and release runs and rebuild from their release commits with their own committed limits. A later metal-only ECO on their silicon would need its own set of limits.
     - the release notes of 1.6 (``runs/release_1.6.rst``)
   * - 29
     - The outline counted taps over full-width rows (about 74 um\ :sup:`2`) while the tap step places about 56 um\ :sup:`2` beside the macros, and it could count the spare area of 1.4 while 1.6 places another number of clusters. With rounding the figure could land outside one snapping step of 52%.
     - medium
     - The outline counts taps as the tap step places them and the spares of the trial spare plan, and its predicted starting figure is compared with the utilization check before the die is set.
     - the utilization check on the 1.6 closing run (run c16: 52.04% with the spares against 52.03% predicted, within the 0.18 points of one snapping step)
   * - 30
     - The default four-state reset bench leaves ``disp_retire_data`` unconnected, and the bench that checks bit 3 ran only in the revision's targets, which leave with the revision. The revision's RTL patch would also fail in CI on RTL that already holds it.
     - medium
     - The bench that checks bit 3 is the default four-state check of ``make signoff``, with its bad-input case, and the revision's configuration and patches leave the tree.
     - the four-state reset check in ``make signoff`` (run c16: bit 3 known for 200 cycles after reset), and ``.ci/run``

Review of the 1.0 GHz speed grade
---------------------------------

Release 1.7 closes one layout at 1.0 GHz and signs it off under the 900 MHz
and the 1.0 GHz limits. One review read the requirements, the plan, both
limits files, the 1.6 records, the sign-off and design configurations, the
constraints, the bench's clock, the multiply-add RTL and the sign-off
command's manual, and worked the cases below. The flow, the configurations
and the project's own checks adopt every fix. Rows 31 to 35 hold the
review's findings 21 to 25.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The flow's stage reports are at 1.0 ns while the own checks read the 900 MHz sign-off report, so global route against sign-off can pass for at most one grade (the 900 MHz item reads about -130 ps on a build that meets every target), and the view check's functional item and the stage table mix clocks the same way.
     - serious
     - The clock-dependent own checks (stage margins, global route against sign-off, view check, power breakdown) run once per grade with that grade's constraints and sign-off report; the saved stage databases are timed again with each grade's constraints (``make stage-timing``), and each report carries the period it was made with.
     - ``make grade-checks`` for both grades in ``make signoff``, and ``make grade-checks-test``: each check of the 900 MHz grade fails on the 1.0 GHz grade's reports (closing run c17, ``runs/closure_1.7.rst``)
   * - 32
     - With the rehearsal judged only under the 1.0 GHz limits, a missed fast grade would fail the rehearsal and stop ``make signoff``, so the 900 MHz grade could never pass in the fallback, and no configuration would judge a metal-only change against the bin that ships.
     - serious
     - A rehearsal configuration per grade (``signoff/hauyne_vpu_eco.toml``, ``signoff/hauyne_vpu_eco_1ghz.toml``), both run by ``make signoff``.
     - both rehearsal sign-offs of the closing run c17
   * - 33
     - A 57.8 mW limit at 1.0 GHz (the whole 52.0 mW scaled with the clock) never binds when both grades are judged, and alone lets 900 MHz power reach 54.4 mW, because 24 mW of the sign-off figure is fixed macro power.
     - medium
     - The 1.0 GHz limit is 55.1 mW (24 mW fixed, 28 mW scaled); 20.6 mW outside the macros.
     - the ``power_mw`` goal of both configurations and the power breakdown of each grade in the closing run c17
   * - 34
     - The sign-off command gives every bench run the design description's period (1.111 ns), the power workload too, and the power check wants the clock within 1% of the mode's period, so the 1.0 GHz power run would fail; the activity script and the power breakdown also held the 900 MHz period.
     - medium
     - The design description keeps 1.111 ns; the 1.0 GHz configurations run the workload with ``+period_ns=1.0`` (``[power] workload``), which the bench takes first; the power breakdown runs per grade and refuses a sign-off run of another period.
     - the ``power`` check of the 1.0 GHz configuration (trial t17b and closing run c17), and the power breakdown of each grade
   * - 35
     - The 105 ps to find came from the stage WNS, while the path script read the accumulate paths 112 to 113 ps short at 1.0 ns; SLVT is 15 to 19% faster than LVT, the scan flops cannot change Vt, and the four-lane accumulate has no work independent of the accumulator, so Vt alone cannot close it.
     - medium
     - The disagreement between the path script and the stage reports is explained first and one timing set-up serves both; the step targets come from the path table; the RTL step names what can move.
     - ``runs/speed_trial_1.7.rst``: the causes of the disagreement, and the per-group paths of the trial at 1.0 ns, which needed no step (accumulate loops +66.3 and +65.4 ps at global routing against 45 ps, with the netlist mapped for 1.0 ns)

Not worked by the review and not by the project: SRAM clock skew between F1
and F2 beyond the sign-off's own timing, synchronizer MTBF at 1.0 GHz,
at-speed test for binning, and congestion of placement regions (no region was
used).

Review of the compact derivative
--------------------------------

Release 1.8 adds a derivative of the block in an outline of 1:2 with six
macros, one per memory, built and signed off beside the strip of release
1.7. One review read the requirements, the plan's section on the derivative,
the four limits files, the outline, macro placement and floorplan scripts,
the layer-RC fit and the bench's SRAM clock check, and worked the cases
below. Rows 36 to 39 hold the review's findings 26 to 29.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The outline model adds every macro's width and an 8 um channel into one row at each end, 6 x 24.72 + 100 = 248.3 um at least, against the 229.8 um that 1:2 gives, so the outline script stops before a die is set. Its tap count takes a 95.5 um middle piece for about 145 um, and the macro placement and the floorplan check put every top on the core's north edge, so the lower local-store pair can be neither placed nor passed.
     - serious
     - The outline model, the macro placement and the floorplan check work on macro groups: columns from the die edge inwards, each a stack from north to south, a lower macro's south edge on the M4 track grid at least a halo and a channel below the macro above. The tap model cuts each row at every macro halo it meets. With one macro per column the strip's figures are unchanged.
     - the strip rebuilt with the changed scripts (run s18): synthesis netlist, placed DEF, outline report and final DEF identical to run c17's; the derivative's outline predicted at 52.02% and measured by the utilization check; the floorplan check on the derivative (every group and stack item passes)
   * - 37
     - The derivative's limits bound only the die area, 26,000 to 28,000 um\ :sup:`2`, so the strip's own die (345.600 x 76.950 um, 1:4.49) or a 252.5 x 105.2 um die (1:2.4) gives SIGNOFF PASS against the derivative's targets.
     - serious
     - Every limits file holds an aspect goal on die width over height: 1.96 to 2.04 for the derivative, 4.41 to 4.59 for the strip.
     - the aspect goal of all six sign-off configurations in the closing run; ``make check-floorplan-compact-test``, in which the derivative's floorplan check fails on the strip's placed layout (aspect, macro count, stacks, channels and pin spans)
   * - 38
     - One pre-route layer-RC fit, made on a strip run, would feed both flows. The strip's M5 capacitance error is -4.9% against 5%, with a standard error of 0.33 points, and the 1:2 outline routes more of its length north and south over the tall macros, so one standard error fails the requirement. Refitting the shared file would move the strip's repairs and break its exact rebuild.
     - minor
     - The derivative's flow names a layer-RC file of its own (``flow/generated/layer_rc_compact.tcl``), fitted from a derivative run. The strip keeps its file.
     - the derivative's RC correlation record per layer (``runs/compact_rc_correlation.rst``) in the closing run
   * - 39
     - The derivative's ``fakeram_256x128`` model and the binding of the SRAM clock check to it are bench files outside the locked bench. If the binding were left out of the derivative's bench, the two instruction-bank macros would never be checked and nothing would fail.
     - minor
     - Both files are written by the bench's author (``tb/models/fakeram_256x128.v``, ``tb/compact/hv_tb_sram_clocks_256x128.sv``). The SRAM clock check's bad-input test gains an ungated 256x128 macro on the derivative's bench, which must fail.
     - ``make sram-clock-check-test`` with the 256x128 case, in ``.ci/run``

Review of release 1.9
---------------------

Release 1.9 rehearses a metal-only round on the derivative's routed base.
One finding on the frozen RTL came with the release's scope and is held in
row 40, and a reading of the derivative's first trial round gave row 41.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The derivative's instruction-bank wrapper (``rtl/compact/hv_sram_256x128.sv``) opens with a three-line summary of itself, which no other RTL file carries.
     - minor
     - The summary is replaced by a one-line label. The RTL is frozen, so the change is to the comment alone and the netlist must stay the same.
     - the derivative's synthesized netlist made again from the changed file, byte for byte that of c18; the closing run c19 (its DEF against c18's)
   * - 41
     - On the derivative's base the first trial round of its rehearsal patch rerouted the 30 nets of the patch and moved short pieces of five neighbouring nets as well, which the round reported but accepted, while a metal-only round is to reroute the patch's nets and no other.
     - serious
     - A metal-only round holds every other net's wires fixed for the router and fails if any other wire changed. The strip's rehearsal round then routes 25 of its 30 nets a little differently from c18, with the same cells.
     - the rounds of both products in the closing run (0 other nets changed); the bad case ``neighbours`` of ``make eco-round-test`` on both bases, spare inputs of twelve clusters tied to nets 60 um away with the other wires left movable, which must fail
   * - 42
     - A launch taken in the cycle of a DMA write, or in the next one, waited in the launch queue while writes were pending and was judged busy or idle only when it left the queue. A second launch to a running thread was therefore started once the stream ended, and two launches of one idle thread in consecutive cycles both ran.
     - serious
     - Start or refusal is decided as the launch enters the block, from the thread's state and any launch queued to start on that thread, and stored with the queued launch. Only the start waits for the writes.
     - ``test=dispatch`` (a second launch of a running thread, and two launches of one idle thread, each taken with the first write of a stream of 150; the first is refused with status 2 and the second pair gives one run and one refusal)
   * - 43
     - The RC correlation, its record and the fit of the pre-route layer RC read the router's extraction of the final layout, while the block is signed off on the sign-off command's own extraction, whose capacitance is about 9% lower per net.
     - serious
     - The correlation, the record and the fit read the sign-off command's extraction at the flow's grade, and the layer RC of both products is fitted on it.
     - the own check ``rc_correlation`` and ``runs/rc_correlation.rst`` (strip), ``runs/compact_rc_correlation.rst`` (derivative) of the closing run
