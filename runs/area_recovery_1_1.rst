Area recovery for release 1.1: synthesis and trial placements
==============================================================

These runs chose the changes of the plan's area recovery section and fixed the
outline of release 1.1. Each candidate RTL was synthesized with the flow's
script and handed to the floorplan script with a large core setting, which
prints the core that 56% at 3:2 gives for it. Trial placements then ran the flow
through placement (and further where stated) on that core at 7 or 8 threads.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - area with SRAMs (um2)
     - derived die (um2)
   * - release 1.0 RTL and mapping
     - 136,116
     - 20,622
     - 30,955.8
     - 61,006
   * - release 1.0 RTL, every ``*xp*`` cell allowed (``xp_1_0``)
     - 135,127
     - 20,622
     - 28,569.3
     - 56,655
   * - shared SRAM data registers, CORDIC two iterations a stage, every
       ``*xp*`` cell
     - 130,457
     - 18,500
     - 27,808.8
     - 54,988
   * - shared SRAM data registers, direct buffer reads, lane tap, correlator
       queue, every ``*xp*`` cell
     - 130,149
     - 18,326
     - 27,765.5
     - 54,884
   * - the same with the ``*xp*``-only cells barred
     - 136,125
     - 18,326
     - 28,030.6
     - 55,371
   * - and the pilot minislot queue at 4
     - 135,826
     - 18,226
     - 27,983.2
     - 55,267
   * - and the pilot entry and tap word queues at 3 and 2
     - 134,815
     - 18,033
     - 27,870.8
     - 55,040
   * - and the odd lane on the even lane's tap pipeline (``trial_1_1a``)
     - 134,768
     - 17,869
     - 27,823.1
     - 54,926
   * - and the slicers mapped with x1 and larger sizes (``trial_1_1b``)
     - 134,746
     - 17,869
     - 27,843.8
     - 54,967

The CORDIC candidate was dropped before any placement. Release 1.0's placed
database (run ``area_1_0``) gives every CORDIC iteration stage only 35 to 90 ps
of slack at SS, so two iterations in one stage would miss by about 700 ps.

Every candidate RTL passed the testbench (15 of 15 runs) and the control and
tracking unit tests, except the one-user throughput run, which fails on release
1.0's RTL too. The function checks on the last RTL (lock, design, bench,
coverage, mutants) passed in 8 minutes at 3 jobs: mutants 30 of 30 and 18 of
20, coverage 99.7% of lines and 99.3% of branches.

Every small size allowed (``xp_1_0``)
-------------------------------------

Release 1.0's RTL with every ``*xp*`` cell allowed, on its derived core of
286.308 by 190.620 um at 6 threads, read -342.1 ps at global placement (ideal
clocks) and -199.9 ps (TNS -2,056.3 ps) after placement repair, against
-193.3 ps and +9.4 ps for release 1.0. The worst path was the odd lane's
slicer (``order_7[0]`` to ``weight_8[3]``), through cells that the kit makes
only in ``xp`` sizes:

.. code-block:: text

   _186966_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)   49.6   610.0
   _187154_/Y (AOI311xp33_ASAP7_75t_L)      52.3   804.7
   _187183_/Y (NOR4xp25_ASAP7_75t_L)        60.1   896.0
   _187198_/Y (NOR4xp25_ASAP7_75t_L)        83.1  1053.8
                                                   -199.9   slack (VIOLATED)

Repair could only change their threshold flavour. Synthesis now bars every cell
family that exists only in ``xp`` sizes.

First trial of the frozen candidate (``trial_1_1a``)
----------------------------------------------------

The netlist of 134,768 cells on a core of 281.394 by 187.920 um started at
56.11% utilization and sliced 868 pin registers and 3,068 registers of the lanes
and the tap path (1,132 of the tap path, as in release 1.0).

Global placement read -536.7 ps, on a path into ``lane_odd.weight_8[3]``, which
the slice script had put at x = 282.1 um, 190 um east of its column at 89 um.
That row is cut by the symbol buffer's halo, and the column's x fell in the gap.
Searching the segment east of the gap, the script took each free site as the new
best even though it lay farther from the column, so it walked to the end of the
row. The search now keeps the nearest free site. Release 1.0's slice plan had
126 registers more than 30 um from their columns (up to 228 um) from the same
fault, and release 1.1's plan has none more than 9.2 um away (design review
A14).

