Closure pass: repair that keeps its gains, and detailed routing
===============================================================

This record continues the run record "Closure pass". It finds why setup
repair's gains were lost between the repair and the stage's figures, rebuilds
the stages after global placement with the cause removed, and takes the result
through detailed routing. Every stage ran from ``make`` at a fixed thread
count, given with each figure. Figures are at SS in the functional mode unless
the text says otherwise.

Where the global route's repair went
------------------------------------

The global route from the tree with buffers 40 um apart (commit 56120f3) read
-65.5 ps (TNS -653 ps), although its setup repair had reported +10.0 ps. A
copy of the stage's script with a timing report after each step, run on the
same tree database at 4 threads, gave:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
   * - first global route
     - -54.2
   * - electrical repair
     - -55.6
   * - setup repair (675 cells resized, 538 of them to another flavour,
       17 buffers, 7 clones)
     - +10.0
   * - footprint rule: 23 widened sliced registers returned to ``SDFHx1``
     - -20.6
   * - hold repair (79 HB buffers), legalizing
     - -20.6 (parasitics of moved cells not yet updated)
   * - incremental route and the stage's figures
     - -65.5 (the stage's own run; the probe was stopped before this step)

The footprint rule (a sliced register keeps its planned width, since a wider
one overlaps its FIRM neighbour) took back 31 ps of what the repair had won,
and the same rule had run after setup repair at placement (8 registers) and
after the tree (19 registers). Setup repair now runs with every scan flop
wider than the planned one barred (``repair_setup_in_slices`` in
``flow/slice_masters.tcl``), so it buffers or resizes around a register
instead of widening it. Registers outside the slices are barred from widening
too, since the resizer has no per-instance choice of masters. Electrical and
hold repair may still widen a sliced register, and the rule returns it after
them.

The rest of the loss in the old global route, from -20.6 ps to -65.5 ps, was
not split between the legalizer and the incremental route, since the probe was
stopped to free the machine.

Stages rebuilt from the same global placement
---------------------------------------------

The placement, tree and global route were run again from the global placement
of the closure pass (same RTL, slice plan and settings; commit a8f6be7).

.. list-table::
   :header-rows: 1

   * - stage
     - before (ps, WNS / TNS / hold)
     - after (ps, WNS / TNS / hold)
     - time
   * - placement and setup repair
     - -19.1 / -142.3 / -
     - +12.3 / 0 / -
     - 10 min at 3 threads
   * - tree, setup and hold repair
     - -25.7 / -703.7 / +2.0
     - +7.7 / 0 / +3.1
     - 19 min at 3 threads
   * - global route, first route
     - -54.2 / - / -
     - -191.0 / - / -9.5
     -
   * - global route, after electrical repair
     - -55.6
     - -60.4 / -1,903.9 (start of setup repair)
     -
   * - global route, setup repair
     - +10.0
     - +10.0 (544 resized, 54 buffers, 5 clones)
     -
   * - global route, stage figures
     - -65.5 / -653.0 / -2.3
     - -10.1 / -34.1 / -4.2
     - 45 min at 12 threads (the first 8 min at 3)

After the tree the repair added 1,627 HB hold buffers, and the worst clock pin
slew was 35.0 ps at SS. The first global route's -191.0 ps fell to -60.4 ps in
electrical repair (slew, capacitance and wire length: 64 buffers on 38 nets),
ahead of setup repair; which net caused it was not read. In the stage's
figures the worst path still ends at a sliced write-queue register of the tap
updater (``tap_updater.write_queue.entries[0][81]``), launched by
``lane_even.valid[8]``: the queue's select fans out to 63 and 91 loads through
two placement buffers, and the last net reaches the register through two wire
buffers. After setup repair, six registers that electrical repair had widened
were returned to their width; the stage runs electrical repair ahead of setup
repair, so those six may have cost slack.

The clock report on the global-routed database (global-route parasitics,
2 threads) gives register insertion of 369.9 to 464.2 ps at SS and 191.1 to
260.3 ps at FF, and 1,802 hold buffers: 174 on scan hops, 1,628 on functional
paths and none on SRAM inputs (317 after the earlier tree). The SRAMs lead
their pin registers by -0.4 to +32.9 ps at SS and -12.5 to +15.5 ps at FF;
``taps[2]`` and ``taps[3]`` are clocked after their registers at FF, and the
worst SRAM input hold slack is -4.2 ps at ``taps[2]``, which is also the
stage's worst hold. The clock pins' slew at TT is 37.4 ps at worst
(``lane_even.tap_5[2]``), against the limit of 60 ps; the SRAM clock pins
read 34.2 to 89.6 ps at TT. The layout check at the route stage on this
database passes every item: 57.38% utilization, 0.68% SLVT, all 5,920 sliced
registers within one site of the plan, the outline and the macros on their
edges.

Detailed route
--------------

The stopped detailed route of the earlier global route (``closure_droute_stopped``)
showed the router's memory: 46.5 GB at its peak in the second iteration at
12 threads, with both corners' Liberty and the timing graph loaded beside it,
and 11 GB of swap in use on the 47 GB machine. The router now runs in a
session that reads the database alone, and extraction and timing follow in a
session of their own (commit f1d11f8).

The rebuilt global route was then routed at 12 threads (``make droute``):

.. list-table::
   :header-rows: 1

   * - step
     - violations after it
     - time
     - router's peak memory
   * - pin access
     -
     - 12 min
     - 4.1 GB
   * - iteration 0
     - 40,182
     - 41 min
     - 46.4 GB
   * - iteration 1
     - 5,281
     - 48 min
     - 47.7 GB
   * - iteration 2
     - 3,415
     - 29 min
     - 47.7 GB
   * - iteration 3
     - 109
     - 14 min
     - 47.7 GB
   * - iteration 4 and the last pass
     - 0
     - 1 min
     - 47.7 GB

The route ends with no violation, 922,525 um of wire and 1,510,990 vias, in
2 h 14 min of routing (2 h 33 min for the stage with its timing session). The
stage's maximum resident size was 48.8 GB (``time``), and the machine used up
to 1.2 GB of swap in iteration 1. Leaving the Liberty out did not bring the
peak down (47.7 GB against 46.5 GB before, on a different route): the
router's own data is the peak, and there is no headroom on a 48 GB machine.
This stays open.

Timing on the extracted SPEF, read back for each corner: setup -20.7 ps (TNS
-35.4 ps) and hold -8.4 ps, against -10.1 ps and -4.2 ps at global route.
``report_parasitic_annotation`` found 200 drivers without parasitics; which
nets they are was not read in this run.

The final stage on this routed database (fill, DEF, GDS and SPEF; 5 min 55 s
at 4 threads) reads the same figures: -20.7 ps setup, TNS -35.4 ps, hold
-8.4 ps; 141,189 cells, 57.38% utilization, 0.7% SLVT.

Timing ECO
----------

The timing ECO (``make eco``, 8 threads) read the routed SPEF for both corners
(-20.7 ps, hold -8.4 ps, 24 endpoints failing setup). Setup repair, resizing
only, changed 27 cells (24 to another flavour, 3 upsized) and swapped the
pins of 3, and reported +10.2 ps on those parasitics. Hold repair then added
87 HB buffers and reported +4.0 ps. After legalizing, the wires of 253 nets
were removed, and the ECO's route session found 254 nets without wires.

The ECO's route session stopped 30 min into its first iteration with
``DRT-1231`` (pin ``decoder.polarity[3][2]/SE`` has no access point), a
pin on a cell that the repair did not touch, after 176 to 326 violations in
the first 70% of the design. The router read the whole design: its memory
reached 43.6 GB, as in the full route, and the whole stage (repair session,
route session) took 55 min 50 s with a maximum resident size of 44.9 GB. So
the ECO's route costs about as much memory as the full route and a
third of its time, however few nets it routes. A neighbourhood rule was
measured and dropped before any route: removing the wires of every net on a
cell within 1 um of a cell on an unrouted net would route 13,276 nets again,
and would still not have included the failing pin's net.

A second attempt of the ECO's route session, with the wires of the failing
pin's net removed as well (``scripts/eco_route_loop.sh`` adds each pin that
stops the router to a list that ``flow/eco_route.tcl`` reads), was started
by hand on the same placed ECO database at 12 threads. It passed the pin that
had stopped the first attempt and finished its first iteration with 528
violations in 31 min (router peak 46.5 GB), and 65 after its second
iteration, then stopped in its third with ``DRT-1231`` on another pin of an
untouched cell (``correlator.first_metric.rows_held[52]/SI``), 80 min after
it started. Removing one net for each such pin thus costs a whole attempt
each time, and the ECO has not given a routed database or figures. A cause
in the pin access of cells beside the ECO's changes, or an ECO that keeps to
resizing (which needs no new route), is the next thing to try.

