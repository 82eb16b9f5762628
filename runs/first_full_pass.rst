First full pass: clock tree, routing, GDS and a whole sign-off run
=================================================================

This pass took the frozen RTL (commit 0289303, 138,005 synthesized cells)
through the clock tree and global routing, and then failed in detailed
routing, which ran out of the machine's memory. The whole sign-off command was
run on the globally routed database, with fill and a GDS streamed from it.
The aim was a complete database and a list of every miss, not closure. Each stage ran from ``make`` at a pinned thread
count, with global placement without its timing-driven passes and with setup
repair switched off (``GPLACE_TIMING_DRIVEN=0``, ``REPAIR_SETUP=0``).

Trial on the netlist before the freeze
--------------------------------------

A trial on the 136,000-cell netlist from before the RTL's pipelining found
three faults in the new stages before the real pass began.

Setup repair of the placed netlist was too slow to use at this size. With
3,266 failing endpoints it made about 13 moves a minute and took the worst
slack from -695 to -494 ps in 15 minutes, and neither ``-max_passes`` nor
``-max_iterations`` bounded it. The flow now repairs setup only when
``REPAIR_SETUP`` is set, and closure has to come from the RTL and the
placement.

The SRAM clock pins, tapped straight from the net above the leaf buffer of
their pin registers, saw 125 to 190 ps of wire at FF, so the SRAMs were
clocked after their registers and hold repair could not mend their inputs:

.. code-block:: text

   191.1  397.3 ^ taps[3].sram.macro/clk (fakeram_256x128)
   ...
   -86.5   slack (VIOLATED)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Each SRAM clock pin now has a buffer of its own beside that leaf buffer.

At global routing, ``scan_en`` was one net of 20,201 terminals:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 20201 terminals.

The placed stage read the functional constraints, where ``scan_en`` is a
constant, so electrical repair passed it over. It now leaves ``scan_en`` open,
as the clock tree and routing stages already did for hold repair.

The real pass
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
   * - global placement (ideal clocks)
     - -1,948.0
     - -1,426,189
     -
     -
     -
   * - placement, after electrical repair
     - -481.9
     - -247,812
     - -19.7 (ideal clocks)
     - 140,470
     - 56.98%
   * - clock tree and hold repair
     - -498.2
     - -326,036
     - 7.2
     - 154,266
     - 59.18%
   * - global route and hold repair
     - -506.4
     - -432,357
     - 1.6
     - 154,758
     - 59.25%

Placement, rather than logic depth, sets this pass's setup figure. The
netlist's own worst slack, unplaced, was -7.3 ps. After global placement
without the timing-driven passes, the worst paths have x1 cells driving ten
loads over long wires at 180 to 210 ps of slew:

.. code-block:: text

     9   14.5  182.2  101.7  215.7 ^ _213770_/Y (INVx1_ASAP7_75t_L)
    10   27.6  178.4  124.2 1034.5 ^ _128645_/Y (BUFx2_ASAP7_75t_L)
     7   23.7  210.5  115.1 1149.7 v _128664_/Y (NAND2x1_ASAP7_75t_L)
                            -481.9   slack (VIOLATED)

Electrical repair with a slew margin of 60% would have mended them, but it
ran for 20 minutes on one thread without finishing its first tenth, and was
stopped.

The clock tree reaches the 20,704 registers in 344 to 416 ps at SS and 183 to
237 ps at FF (357 to 432 and 193 to 247 ps at global route). Hold repair
added 12,418 buffers at the tree and 464 more at global routing, most of them
on the scan paths between neighbouring flops and on the SRAM inputs. The SRAM
buffers did not give the planned lead: at global route each SRAM is clocked
11 to 38 ps after the mean of its pin registers, and its inputs hold by
9.8 ps at worst only through those hold buffers.

Global routing needed its extra iterations and then had no overflow. It used
19.4% of the routing resources (M2 41.5%, M3 28.2%, M4 23.8%) for
1,093,551 um of wire on 155,472 nets.

Timing-driven global placement
------------------------------

