Instruction banks of two 256x64 macros
======================================

The two 256x128 instruction banks are now built of two ``fakeram_256x64``
each, and all eight macros stand in two rows against the core's north edge
(``doc/floorplan.rst``). This record covers the runs that took the change
from the pin-access trial to the closing run: the first whole sign-off, the
global-route overflow that the first layer-RC refits brought, and the paths
that the new macro positions touch.

Pin access and the first full run
---------------------------------

The pin-access trial on the first placed database (build ``b11``, commit
``9abff4d``) routed all 1,086 macro nets with 0 router violations and 0
unrouted nets. The full flow then routed with 0 router violations in the
first round, and global routing ended without overflow.

The first whole sign-off of that layout passed 27 checks. It failed two:
``routing`` only because the pending row for the turned banks no longer had
anything under it, and ``record`` because setup, power and the cell count
had moved from release 1.0. Setup was +104.7 ps, hold +8.0 ps and power
64.96 mW. Three own checks failed:

* the RC correlation, on M7 resistance at +12.2% (``rc_correlation_fits.rst``),
* the view check, on two items: the fast-corner hold budget of the register
  port (-1.6 ps at ``cfg_wdata[1]``) and the slow-corner comparison of the
  timing model with the netlist (-20.5 ps at ``scan_out[5]``, against 20 ps
  allowed),
* the count of cells by origin, which did not know the clock buffers of the
  bank halves (``u_imem0.u_ram_high_clock_buffer``).

Fixes
-----

The view check had left the interface document's driver out of the hold at
the inputs, though it counted the driver's latest delay for setup. Sign-off
times the same port with that driver and read +8.2 ps. The check now adds the
driver's earliest delay into the pin's own capacitance at the fast corner,
the least that the specified driver adds, and judges the hold constraint at
the slew it gives. The count of cells by origin now names the clock buffers
of ``u_ram_low`` and ``u_ram_high``.

The first refit of the layer RC changed the repairs, and global routing then
ended with one gcell edge over capacity, twice:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: ... net:u_lmem0.u_ram_clock net:u_lmem1.u_ram_clock net:u_lmem2.u_ram_clock net:u_lmem3.u_ram_clock
     comment: capacity:24 usage:25 congestion:1
     bbox = (259.3500, 76.9500) - (259.9200, 78.0300) on Layer -

The local-store banks' clock wires ran along the core's north edge to their
pins. Standing each SRAM clock buffer below its macro moved the overflow into
the logic and raised the hold buffers at the clock tree from about 1,800 to
3,900, so that change was dropped. The fix kept is useful skew at the SRAMs:
each SRAM clock pin now hangs on a copy of the buffer one stage above the
chosen leaf (``CTS_SRAM_ADVANCE_LEVELS``), so the macros are clocked about one
buffer delay ahead of the registers around them. Their 50 ps of input hold
then needs fewer hold buffers and their reads gain the same time, which the
input paths can spare (F1 keeps more than 240 ps). On the layout of run 4 of
``rc_correlation_fits.rst`` global routing ended without overflow and the
hold buffers before the instruction banks' inputs fell from 963 to 741.

Paths at the new positions
--------------------------

From ``make macro-paths`` on the closing run's databases (``closure_1.1.rst``),
in ps. The placed database is timed before the placement repair of the
clock-tree stage, with ideal clocks; the other two with the built tree.

.. list-table::
   :header-rows: 1

   * - Path
     - placed, before placement repair
     - after clock tree
     - after global routing
   * - F1, fetch and DMA address to the banks, setup SS
     - +312.0
     - +247.2
     - +266.1
   * - F2, bank read to the thread queues, setup SS
     - +76.4
     - +121.7
     - +168.6
   * - DMA write data to the banks, setup SS
     - +718.9
     - +640.7
     - +612.2
   * - DMA read, banks to the response buffer, setup SS
     - +331.4
     - +348.5
     - +395.4
   * - hold at the banks' inputs, FF
     - -9.4
     - +11.4
     - +24.0
   * - hold at the banks' inputs, SS
     - +35.3
     - +89.9
     - +102.4
   * - hold buffers before the banks' inputs, of all in the block
     - 0 of 0
     - 752 of 3,151
     - 752 of 4,371

The worst F2 path on the placed database, +76.4 ps from
``u_imem1.u_ram_high/rd_out[2]`` to ``fetch_state`` of thread 3, is slot 2
of a high half feeding predecode, and lies under the 90 ps placement margin
until the placement repair, after which the whole block reads +144.5 ps
(``stage_margins.rst``). The furthest macro, the low half of bank 0, sets
the worst DMA write and read paths at every stage, with more than 300 ps to
spare. On the clock-tree database of the first run, whose SRAM clocks were not yet
ahead, F1 read +313.8 ps and F2 +95.6 ps, and the hold buffers before the
banks' inputs numbered 963. The clock one stage ahead moves time from the
input paths to the reads, which needed it.

Not checked here: the SRAM paths rest on the kit's typical-only macro views,
so their slow and fast figures are estimates.
