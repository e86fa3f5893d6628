Hauyne-VPU implementation
=========================

The RTL is SystemVerilog, one module per file under ``rtl/``, with the shared
constants in ``hv_pkg``. Every flop is reset synchronously or not at all.
``rst_n`` on a module port is the synchronized core reset, active low.
Thread numbers are three bits wide for every ``THREADS``.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``hauyne_vpu``
     - top
     - edge of the block, reset synchronizers, macros, wiring
   * - ``hv_fetch``
     - ``u_fetch0``, ``u_fetch1``
     - arbiter of one instruction bank between its threads and the DMA port
   * - ``hv_thread``
     - ``gen_thread[t].u_thread``
     - fetch state, loop, two-entry queue with predecode, scoreboard, state
   * - ``hv_packer``
     - ``u_packer``
     - readiness, rotating rank, slot fill, issue word
   * - ``hv_regbank``
     - ``gen_bank[t].u_regbank``
     - eight 64-bit registers with per-register clock gates, four read and two write ports
   * - ``hv_operand_xbar``
     - ``u_xbar``
     - seven unit operands, each selected from ``THREADS`` x 4 read ports
   * - ``hv_mac``
     - ``u_mac0``, ``u_mac1``
     - four 16x16 multipliers, per-thread accumulator and delay register
   * - ``hv_shuffle``
     - ``u_shuffle``
     - lane permute, branch resolution
   * - ``hv_lsu``
     - ``u_lsu``
     - address registers, local-store banks and their arbitration with the DMA port
   * - ``hv_dma_port``
     - ``u_dma``
     - request decode, a register stage near each memory, read response buffer
   * - ``hv_dispatch``
     - ``u_dispatch``
     - launch decode, retire messages
   * - ``hv_cfg_port``
     - ``u_cfg_port``
     - register-port handshake across ``cfg_clk`` and ``clk``
   * - ``hv_cfg_regs``
     - ``u_cfg_regs``
     - control, status and performance counters
   * - ``hv_sram_256x128``
     - ``u_imem0``, ``u_imem1``
     - instruction bank wrapper around two ``fakeram_256x64`` side by side, bits 63:0 in ``u_ram_low`` and bits 127:64 in ``u_ram_high``, with shared address, write and chip enables
   * - ``hv_sram_256x64``
     - ``u_lmem0`` to ``u_lmem3``
     - local-store bank wrapper around ``fakeram_256x64`` (``u_ram``)
   * - ``hv_clock_gate``
     - in ``hv_regbank``, ``hv_thread``, ``hv_mac``, ``hv_dma_port`` and the SRAM wrappers
     - ``ICGx1_ASAP7_75t_L`` with ``scan_en`` on its test enable
   * - ``hv_sync``
     - register-port handshake
     - two-flop synchronizer with a synchronous clear
   * - ``hv_reset_sync``
     - three in the top
     - two-flop reset synchronizer

Issue word
----------

The packer registers the issue word at the end of IS. It is the only link
from the issue side (fetch, threads, packer) to the execution side (banks,
operand network, units). Slot *s* carries:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``iw_valid[s]``
     - 1
     - an operation issues in slot *s*
   * - ``iw_thread[s]``
     - 3
     - its thread
   * - ``iw_op[s]``
     - 32
     - the operation as encoded
   * - ``iw_rport_a[s]``
     - 2
     - read port of operand a (ra)
   * - ``iw_rport_b[s]``
     - 2
     - read port of operand b (rb, or rs in slot 3)
   * - ``iw_wport[s]``
     - 1
     - write port of rd; ``LDW`` writes rd+1 on the other port
   * - ``iw_fwd_a[s]``, ``iw_fwd_b[s]``
     - 3 each
     - source of operand a and b: 0 bank port, 1 and 2 load/store E3 (first, second register), 3 and 4 load/store WB (first, second), 5 shuffle E3, 6 shuffle WB

