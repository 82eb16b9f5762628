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


The clock report on the routed layout (platform's extraction) gives register
insertion of 220.5 to 251.8 ps at SS and 109.7 to 127.5 ps at FF, far below
the estimates at global route (358 to 457 and 187 to 267 ps), and every SRAM
22.4 to 25.2 ps ahead of its pin registers at SS (12.4 to 13.7 ps at FF),
with its inputs holding by 17.4 ps at worst. The estimate at global route had
put the two far taps 72 and 53 ps behind, so the long tap wires cost less
than it said. The lead is still half of R10's.

Whole sign-off run on the routed database
-----------------------------------------

``signoff run signoff/upt.toml --record -j 12`` ran on the final database and
GDS for 2 h 9 min (the routing check alone took about two hours of it). It
ended in ``SIGNOFF FAIL``, but only because nine pending rows written for the
globally routed pass had nothing left to cover:

.. code-block:: text

   SIGNOFF FAIL upt (not signed off): 16 passed; failed: routing, power, ir, lvs, corners,
   parasitics, sdc, constrained, exceptions; open: rtl, slack, clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

Each of the nine failed with the same line, such as ``fail pending/*: nothing
fails under the pending row upt:routing: remove the row``, and passed every
item of its own. Those rows are removed. The run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, size, design, bench, structure, coverage, equiv,
       mutants, placement, gatesim, grid, crossings, macros, goals
     - pass
   * - routing
     - pass: 0 of 152,593 signal nets open, 0 shorts, 0 rule violations,
       806,572 um of wire and 1,545,457 vias
   * - drc
     - pass (on 131 of the die's 651 windows, with 79,098 markers in the 17
       rules that stock blocks break too)
   * - lvs
     - pass: metal and vias traced to the cells' pins, no device extracted
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - power
     - pass: 113.4 mW at TT on the workload (macros 49.1, clock 18.4,
       leakage 1.5), an estimate since the SRAMs have typical views only
   * - ir
     - pass: 1.39% on VDD (9.7 mV at an SRAM tap buffer) and 2.55% on VSS
       (17.8 mV at ``taps[3]``), fed at the 24 and 40 bump points
   * - slack
     - open: setup -60.4 ps at SS in func, 290 of 42,667 endpoints, -5.6 ns
       in all; hold -0.1 ps at FF in func and shift on one scan path
   * - clocks
     - open: clock slew 67.0 ps against 60 ps at TT on one register clock
       pin; SS and FF pass
   * - electrical
     - open: slew over 0.32 ns on 1,005 pins, up to 8.36 ns, and 4 ports
       without a port buffer
   * - rtl
     - open: 3,897 of 20,833 registers differ over random cycles

.. code-block:: text

   fail setup/func/SS: -0.060384 ns (at least 0), correlator.tap_combiner.product[27]$_DFFE_PP_/QN
     to correlator.second_equalizer.sum_rows[54]$_DFFE_PP_/D; 290 of 42667 endpoints miss, by 5.6 ns in all
   fail hold/func/FF: -0.000102 ns (at least 0), lane_odd.sample_3[7]$_DFF_P_/QN
     to symbol_buffer[2].sram.write_data_q[33]$_DFF_P_/SI; 1 of 42667 endpoints miss
   fail slew/func/SS: 1005 pins over; worst _231375_/A 8.361 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: dmp_ready, fft_valid, mac_ready, scan_out[0]

The drop by region, read from sign-off's voltage files for each supply pin
(the die cut into a west, middle and east third on each half, against the
0.7 V of the run):

.. list-table::
   :header-rows: 1

   * - region
     - VDD drop (mV)
     - VSS rise (mV)
   * - north-west (symbol buffer)
     - 9.74 (1.39%)
     - 17.48 (2.50%)
   * - north, middle
     - 6.88 (0.98%)
     - 9.06 (1.29%)
   * - north-east (demapper port)
     - 6.60 (0.94%)
     - 14.10 (2.01%)
   * - south-west (minislot map, FFT port)
     - 7.31 (1.04%)
     - 15.34 (2.19%)
   * - south, middle
     - 9.14 (1.31%)
     - 11.44 (1.63%)
   * - south-east (loop state and taps)
     - 8.49 (1.21%)
     - 17.84 (2.55%)

Every region is within the 3% of the specification on both rails, and the
worst points sit at clock buffers and SRAM pins near the SRAM rows. VSS drops
more than VDD everywhere, although it has 40 feed points to VDD's 24, which
is not yet explained.

Sign-off's setup figure is 77 ps worse than the flow's report on the
platform's extraction, and its hold figure 21 ps better. The flow reads one
set of RC rules for both corners; sign-off reads its own at each corner.

The slew misses have one cause. Synthesis maps constants with ``hilomap
-singleton``, so a single ``TIELOx1`` drives 804 constant pins across the die
(net ``_000363_``), and the flow does not yet split tie cells and place them
beside their loads (``repair_tie_fanout``). The flow has no ``buffer_ports``
step, and four ports reach logic directly. Both are fixes to the flow, not to
the RTL, for the next pass.

The rtl check's cause was found on the floorplan database of this pass. Its
run there gave 3,891 of 20,791 registers, 173 RTL registers without a
partner and 131 netlist registers without one. Yosys recodes three state
machines to one-hot (decoder, symbol writer, pass sequencer), folds the
read-address registers of 14 queue read ports into their memories and
rebuilds them as unnamed copies, and renames the words of two register
arrays. The check cannot pair those registers, and 3,761 of the failing
points lie downstream of them. The other 130 are the first-stage registers of
the state and tap arbiters. An equivalence run of those two arbiters and the
tap updater's write queue in Yosys proved every point. A synthesis with
``memory -nordff -nowiden`` ahead of generic synthesis and ``synth -nofsm``
left 16 of 21,018 on the same check. All 16 read two registers without reset
that every load sets to 1, which synthesis ties high. That change reruns every
stage, so it waits for the next pass.

The project's own checks, as ``make signoff`` runs them: the layout check
passes on the placed, clock-tree and final databases (utilization 56.53%,
58.67% and 58.89%, SLVT at most 0.03%, 2,660 of 2,660 sliced registers within
0.054 um, outline 1.4856, macros on their edges). The scan shift simulation
of the final netlist passes through all eight chains (229 s), and the
2,000-cycle four-state run of the RTL passes (586 s). The clock report is
given above.

Timing ECO
----------

The new ``eco`` stage extracts the routed database with the platform's rules,
repairs hold with a 10 ps margin and routes the touched nets again. Its first
run stopped in its incremental global route:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Read back from the guides of a routed database, the global route counts
congestion that the first global route and the detailed route did not have.
The stage now lets it through (``-allow_congestion``). The second run added
199 hold buffers on 396 nets and left -5.95 ps within the margin
(``RSZ-0064``), passed the incremental global route and pin access (19
minutes at 6 threads), and was stopped at a fifth of its router's first
iteration. Its router and the sign-off run together had put 30 GB in swap.
The stage stays off by default until it has given a database.

Flow changes for the next pass
------------------------------

Three misses above have their cause in the flow, and the flow now carries
the fixes. None of them has been through a routed pass yet.

- Synthesis runs ``memory -nordff -nowiden`` ahead of generic synthesis and
  ``synth -nofsm``, so registers keep the RTL's names and encodings. The
  netlist has 136,146 cells (30,952 um2) against 138,005 (31,080 um2).
- The floorplan takes the frozen core of 297.324 by 198.720 um as a setting
  and stops if a netlist needs more at 56%. The new netlist would derive
  296.946 by 198.180 um.
- Each constant load gets a tie cell of its own at the floorplan (805 low and
  59 high), and global placement puts it beside the load.
- Global placement buffers every port (``buffer_ports``) after the scan
  chains are stitched.

``make ci`` passed with these changes from an empty build folder in 30
minutes at 8 threads, beside the last part of the sign-off run: the early
sign-off run, the floorplan check, the layout check at global placement
(utilization 55.90%, 2,660 of 2,660 sliced registers in place), the scan shift
simulation and the four-state run. Global placement without the
timing-driven passes gave -2,374 ps with ideal clocks and no repair, against
-1,948 ps before. That figure has no repair in it and says little, and the
timing-driven placement of the new netlist has not been run.

Not run in this pass: the timing ECO did not finish, and no second whole
sign-off run was made with the nine stale pending rows removed.