With the fix, global placement read -408.1 ps and placement -88.3 ps (TNS
-1,041.3 ps) at 57.38% utilization, with 1.2% SLVT. Every endpoint below +4 ps
was in the lanes' slice stage:

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints
     - worst slack (ps)
   * - ``lane_odd.weight_8``
     - 6
     - -88.3
   * - ``lane_even.weight_8``
     - 6
     - -63.2
   * - ``lane_even.detector_sum_8``, ``detector_carry_8``
     - 18
     - -32.6
   * - ``lane_odd.detector_sum_8``, ``detector_carry_8``
     - 10
     - -21.4

Both start at ``order_7`` and run through the slicer's decision and weight
logic, about 30 gates, which mapped mostly to ``xp33`` cells that repair did
not all size up. The paths that the plan named as new held after repair, with
ideal clocks:

.. list-table::
   :header-rows: 1

   * - registers
     - slack in (ps)
     - slack out (ps)
   * - tap arbiter first history register (merge loop)
     - 106.0
     - 295.0
   * - loop state and map arbiters' first history registers
     - 131.1, 237.5
     - 439.2, 609.4
   * - tap read word register (macro outputs and select)
     - 139.2
     - 202.3
   * - sequencer data sample queue (buffer words straight from the macros)
     - 61.0
     -
   * - sequencer pilot minislot queue (buffer words through the pilot pick)
     - 17.6
     -
   * - buffer write word register
     - 79.6
     - 619.7
   * - even lane's stage-5 tap (both lanes' equalizers)
     -
     - 8.5

The slicers are therefore mapped with the x1 and larger sizes only
(``SYNTH_FULL_SIZE_MODULES``), which costs 41 um2 of die against the netlist
above and leaves 33 um2 of the 55,000 um2 goal. The lanes' own logic at full
size as well would have given 55,113 um2.

The first trial's netlist went on through the clock tree and global route to
see the routing. After the tree it read -60.9 ps (TNS -373.4 ps) and hold
+0.5 ps, with 860 hold buffers against release 1.0's 1,617 at that stage.
Global route finished with no overflow at 21.33% usage and 1,047,304 um of
wire, and its repair left -1.0 ps (TNS -1.6 ps) and hold +2.9 ps at 140,829
cells. The stage took 50 min 15 s at 8 threads, against 27 min for release 1.0.

Frozen netlist (``trial_1_1b``)
-------------------------------

With the slicers at full size, the netlist of 134,746 cells on a core of
281.610 by 187.920 um read -276.3 ps at global placement, now on the tap
updater's LMS rows, and -12.1 ps (TNS -37.9 ps) after placement, on the even
lane's slicer weight, at 57.47% utilization and 1.4% SLVT. That meets the
freeze criterion of 47 ps, and release 1.1's RTL was frozen on this netlist and
outline.

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - placement
     - clock tree
     - global route
   * - release 1.0 (``area_1_0``)
     - -193.3
     - +9.4
     - +10.8
     - +10.0 (release run)
   * - ``trial_1_1a``
     - -408.1
     - -88.3
     - -60.9
     - -1.0
   * - ``trial_1_1b`` (frozen)
     - -276.3
     - -12.1
     - +3.4
     - -0.9

The frozen netlist's clock tree (``trial_1_1b``, 7 threads) read +3.4 ps of
setup and +0.9 ps of hold, with 675 hold buffers, none of them on an SRAM
input. The clock report on that database, with placement parasitics, puts the
SRAMs 18.5 to 55.8 ps ahead of the registers that drive their inputs at SS
(1.0 ps behind to 30.3 ps ahead at FF) and the worst SRAM input hold at
+3.8 ps (loop state), so the shared write registers hold without buffers so far
(design review A3). Its TT clock slew check failed: two register clock pins
read 85.9 ps (``lane_odd.valid[3]``) and 151.4 ps (``writer.low_half[57]``)
against 60 ps, and the SRAM clock pins read 28.9 to 130.3 ps
(``taps[3]``). Both are open for the closure.

Global route of the frozen netlist (7 threads, 48 min 23 s) finished with no
overflow at 21.25% usage and 1,044,401 um of wire, and its repair left -0.9 ps
(TNS -0.9 ps) and hold +4.0 ps, against release 1.0's +10.0 ps in that stage.
Detailed routing was started on it at 8 threads, and its result is not in this
record.

Not run yet on the frozen netlist: detailed route, the ECO, the whole sign-off
and the project's layout checks after placement. The detailed
router's memory at the smaller outline is not known yet.