Bank *t* gets ``iw_rsel[t][p]`` (3 bits, *p* = 0 to 3), the register that its
port *p* reads. It is the port map of thread *t*'s head bundle, registered
with the issue word. The packer also gives ``ops_count`` (0 to 4), the number
of counted operations in the issue word.

The execution side reads the banks in RD. Operand a of slot *s* is port
``iw_rport_a[s]`` of bank ``iw_thread[s]`` when ``iw_fwd_a[s]`` is 0, and
otherwise the forwarded value that the code names, and likewise for operand
b. The forwarded values are registers: ``fwd_e3_data`` and ``fwd_e3_data2``
of ``hv_lsu``, ``fwd_e3_data`` of ``hv_shuffle``, and the ``wb_data`` and
``wb_data2`` outputs of the two units. ``hv_operand_xbar`` takes them as
``fwd_data[5:0]`` in the order of the codes 1 to 6 and the codes as
``op_fwd[6:0]``, and applies the choice as the last level before the unit
input registers. The
seven operands (a and b of slots 0 to 2, b of slot 3) are registered at the
inputs of the units at the end of RD. Each unit registers its result at the
end of E3, and the bank named by its thread writes it in WB through write
port ``iw_wport``.

Unit ports
----------

``hv_mac``, ``hv_shuffle`` and ``hv_lsu`` share the same RD-side inputs and
WB-side outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rd_valid``
     - in
     - 1
     - the slot's operation is in RD
   * - ``rd_thread``
     - in
     - 3
     - its thread
   * - ``rd_op``
     - in
     - 32
     - the operation
   * - ``rd_wport``
     - in
     - 1
     - its write port
   * - ``rd_opa``, ``rd_opb``
     - in
     - 64 each
     - operands from the operand network (``hv_lsu`` has ``rd_opb`` only, the store data)
   * - ``wb_valid``
     - out
     - 1
     - a register write in WB
   * - ``wb_thread``, ``wb_reg``, ``wb_port``
     - out
     - 3, 3, 1
     - where it goes
   * - ``wb_data``
     - out
     - 64
     - the value
   * - ``wb_valid2``, ``wb_reg2``, ``wb_port2``, ``wb_data2``
     - out
     - 1, 3, 1, 64
     - ``hv_lsu`` only: the second register of ``LDW``
   * - ``fwd_e3_data``
     - out
     - 64
     - ``hv_lsu`` and ``hv_shuffle``: the value of the operation in E3, for forwarding
   * - ``fwd_e3_data2``
     - out
     - 64
     - ``hv_lsu`` only: the second value of an ``LDW`` in E3

``hv_shuffle`` also drives ``br_valid``, ``br_thread``, ``br_taken`` and
``br_target`` (8 bits) from a register loaded at the end of E1, so a branch
issued in cycle *t* is seen by its thread in cycle *t*\ +3.

``hv_lsu`` also has:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``launch_valid``, ``launch_thread``, ``launch_arg``
     - in
     - 1, 3, 32
     - a launch sets ``a0`` and ``a1`` of the thread
   * - ``lm_ce[b]``, ``lm_we[b]``, ``lm_addr[b]``, ``lm_wdata[b]``
     - out
     - 1, 1, 8, 64
     - pins of local-store bank *b*, driven in the cycle of the access
   * - ``lm_rdata[b]``
     - in
     - 64
     - read data of bank *b*, in the cycle after the access
   * - ``dma_ls_req``, ``dma_ls_write``, ``dma_ls_pair``, ``dma_ls_row``, ``dma_ls_wdata``
     - in
     - 1, 1, 1, 8, 128
     - DMA beat for banks 2 *pair* and 2 *pair* + 1 at one row; the low half goes to the even bank
   * - ``dma_ls_grant``
     - out
     - 1
     - the beat takes the banks in this cycle; read data follows in the next
   * - ``ls_hold``
     - out
     - 1
     - a one-cycle request to the packer to leave the load/store slot empty, raised when the DMA beat has waited four cycles

Fetch and DMA
-------------