Sign-off on the routed database
-------------------------------

``signoff run --only timing,placement,grid,antenna`` on the final database of
the detailed route, without the ECO (3 jobs, beside the ECO; 1 h 23 min):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement
     - pass, 4 of 4
   * - grid
     - pass, 7 of 7
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - parasitics, corners
     - pass, 3 of 3 and 11 of 11
   * - clocks
     - every item passes: 20,632 clock pins on a built tree, clock pin slew
       31.0 ps at TT at worst (at most 60; 67.0 ps in the routed pass), port
       skew 43.7 ps at SS (at most 47.1), mean arrival at the port registers
       343 ps at SS, 260 ps at TT and 215 ps at FF. The check failed only on
       the pending row that still named the old miss, which is removed
   * - sdc, constrained, exceptions
     - pass, 20 of 20, 19 of 19 and 3 of 3
   * - slack
     - open: setup -20.7 ps at SS in func (3 of 42,503 endpoints, -35.4 ps
       in all, worst ``tap_arbiter.stage4_address[9]`` to
       ``decoder.record_value_q[22]``); hold -3.7 ps at FF in both modes (14
       endpoints, -21.3 ps in all, worst ``tap_arbiter.stage1_data[117]`` to
       ``stage2_data[117]``)
   * - electrical
     - open: slew over 0.32 ns on 245 pins at SS (worst 0.387 ns), 238 at TT
       and 266 at FF, in both modes; no port without a buffer and no tie-cell
       fault

The flow's figures on the same database (-20.7 ps setup, TNS -35.4 ps) equal
sign-off's; its hold (-8.4 ps) is 4.7 ps more pessimistic than sign-off's
(-3.7 ps). Against the routed pass (-60.4 ps on 290 endpoints, -5.6 ns; 1,005
pins over the slew limit, worst 8.36 ns) setup fell by two thirds and the
failing endpoints from 290 to 3. The slew misses come after routing: the
electrical repair at global route met the limit on global-route parasitics,
with no margin.
