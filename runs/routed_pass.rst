Routed pass of the frozen RTL
=============================

This pass rebuilt the frozen RTL from a clean build folder with the make
defaults (timing-driven global placement, no setup repair) and took it
through detailed routing for the first time, at a fixed 8 threads to global
route and 14 threads in detailed routing. The first full pass had stopped
ahead of detailed routing, on what looked like a router that would need
three times the machine's memory.

Router memory
-------------

Before the real run we routed the globally placed netlist without a clock
tree as a probe (clock net left out of both routers, electrical repair only,
6 threads). Its memory did not grow evenly over the first iteration. Most of
the growth came in its first fifth, over the south row of SRAMs, and the rest
of the die added little:

.. list-table::
   :header-rows: 1

   * - first iteration
     - probe, no tree (GB)
     - routed pass (GB)
   * - start
     - 5.6
     - 5.6
   * - 10%
     - 9.5
     - 16.7
   * - 20%
     - 16.2
     - 30.7
   * - 50%
     - 19.6
     - 37.0
   * - 80%
     - 21.6
     - 45.1
   * - 100%
     - 22.6
     - 44.9

The earlier estimate (1.4 GB for every 1%, from the 10% and 20% readings)
therefore was wrong by a factor of three, and a 20% reading says little about
the end. With the clock tree and its 13,700 hold buffers the routed pass peaked at
47.7 GB, just above the 47 GB of memory, so the flow machine now has an 80 GB swap file
in the build cache. The kernel moved about 2.5 GB there without slowing the
router. The probe's first iteration left 38,505 violations and its second
5,728.

Stages to global route
----------------------

The rebuilt netlist had the same 138,005 cells. Each stage ran from ``make``
at 8 threads, with estimated parasitics at SS in the functional mode:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - time
   * - global placement (timing-driven)
     - -1.5
     - -1.9
     - ideal clocks
     - 134,310
     - 50 min
   * - placement
     - -2.0
     - -3.4
     - ideal clocks
     - 136,294
     - 5 min
   * - clock tree and hold repair
     - -47.7
     - -3,031
     - +4.7
     - 149,654
     - 12 min
   * - global route and hold repair
     - -76.2
     - -16,142
     - -4.8
     - 151,396
     - 52 min

Hold repair added 11,971 buffers at the tree and 1,737 at global route.
Global routing had no overflow, with 17.9% of the resources in use (M2 39.6%,
M3 27.0%, M4 20.3%) and 1,021,228 um of wire. The layout check at global
route passed (utilization 58.89%, SLVT 0.03%, 2,660 of 2,660 sliced
registers within one site).

SRAM clock taps
---------------

In the first pass each SRAM's tap buffer sat beside the leaf buffer of most of
its pin registers and was fed from that leaf buffer's input, and every SRAM
was clocked 11 to 38 ps after its registers. This pass feeds the tap buffer
one level higher, from the input of the leaf buffer's driver, and places it
beside that driver. The clock report gives the SRAM lead (mean register
arrival minus SRAM arrival):

.. list-table::
   :header-rows: 1

   * - stage
     - SRAM lead at SS (ps)
     - SRAM lead at FF (ps)
     - worst SRAM input hold (ps)
   * - clock tree
     - -28.2 to +19.8
     - -40.0 to +6.8
     - 9.8
   * - global route
     - -71.7 to +32.4
     - -79.6 to +12.9
     - 2.5

Two SRAMs gained, but the taps for ``taps[2]`` and ``taps[3]`` now carry a
long wire from a driver that lies far from their pins, and the spread grew.
Design review R10's lead of about 50 ps is still not met, and the row stays
in the pending list. A buffer placed at the pin edge and fed from a net that
arrives early enough is the next step.

Detailed routing
----------------

Detailed routing took 1 h 45 min at 14 threads and finished with no
violation after five iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43434.
   [INFO DRT-0199]   Number of violations = 5386.
   [INFO DRT-0199]   Number of violations = 3747.
   [INFO DRT-0199]   Number of violations = 103.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:28:46, elapsed time = 01:33:30, memory = 42419.51 (MB), peak = 47748.19 (MB)
   [INFO ANT-0002] Found 0 net violations.

Most of the first iteration's violations were on M2 (end-of-line keep-out
14,505, recheck 8,095, shorts 4,404), the layer that global routing had
filled most. The route has 807,299 um of wire and 1,550,341 vias. Filling
and streaming the GDS took 1.5 minutes. The flow's own report on the
platform's extraction rules then gave:

.. code-block:: text

   mode func, clock period 940.999939 ps
   setup worst slack 16.8 ps, total negative slack 0.0 ps
   hold worst slack -21.4 ps

Setup came out 93 ps better than the estimate at global route, and hold
21 ps worse, at ``reset_pin_n_q`` and on scan paths between neighbouring
flops.