Each ``hv_fetch`` drives the pins of its instruction bank. The DMA port
offers it ``im_req`` (per bank), ``im_write``, ``im_row`` (8 bits) and
``im_wdata`` (128 bits), and it answers ``im_grant`` (per bank) in the cycle
in which the DMA takes the bank. Read data appears on the bank's output in
the next cycle, and the DMA port takes it from there. ``dma_writes_pending``
from the DMA port is high while any write that it has taken has not reached
its memory.

Dispatch, threads and registers
-------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``thread_state[t]``
     - threads
     - dispatch, registers
     - idle, running or retiring (2 bits)
   * - ``launch_valid``, ``launch_thread``, ``launch_pc``, ``launch_arg``
     - dispatch
     - threads, load/store
     - start an idle thread (one-cycle pulse)
   * - ``retire_req[t]``, ``retire_status[t]``, ``retire_pc[t]``
     - threads
     - dispatch
     - thread *t* has a retire message ready, held until taken
   * - ``retire_taken[t]``
     - dispatch
     - threads
     - the message of thread *t* was taken at the port; the thread becomes idle
   * - ``thread_error[t]``
     - threads
     - registers
     - one-cycle pulse when thread *t* ends on an illegal bundle
   * - ``launch_refused``
     - dispatch
     - registers
     - one-cycle pulse when a launch is refused
   * - ``ops_count``
     - packer
     - registers
     - counted operations in the issue word
   * - ``reg_access``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - register port
     - registers
     - one access, read data in the same cycle

The dispatch port loads a thread's retire message into its output register
at most once, and the thread stays retiring until ``retire_taken``.

A launch is judged in the cycle after the port takes it, against
``thread_state`` and any launch already queued to start on the same thread,
and the decision is stored with it in the two-entry launch queue. The launch
at the head of the queue waits while ``dma_writes_pending`` is high, whether
it starts or is refused.

Resets
------

``hv_reset_sync`` makes three resets in the top: ``core_rst_n`` from
``rst_n`` in ``clk``, ``cfg_side_rst_n`` from ``cfg_rst_n`` in ``cfg_clk``,
and ``cfg_core_rst_n`` from ``cfg_side_rst_n`` in ``clk``. The last one
resets the core-side handshake flops of ``hv_cfg_port``, which also sees
``core_rst_n`` so that it starts no access while the core is in reset.

Technology set-up
-----------------

The flow takes the ASAP7 kit as it is installed with the flow, through
``flow/tech_setup.py``. The script reads the kit, removes cells and tightens
rules, and writes the result to ``flow/generated``. It never adds a cell, a
layer or a looser value, and it stops with an error when a dont-use pattern
matches no cell, when a named kit file is missing, or when the routing layers
would reach above the specification's top layer or outside the platform's
range.

.. list-table::
   :header-rows: 1

   * - Input
     - Read for
   * - technology LEF (``asap7_tech_1x_201209.lef``)
     - the order of the routing layers
   * - cell LEFs of LVT, RVT and SLVT (``asap7sc7p5t_28_*_1x_220121a.lef``)
     - the cell views passed to the flow
   * - NLDM Liberty of each Vt at SS, TT and FF, as named by the platform's settings
     - the cells of each Vt (from SS) and the libraries of each corner
   * - the platform's own settings (``config.mk`` of the ASAP7 platform)
     - its dont-use patterns and its routing-layer range (M2 to M7)
   * - ``fakeram`` LEF and Liberty of each macro in the design description
     - the macro views, as installed
   * - the block's own inputs
     - the macro list of the design description, the block's dont-use file and the top routing layer of the sign-off limits

LVT is the base Vt. Every cell that matches one of the patterns below is
barred from synthesis and from the repairs of the flow. Of the 606 cells in
the three Vts, 285 are barred and 321 are left.

