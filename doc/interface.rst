Hauyne-VPU interface
====================

The cluster has three links: a 128-bit valid/ready DMA port toward the
cluster's interconnect tile on the north edge, a 48-bit valid/ready dispatch
port toward the cluster's RV32 control core on the south edge, and a
request/acknowledge register port on its own clock, also on the south edge.
Every input is registered at the block edge except ``dma_rsp_ready`` and
``disp_retire_ready``, and every output comes from a flop.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz or 1.0 GHz by speed grade (the same die in two bins)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``dma_req_valid``
     - in
     - 1
     - ``clk``
     - DMA request valid
   * - ``dma_req_ready``
     - out
     - 1
     - ``clk``
     - DMA request accepted when high with valid
   * - ``dma_req_write``
     - in
     - 1
     - ``clk``
     - 1 for a write, 0 for a read
   * - ``dma_req_addr``
     - in
     - 10
     - ``clk``
     - address in 128-bit words
   * - ``dma_req_wdata``
     - in
     - 128
     - ``clk``
     - write data
   * - ``dma_rsp_valid``
     - out
     - 1
     - ``clk``
     - read response valid
   * - ``dma_rsp_ready``
     - in
     - 1
     - ``clk``
     - read response taken when high with valid
   * - ``dma_rsp_rdata``
     - out
     - 128
     - ``clk``
     - read data
   * - ``disp_launch_valid``
     - in
     - 1
     - ``clk``
     - launch message valid
   * - ``disp_launch_ready``
     - out
     - 1
     - ``clk``
     - launch accepted when high with valid
   * - ``disp_launch_data``
     - in
     - 48
     - ``clk``
     - launch message
   * - ``disp_retire_valid``
     - out
     - 1
     - ``clk``
     - retire message valid
   * - ``disp_retire_ready``
     - in
     - 1
     - ``clk``
     - retire message taken when high with valid
   * - ``disp_retire_data``
     - out
     - 48
     - ``clk``
     - retire message
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - register request, four-phase
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - register acknowledge, four-phase
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - byte address; bits 1:0 are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs; chain 7 is on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs

Electrical budgets
~~~~~~~~~~~~~~~~~~

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF. Budgets count from the mean clock arrival at the registers and are
taken at the slow corner. The same budgets in ps hold in both speed grades, so at 1.0 GHz
each leaves the block 111 ps less of the period than at 900 MHz.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Hold (min)
   * - ``disp_*``
     - 450 ps
     - 450 ps
     - 0
   * - ``dma_*``
     - 560 ps
     - 560 ps
     - 0
   * - ``cfg_*``
     - 4.5 ns of ``cfg_clk``
     - 4.5 ns of ``cfg_clk``
     - 0
   * - ``scan_*`` (shift mode)
     - 5 ns
     - 5 ns
     - 0

Handshakes
----------

On the DMA and dispatch ports a transfer takes place at each rising edge of
``clk`` at which valid and ready are both high. A valid that is raised stays
high, with its data unchanged, until the transfer. Ready may rise and fall in
any cycle. ``dma_rsp_ready`` and ``disp_retire_ready`` are used in the cycle
in which they arrive, so a response or retire channel that is released for a
single cycle moves exactly one beat.

DMA port
--------

A request is a read or a write of one 128-bit word. Writes get no response.
Reads are answered in request order by one response each.

.. list-table::
   :header-rows: 1

   * - ``dma_req_addr``
     - Memory
     - Word
   * - 0x000 to 0x0FF
     - instruction bank 0
     - bundle address = bits 7:0
   * - 0x100 to 0x1FF
     - instruction bank 1
     - bundle address = bits 7:0
   * - 0x200 to 0x3FF
     - local store
     - bits 64 *k* + 63 : 64 *k* hold local-store word 2 *d* + *k*, with *d* = bits 8:0

Local-store word *w* holds lanes 4 *w* to 4 *w* + 3, lane 0 in bits 15:0. The
DMA port holds at most four reads whose responses have not been taken, and
lowers ``dma_req_ready`` while it can accept no more.

The port passes its requests to the memories one at a time, in transfer
order, so a read returns the data of every write taken before it and of none
taken after it. A request waits at most one cycle for an instruction bank and
at most six cycles for its local-store bank pair. A write is therefore
performed in its memory within a bounded time after its transfer, and a
launch taken in the same cycle as the write or later sees the written data
(see Requests that meet).

Dispatch port
-------------

.. list-table::
   :header-rows: 1

   * - Launch bits
     - Field
   * - 2:0
     - thread
   * - 7:3
     - reserved, ignored
   * - 15:8
     - start PC
   * - 47:16
     - argument

.. list-table::
   :header-rows: 1

   * - Retire bits
     - Field
   * - 2:0
     - thread
   * - 3
     - SAT, saturation seen (from release 1.6, and in revision 1.5); reserved, 0 in release 1.4
   * - 7:4
     - status: 0 ended, 1 illegal bundle, 2 launch refused (thread busy), 3 launch refused (no such thread)
   * - 15:8
     - PC of the ``END`` or illegal bundle; for a refused launch, the requested start PC
   * - 47:16
     - argument of the launch