The same netlist, placed with the timing-driven passes (41 minutes at
8 threads), came out of global placement with a worst slack of -1.5 ps and
a total of -1.9 ps at SS with ideal clocks, against -1,948 ps without them.
Those passes resize and buffer as they place and keep their changes. After
electrical repair the placed worst slack was -2.0 ps (total -3.4 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - without timing-driven passes (ps)
     - with them (ps)
   * - global placement, ideal clocks
     - -1,948.0
     - -1.5
   * - placement, ideal clocks
     - -481.9
     - -2.0
   * - clock tree and hold repair
     - -498.2 (total -326,036)
     - -48.8 (total -3,094)
   * - global route, before its repair
     - -558.0
     - -107.3

With the timing-driven placement, the tree needed 11,774 hold buffers and
global routing used 17.8% of the resources for 1,018,783 um of wire, with no
overflow. That run was stopped in its repair at global route to free the
machine for detailed routing of the other. This is the placement for the next
pass, and ``make`` uses it by default.

Detailed routing
----------------

Detailed routing of the globally routed database (155,472 nets) did not
finish. Pin access took about 13 minutes, and then the router's memory grew
steadily through its first iteration:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:40, memory = 15204.86 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:51, memory = 29366.74 (MB).

The machine has 47 GB, and each run was stopped at about a fifth of the first
iteration, before it ran out. We tried 7 and 12 threads, glibc's allocator
with two arenas (pin access then ran at about half speed) and jemalloc. The
memory at 10% was the same in every case (15.2 to 15.3 GB), so it is neither
the thread count nor the allocator. A last probe at 8 threads, without the
violation report and with one iteration only, reached 13.9 GB at 10%, so it
is not the report either. At that rate the first iteration alone would need
well over twice the machine's memory.

The next pass routes the timing-driven placement, which has 7% less wire, and
first measures the router's memory on a smaller part of the block to find
what grows. If the flat block cannot be routed in 47 GB, the lanes or the
pilot correlator become hardened partitions of their own.

Sign-off on the globally routed database
----------------------------------------

The finishing script (fill, supplies, DEF and netlist) and the GDS streaming
of ``make final`` were run on the globally routed database, and the whole
sign-off command then ran on it (48 minutes at ``-j 3``). The fill needed
fillers of every threshold flavour, because hold repair and the tree had
added RVT and SLVT cells:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Its verdict was a FAIL only because eight pending rows had nothing left to
cover (gatesim, equiv, crossings, placement, macros, grid, antenna and drc),
and the structure check, which named 13 constant outputs:

.. code-block:: text

   fail constant_output: 13 constant outputs not listed under [[allow]]
   what = "constant_output": mac_data[33], mac_data[34], ...

Those are bits 43 to 33, 63 and 62 of a record, which the record format holds
at zero, and they are now listed. The rtl check is open:

.. code-block:: text

   fail registers: 3898 of 20833 registers' next states differ from the RTL:
   state_arbiter.stage1_mask[0], state_arbiter.stage1_mask[3],
   tap_arbiter.stage1_data[0], ...
   note: 161 registers of the RTL have no partner: map_arbiter.stage1_mask[0], ...

The final netlist equals the synthesized one (equiv) and passes every bench
run (gatesim), so the difference lies between the RTL and the synthesized
netlist, where the proof is incomplete and random cycles from arbitrary
states decide. It has not been analysed yet. Every timing, power and IR check
stopped at extraction, because no net is routed, and routing and lvs find every
signal net open.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, rebuilt, size, design, bench, coverage, mutants, goals
     - pass (size: 138,005 synthesized cells)
   * - gatesim, equiv, crossings, placement, macros, grid, antenna, drc
     - pass
   * - structure
     - 13 constant record bits, now listed
   * - rtl
     - 3,898 of 20,833 registers differ over random cycles
   * - routing, lvs
     - 155,964 signal nets open
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained,
       exceptions, power, ir
     - not run: extraction found no routed net
   * - record
     - written by the second run

With the pending rows brought up to date and the 13 bits listed, the run was
made again with ``--record`` (32 minutes at ``-j 12``), which wrote
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN upt (not signed off): 16 passed; open: rtl, routing, power, ir,
   lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
   exceptions; not applicable: frozen, antenna, levels, faults, record

The project's scripts on the same database all pass: the layout check at the
placed, clock-tree and globally routed stages (utilization 56.98%, 59.18%
and 59.25%, SLVT at most 0.03%, 2,660 of 2,660 sliced registers within
0.054 um of the plan), the scan shift simulation of the final netlist (8
chains of 2,588 flops, each pattern back after exactly 2,588 cycles) and the
four-state run (400 cycles in CI, and 2,000 cycles with a reset in traffic).

Not run in this pass: detailed routing, extraction and everything behind it
(static timing on extracted parasitics, clock slew, port skew, workload power
and IR drop by bump region), DRC and LVS of a routed GDS, and an ECO stage.