.. list-table::
   :header-rows: 1

   * - Cells
     - Set by
     - Reason
   * - fractional drives (``*xp*``, ``*x1p*``), scan flops (``SDF*``), clock gates (``ICG*``)
     - platform
     - the platform's own list
   * - ``DFFHQx4_*``
     - node
     - Q output and no scan twin, so the scan swap would invert the register
   * - ``DFFASRHQN*``
     - node
     - asynchronous set and clear, which no scan flop of the kit has
   * - ``DFFHQN*`` in RVT and SLVT
     - node
     - flops are synthesized in the base Vt
   * - ``DFFLQ*``
     - block
     - falling-edge flops, none in the design
   * - ``DHL*``, ``DLL*``
     - block
     - latches, none in the design

The scan flops and clock gates still reach the layout. The scan swap of the
floorplan step puts in ``SDFH`` flops, and the clock gates are instances in
the RTL. The block's own entries are kept in ``flow/block_dont_use.txt``, one
pattern and its reason per line.

Signals route on M2 to M7, the platform's range, which lies within the
specification's top routing layer (M7). Cell and net delays are derated by
5% (early 0.95, late 1.05). The SRAM macros have only a typical Liberty
model, which is used at every corner, so their cell delays take twice the
derate (early 0.90, late 1.10). The constraints of both modes read the
derates.

.. list-table::
   :header-rows: 1

   * - Generated file
     - Contents
   * - ``cells_lvt.txt``, ``cells_rvt.txt``, ``cells_slvt.txt``
     - the usable cells of each Vt
   * - ``dont_use.txt``
     - every barred cell with its reason
   * - ``derates.sdc``
     - the timing derates
   * - ``tech.mk``
     - Vt set, Liberty by corner, LEFs, macro views, dont-use list and routing layers, read by the Makefile and passed to the flow

Every generated file begins with a line that names the script and the
command. ``make tech`` writes a fresh set-up into the build folder and fails
if it differs from the copy in ``flow/generated``. ``make tech-update``
copies the fresh set-up over that copy, which is reviewed and committed with
the change that caused it. The fresh set-up is remade whenever the script,
the sign-off limits, the design description, the block's dont-use file or a
generated file changes.