A launch to an idle thread starts it, with ``a0`` set to argument bits 11:0
and ``a1`` to bits 27:16. A launch to a thread that is not idle, or to a
thread number at or above ``THREADS``, changes nothing and is answered by a
retire message with status 2 or 3. A thread is idle again for a launch taken
in any cycle after the one in which its retire message is taken.

Whether a launch starts or is refused is decided in the cycle after it is
taken, from the state of its thread in that cycle. A launch that has been
decided but has not yet started counts as making its thread busy, so a
second launch to the same thread is refused. The decision holds while the
launch waits for DMA writes (see Requests that meet).

SAT is 1 when at least one multiply-add operation of the
thread has clamped a value that its form keeps, since the launch that started
the thread. Such a value is a 16-bit lane of the accumulator in ``MAC4``,
whether or not the operation writes a register, or an output of result form 1
(both lanes) or 2 (the lane sum). A value that a form computes and then drops
does not count. SAT is 0 otherwise, and always 0 in a message with status 2
or 3. A message with status 1 carries it as one with status 0 does, for the
operations of the bundles before the illegal one. A launch that starts a
thread clears its flag, a refused launch changes no flag, and the core reset
clears every flag. Release 1.4 gives 0 in bit 3, and nothing else of the
port differs from it.

Register port
-------------

An access is a four-phase handshake in ``cfg_clk``. The master drives
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``,
and holds all four stable until ``cfg_ack`` is high. The block performs the
access in the core, then raises ``cfg_ack`` with ``cfg_rdata`` valid for a
read. The master then lowers ``cfg_req``, and the block lowers ``cfg_ack``.
A new request may start once ``cfg_ack`` is low. Each access is performed
exactly once.

While the core is out of reset, ``cfg_ack`` rises by the fourth ``cfg_clk``
edge after the one that samples ``cfg_req`` high, and falls by the fourth
edge after the one that samples it low. The design takes three edges in each
direction.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4856_01\ *nn*
     - bits 2:0 = ``THREADS``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0: performance counters count when 1
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no effect
   * - 0x010
     - ``THREAD_STATE``
     - RO
     - 0
     - bits 2 *t* + 1 : 2 *t*: thread *t* idle (0), running (1), retiring (2)
   * - 0x014
     - ``ERROR``
     - RW1C
     - 0
     - bit *t*: thread *t* ended on an illegal bundle; bit 16: a launch was refused
   * - 0x020
     - ``CYCLES``
     - RW
     - 0
     - cycles in which at least one thread is not idle
   * - 0x024
     - ``OPS``
     - RW
     - 0
     - operations issued that count toward the throughput figure

Bits that the table does not name read as zero, and writes to them are
ignored. This covers bits 7:3 of ``ID`` and bits 31:1 of ``CONTROL``. Other
addresses also read as zero and ignore writes. ``CYCLES`` and
``OPS`` wrap at 2\ :sup:`32`, and a write sets them. A counter that is
written in the same cycle as it counts takes the written value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - DMA and load/store on a local-store bank in one cycle
     - the load/store unit goes first; a DMA request that has waited four cycles makes the packer leave the load/store slot empty for one cycle, and it then goes
   * - DMA and fetch on an instruction bank in one cycle
     - they alternate when both wait
   * - DMA write and a load or store to the same word
     - each access is whole; which comes first is free, so software keeps a running thread's data and the DMA apart
   * - DMA write to a bundle that a running thread may fetch
     - free; software writes a program only while no thread runs it
   * - launch after a DMA write
     - A launch can be taken in the cycle of a DMA write and in the next one, and ``disp_launch_ready`` is then low while any taken write has not reached its memory. A launch taken in this way waits inside the block until every taken write has reached its memory, which lasts as long as an unbroken stream of writes, so a launched thread sees every write taken before it. The refusal of such a launch waits in the same way. Until the launch starts, its thread reads idle in ``THREAD_STATE`` and ``CYCLES`` does not count it.
   * - launch to a busy thread or to no thread
     - refused with status 2 or 3; the running thread is unchanged
   * - launch in the cycle in which its thread's retire message is taken
     - refused with status 2
   * - several retire messages waiting
     - One message per transfer, after the message already on the port. Each transfer takes a refusal first, then the lowest thread number. Refusals are sent in the order of their launches.
   * - register write and counting in one cycle
     - the written value wins

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_n`` low (core reset alone)
     - ``cfg_rst_n`` low (register-port reset alone)
   * - DMA
     - ``dma_req_ready`` and ``dma_rsp_valid`` low; writes taken before the reset may or may not have been performed; read responses not yet taken are lost; memory contents are kept
     - no effect
   * - Dispatch
     - ``disp_launch_ready`` and ``disp_retire_valid`` low; every thread becomes idle; retire messages not yet taken are lost
     - no effect
   * - Register port
     - the core starts no access while in reset; an access whose acknowledge was raised completes with its result, and one not yet performed is performed after the reset ends; the core registers are then at their reset values
     - ``cfg_ack`` low while in reset; an access in progress may or may not have been performed, and the master repeats it after the reset
   * - Scan
     - no effect
     - no effect

After a reset ends, every port can take a transfer from the first cycle on
which its ready is high. ``dma_req_ready`` and ``disp_launch_ready`` rise
within four ``clk`` cycles of the synchronized reset's release.