The flow's settings are split between the node and the block.
``flow/node.mk`` holds those of the node: the platform and its Liberty
corner, the Vt set, the macro views and routing layers from the set-up, the
tap cells and their distance, and the via cut pitches and cut rows of the
power grid that the rule deck dictates. For the stages after placement it
adds, in ``flow/node_closure.mk``, the slow and fast corners, the pre-route
layer RC, the hold, slew and load margins of the repairs, and the
supply-layer resistance of the final report. Only ``flow/closure.mk``
includes that file, because the floorplan and placement read the same
variables and run without them. ``flow/config.mk`` includes ``flow/node.mk``
first and holds the
block's settings up to placement: names, netlist and constraints, outline,
pins, macro keep-out, the straps and pitches of the power grid, density,
scan chains and the placed checks. ``flow/closure.mk`` holds the block's
settings after placement: the stage margins, the clock tree, the
global-route adjustment and the route and report scripts. The placement
margin and the placement repair (``flow/place_repair.tcl``, the placement
step's post hook) sit in ``flow/config.mk``, because the repair ends the
placement stage, so that the saved placement database is the repaired one.

Speed grades and timing set-up
------------------------------

From release 1.7 the flow closes the layout at the 1.0 GHz grade's clock
(``SDC_FILE`` is ``constraints/func_1ghz.sdc``, and ``FLOW_GRADE`` in the
Makefile names the grade), and synthesis maps for it too. Each grade has
its functional constraints, which set the period of ``clk`` and source the
common ``constraints/func_common.tcl``, its sign-off configuration
(``signoff/hauyne_vpu.toml`` at 900 MHz, ``signoff/hauyne_vpu_1ghz.toml`` at
1.0 GHz) with its locked limits, and a rehearsal configuration
(``signoff/hauyne_vpu_eco.toml``, ``signoff/hauyne_vpu_eco_1ghz.toml``). Both
judge the same build.

Vt use follows from the clock: synthesis reads all three Vts with LVT first,
so flops, clock buffers and most logic are LVT and RVT, and synthesis and the
repairs take SLVT where a path needs it. Flops stay in the base Vt. No step
swaps Vt on its own; the share is measured by ``scripts/slvt_share.py``, by
unit too, against the 35% limit.

Every saved stage database is timed again by ``flow/stage_timing.tcl`` in
one set-up, ``flow/timing_setup.tcl``, which the path script
(``flow/macro_paths.tcl``) sources too. It loads the slow and fast corners
and the calibrated layer RC, estimates the wires as the stage has them (from
the placement, from the global routes that the router wrote at its step,
since the database keeps only the guides, or from the final extraction), and
reads the grade's constraints once the wires stand, so that the port budgets
count from the register whose clock arrives nearest the mean on those wires.
``make stage-timing`` writes ``reports/grade_900`` and ``reports/grade_1ghz``
of the run, and the clock-dependent own checks of each grade read only
those (``make grade-checks GRADE=...``). The trial that led to this set-up
is ``runs/speed_trial_1.7.rst``.

A new block type on this node takes ``flow/node.mk``,
``flow/node_closure.mk`` and ``flow/tech_setup.py`` as they are. It brings its own ``config.mk`` and
``closure.mk``, its design description with its macro list, its dont-use
file and its sign-off limits. The tap script reads the macro keep-out and
the shortest row piece from the block's settings.

Make targets
------------

The test command is ``make ci``. For both products it runs the sign-off
command's function checks (testbench runs, coverage and mutants) and its
lock and design checks under every configuration, and the flow through
placement with its checks: constraints, equivalence of the placed netlist
with the RTL, the early sign-off run on the placed DEF under each grade, and
the floorplan and scan target check. It also runs the model's tests, the
check that the SRAM clock assertion fails on ungated macro clocks (the
strip's wrappers and the derivative's 256x128 wrapper on its own bench), the
derivative's floorplan check on the strip's placed layout, where it must
fail, and the targeted mutants of the saturation flag (``make
flag-mutants``).

Every target works on the strip by default and on the derivative with
``PRODUCT=compact`` (build folder ``build/compact``), for example ``make
PRODUCT=compact layout`` for the derivative's layout to GDS. ``make
signoff`` and ``make views`` do both products.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make synth``
     - synthesized netlist
   * - ``make floorplan``, ``make place``
     - floorplan with macros, pins, taps, grid and scan flops; placed and stitched design
   * - ``make place-check``, ``make equiv``, ``make early``, ``make check-floorplan``
     - placed checks
   * - ``make pin-access``
     - routing trial of the macro nets alone on the placed database
   * - ``make macro-paths``
     - worst path of each group (fetch and DMA at the instruction banks, local-store address and DMA read, each multiply-add unit and its accumulate loop, the packer's issue word, the operand network, each port group) with its cell and wire delay, the units' spans and the hold at the banks' inputs, at placement, clock tree and global route, in the set-up of the stage reports
   * - ``make stage-timing``, ``make grade-checks GRADE=900|1ghz``
     - the saved placement, clock-tree, global-route and final databases timed again with each grade's constraints (``reports/grade_GRADE``); the clock-dependent own checks of one grade: stage margins, global route against sign-off, power breakdown, view check
   * - ``make cts``, ``make grt``, ``make route``, ``make eco``, ``make gds``
     - clock tree, global and detailed routing, the ECO stage on the routed database, GDS and the floorplan and layout pictures
   * - ``make products-image``
     - both products' final layouts side by side at one scale, without wires (``reports/products.png`` of the strip's build folder; the README's picture)
   * - ``make views``, ``make check-views GRADE=900|1ghz``
     - hand-off views of both products (``build/views``, ``build/compact/views``): GDS, LEF, Liberty per grade and corner, netlist, SPEF (the sign-off command's extraction), SDC per grade and mode; their check against the layout and one grade's sign-off run
   * - ``make signoff``, ``make PRODUCT=compact signoff-product``
     - both products' layouts side by side, then for each product the sign-off command over every check under each grade's configuration, the views, the project's own checks (those that depend on the clock once per grade), the floorplan and scan check, the count of cells by origin, the hold buffers by class, the spare check, and the product's metal-only ECO rehearsal with its sign-off under each grade and the round's bad patches; the second for the derivative alone
   * - ``make congestion-map``
     - usage of each tile and layer by the saved global routes, and a heat map
   * - ``make records``, ``make layer-rc``, ``make cell-origins``, ``make hold-buffers``
     - the RC correlation and stage-margin records of a run (one per grade), the pre-route layer RC fit, the count of cells by origin, the hold buffers by the class of path they serve
   * - ``make rc-split``
     - the pre-route resistance error of one layer's nets taken apart by layer and via layer
   * - ``make activity``, ``make power-breakdown``, ``make lsu-nets``
     - switching activity of the workload in the RTL, the sign-off power by unit and class, the wire, power and timing of the nets between the load/store unit and the local store
   * - ``make scan-links``, ``make sram-clock-check-test``
     - hold at every scan link against the clock tree at a stage, the SRAM clock check on ungated macro clocks
   * - ``make eco-patch-rehearsal``, ``make eco-round ECO=NAME``, ``make eco-round-test``, ``make eco-rehearsal``
     - the product's rehearsal patch picked on its base (``eco/rehearsal.patch``; ``eco/compact_rehearsal.patch`` with ``PRODUCT=compact``), a metal-only ECO round on the routed base (*Hauyne-VPU integration notes*, section ECO rounds), the round on bad patches (on both products' bases from the strip's make), and the product's rehearsal round with its sign-off under each grade and the bad patches (in ``make signoff``)
   * - ``make eco-revision ECO=NAME``, ``make eco-signoff ECO=NAME``
     - a functional revision on the routed base: its sources, reference netlist, round and views, then its sign-off, netlist checks, view check and comparison with the base (*Hauyne-VPU integration notes*, section Revisions)
   * - ``make eco-taps``, ``make eco-spare-fit``, ``make eco-patch``, ``make eco-checks-test``
     - the search for the nets a change taps, the fit of its logic onto the spares, its patch, and its checks on inputs where they must fail
   * - ``make spares``, ``make sram-clocks``
     - the spare cells of the final layout against their plan, the SRAM clock check on the final netlist (both in ``make signoff``)
   * - ``make own-checks-test``, ``make flag-mutants-test``
     - every own check on a bad copy of its input, where it must fail, the spare check, the netlist SRAM clock check, the four-state reset check with an unreset bit 3 and the floorplan check with a macro off the M4 tracks among them, and each clock-dependent check of the 900 MHz grade on the 1.0 GHz grade's reports (``make grade-checks-test``); the flag's mutant run on a comment edit
   * - ``make lef-compare LEF_BEFORE=FILE``
     - the abstract against another release's, by size and pin group
   * - ``make tech``, ``make tech-update``
     - technology set-up from the installed kit, compared with or copied to ``flow/generated``
   * - ``make ci``
     - the test command, above

``build/`` holds every built file and is not committed.

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - specification (``plan.rst``), interface, implementation, assembly language, floorplan, design review, integration notes
   * - ``rtl/``
     - SystemVerilog, one module per file; ``rtl/compact/`` holds the derivative's instruction-bank wrapper
   * - ``eco/``
     - patches of ECO rounds (each product's rehearsal), and for a revision its RTL and bench patches, its logic, port map and tap targets
   * - ``model/``
     - assembler, instruction-level and cycle models, case and workload generators
   * - ``tb/``, ``tests/``
     - testbench, SRAM and clock-gate simulation models, the derivative's SRAM clock binding (``tb/compact/``), test programs and generated cases, model tests
   * - ``constraints/``
     - SDC for the func mode of each speed grade (with their common part) and the shift mode; the derivative's in ``constraints/compact/`` add its macro derates
   * - ``flow/``
     - technology set-up, flow settings and scripts by stage
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``
     - sign-off configuration, locked limits, open items
   * - ``runs/``
     - table of runs and the records of runs that decided something
   * - ``tools/``
     - everything that names the flow's tools
