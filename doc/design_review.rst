Design review
=============

The plan was reviewed before any design work by reading only, against the
requirements, the kit's SRAM and cell views and the sign-off tool's
documentation. Each row is a case that failed on the plan as first written,
worked through step by step. A second reading of the plan added rows S1 to S6.
Changes made while the interface specification was written are in the last
table and were held to the same cases.

The test column names the testbench run (``+case=NAME``) or flow run that
shows the fix. Runs are listed in the verification plan.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``dmp_ready`` falls at an edge while beat n is offered. With ready
       registered at the pin, the output register loads beat n+1 on the old
       ready and beat n is lost. Moving one beat every two cycles instead gives
       1,904 cycles a symbol against 1,390.
     - high
     - ``dmp_ready`` and ``mac_ready`` drive the output register's load enable
       and a two-entry skid buffer straight from the pin. Only the stall to the
       rest of the block is registered.
     - ``short_runs`` with ``dmp_ready`` toggling every cycle,
       ``config_readback`` with ``mac_ready`` toggling, ``workload`` for the
       cycle count
   * - R2
     - Users 6 and 7 share a loop-state word and close two cycles apart. User
       7's read is issued before user 6's write exists, so forwarding at read
       time returns the old word and user 6's update is lost. Frame-end clears
       and flagged users sharing a tap word fail the same way.
     - high
     - One arbiter per shared macro group. A masked write is merged at write
       time with the newest copy of its word, held in a short buffer of words
       with updates in flight.
     - ``word_sharing``
   * - R3
     - A symbol of 238 one-minislot users needs three loop-state accesses per
       user on one single-port macro. With the passes in sequence the symbol
       takes about 1,470 cycles.
     - high
     - The pilot pass runs ahead of the data pass in the buffer cycles that the
       data pass leaves free, and the data pass starts a run once its update is
       written. The loop filter also hands each run's new phase and delay to the
       data pass through a seed queue, so the data pass reads no loop state.
     - ``word_sharing``, ``workload`` (one symbol of 238 users) and its
       ``symbol_cycles``
   * - R4
     - Deciding minislot m's complementary pilots with sums that include
       minislot m−1 needs two complex products, a slice and an add in turn, at
       least four cycles a minislot. The pilot pass then takes about 950 cycles
       and a symbol about 1,950.
     - high
     - Minislot j of a run is decided with the run's sums through minislot j−3.
       The first three minislots, and any minislot with no pilot yet in reach,
       use the phase and delay predicted from the stored state. The interface
       specification defines this bit-exactly.
     - ``short_runs``
   * - R5
     - The kit SRAM drives its read data for one cycle only. When the
       registered stall takes effect, words already read are overwritten and
       every later beat is misaligned with its tags.
     - high
     - A read that has been issued always completes into a holding register of
       its consumer, so the macros never need to hold their outputs (see S3).
     - ``short_runs`` with ``dmp_ready`` toggling, ``orders`` with long stalls
   * - R6
     - A configuration packet right after a frame's last symbol is released when
       the passes end, which is when the walk starts. It rewrites user 41 while
       the walk clears user 40 in the same word, and the later write restores
       the other's old half.
     - medium
     - The walk belongs to its symbol. Configuration waits until it ends, and
       every memory access goes through the arbiters.
     - ``frame_end_config``
   * - R7
     - ``rst_n`` reaches the units two cycles after the pin. In those cycles
       ``fft_ready`` is still high and a beat completes into a writer that is
       about to reset, while the outputs keep offering.
     - medium
     - The handshake registers are forced low from the first reset stage, so
       they drop before any unit enters reset and rise only after every unit
       has left it. The interface specification gives the edges.
     - ``reset_mid``, with a beat offered in the first cycle after reset
   * - R8
     - With ``dmp_ready`` low the stall holds the lanes' clock gates shut. A
       one-cycle reset reaches the lanes while they get no edge, so they leave
       reset holding stale state.
     - medium
     - Each unit's reset forces its clock gate on. The least reset width is one
       cycle.
     - ``reset_stall``
   * - R9
     - A channel with 238 users past the threshold needs 238 records, which
       cannot be queued. The walk then waits on ``mac_ready`` while holding the
       map, and the input stops for all 16 channels.
     - medium
     - The walk never waits on the MAC. It rotates and records a user only when
       the 16-record queue has room, and otherwise leaves the user's state in
       the loop for its channel's next frame end (see S2).
     - ``record_backlog``
   * - R10
     - A pin register's clock-to-output at FF is about 45 ps, and SRAM hold
       with its 10% derate and 8 ps of uncertainty needs about 63 ps. All 1,316
       SRAM inputs fail, and five hold buffers each would crowd the pin
       channels.
     - medium
     - Each SRAM clock pin is tapped from the tree about 50 ps ahead of its pin
       registers. Hold buffers are budgeted separately.
     - Not met on the first pass. Each SRAM clock pin has its own buffer fed
       from the net above its pin registers' main leaf buffer, and the clock
       report at global route gives the SRAMs 11 to 38 ps behind the mean of
       their pin registers. Hold repair then put buffers on the SRAM inputs,
       which hold by 9.8 ps at worst with estimated parasitics.
   * - R11
     - At about 1.6 W/mm2, one feed point per bump on a 50 um grid gives about
       2.75% drop on average and about 4% over the lanes.
     - medium
     - Each 16 um bump pad feeds the M9 straps under it. The workload's power
       replaces the estimate, and the drop is read region by region.
     - sign-off ``ir`` with the workload's power (not yet run)
   * - R12
     - At SS the scan flop's clock-to-output is 84 to 98 ps, not 60, so the
       logic budget per cycle is about 700 ps.
     - medium
     - The timing budget was corrected.
     - placed timing at SS with scan flops

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The loop filter clears a flagged user on the frame's last symbol before
       the data pass, the walk and the record have used its phase, so that
       symbol is equalized with phase 0 and the record reads zero. Clearing
       only the integrators applies the correction twice.
     - high
     - The loop filter no longer flags. The walk runs after the data pass,
       reads phase and delay once, rotates the taps by them and clears all four
       fields, so the correction moves from the state to the taps once, between
       symbols.
     - ``frame_end_config``, ``record_backlog``, ``workload``
   * - S2
     - One flag bit served both the record and the tap rotation, which finish
       at unrelated times. A record drained early leaves the walk without its
       flag, and a record held by the MAC past the next frame end rotates twice
       and reports later figures.
     - high
     - The walk is the only consumer. It tests the threshold, rotates, clears
       and queues a record with the same figures in one step, and skips the
       user while the queue is full.
     - ``record_backlog``
   * - S3
     - With both passes active, a buffer macro is given data address A and then
       pilot address P. When the stall holds the read-data register, the macro
       moves on to P, and re-reading the held address returns P instead of A.
     - high
     - Issued reads always complete into a holding register behind the
       read-data register. The stall holds only the consumer side, and a new
       read is issued only when there is room.
     - ``word_sharing`` and ``short_runs`` with ``dmp_ready`` random and
       toggling, where both passes overlap
   * - S4
     - A run with no pilot still gives an angle (the CORDIC of zero), and a
       run with one pilot gives a slope, and the loop takes these as
       measurements.
     - medium
     - Phase and slope each have a validity condition. An invalid measurement
       gives zero error, so the loop advances by prediction and still writes
       the state.
     - ``short_runs``
   * - S5
     - A decision on user A's subcarrier corrects the rotator ten cycles later,
       when a later user C is already in it, so a noisy user rotates a
       4096-QAM user.
     - medium
     - A new run clears the lane's fine correction and drops decisions still in
       flight from the earlier run.
     - ``fine_loop``
   * - S6
     - The demapper cannot tell a pilot from a data subcarrier whose weight
       happens to be 0.
     - low
     - Weight 0 is reserved for subcarriers that carry no data, and data
       weights lie from 1 to 63.
     - ``orders``

Specification review
--------------------

The interface specification and the microarchitecture were reviewed the same
way before the RTL was written. Every row was fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Pilots summed without removing the predicted phase. With a delay of 4,096
       (about 20 ns) a 238-minislot run turns 1.86 times, A points 180° away
       and the loop takes a 179° error. Complementary decisions against A(j−3)
       fail the same way at 100 ns.
     - high
     - Each used pilot is turned back by r(φ(θp, τp, k)) before it is summed,
       so the sums hold only the residual, eθ = α and eτ = 8·β.
     - ``short_runs`` (238-minislot run), ``workload``
   * - V2
     - The delay update pivoted at subcarrier 0. A slope error of 10 units on a
       run at minislot 216 turned that symbol's data by 3.1°.
     - high
     - θ' carries rnd((τp − τ')·kc, 6), so a delay correction pivots about
       the run's centre.
     - ``fine_loop``, ``workload``
   * - V3
     - A granted user that sends nothing gives A = B = 0, the CORDIC of zero
       gives about 100°, and τ jumps by about 8,000.
     - high
     - Each measurement is valid only above a configured level
       (min_phase_energy, min_slope_energy).
     - ``short_runs`` (runs with no signal)
   * - V4
     - A user with two runs in a frame's last symbol had only its first run's
       taps rotated, because the first run cleared the state.
     - high
     - The walk keeps the users and figures of its crossings and rotates a
       later run of the same user with them.
     - ``word_sharing`` (a user with two runs at a frame end)
   * - V5
     - Taps belong to a channel's minislot, so a rotation written for user A
       stays with the minislot when the MAC gives it to user B.
     - medium
     - Stated as a source requirement: the MAC writes the tap of a minislot that
       changes owner.
     - none (a rule for the integrator)
   * - V6
     - With a skip rule tied to the queue's fill, whether user 17 is rotated
       depends on when ``mac_ready`` pulses, which a model without cycles
       cannot follow.
     - high
     - At most 8 crossings per walk, in run order, and the walk waits for room
       in the 16-record queue instead of skipping. The outcome no longer
       depends on the MAC's timing.
     - ``record_backlog``, with random ``mac_ready`` in other runs
   * - V7
     - The walk reads every run's state, so a frame's last symbol of 238 users
       takes about 1,260 cycles and one of a single user with 60 tap words
       about 1,450.
     - medium
     - The average still holds at six symbols a frame. The specification states
       that a frame's last symbol can take longer and that the source must be
       able to wait.
     - ``workload`` and its ``symbol_cycles``
   * - V8
     - Clearing Iθ and Iτ at a crossing drops the frequency estimate, and a user
       drifting 200 units a symbol shows a 2.3° transient after each walk.
     - medium
     - Only θ and τ, the phase and delay accumulators, are cleared. The
       integrators keep the drift.
     - ``record_backlog``, ``workload``
   * - V9
     - Buffer swap not ordered after the LMS writes and the walk, so the next
       pilot pass could read an old tap and the writer could overwrite a map
       half that the walk reads.
     - medium
     - The swap waits for ``lms_idle`` and ``walk_done``.
     - ``word_sharing`` (consecutive symbols of one channel)
   * - V10
     - Configuration drains the pipeline and a long readback holds the input
       while the MAC waits.
     - low
     - Stated in the specification as the cost of configuration.
     - ``config_readback``
   * - V11
     - A block reset in the middle of a packet makes later payload beats look
       like headers.
     - medium
     - The specification requires the source to restart at a symbol start or
       header after reset, and the demapper and MAC to drop a cut stream.
     - ``reset_mid``
   * - V12
     - k counted delivered subcarriers, so an exclusion band that is not sent
       turns every later minislot by the delay times the gap.
     - medium
     - Every bin of the span must be delivered, exclusion bands as excluded
       minislots or kind 3.
     - ``orders``

Decisions made with the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - decision
     - reason and check
   * - Two lanes
     - The demapper port carries two subcarriers a beat, so throughput is port
       bound at any lane count. A third lane only shortens the lanes' busy time
       and adds about 14,000 cells (one lane synthesizes to 13,600 to 14,500).
       The testbench's ``symbol_cycles`` of 1,245 shows the margin at two
       lanes.
   * - At most two pilots of a minislot are used
     - A minislot gets one or two pilots in a symbol with the usual patterns.
       Bounding the count keeps the pilot correlator to two equalizing
       multipliers at one minislot a cycle. Further pilots still leave with
       weight 0.
   * - Rectangular constellations for odd orders
     - Slicing stays a shift on each axis for every order from BPSK to
       4096-QAM. A demapper that expects cross constellations for 8, 32, 128,
       512 and 2048-QAM must be told.
   * - Excluded minislots end runs
     - An unused part of the spectrum carries no user, so it must not advance
       any user's loop.

Reading of the routed pass
--------------------------

The routed pass of the frozen RTL (flow of commit 1c3dc2d) was read against
the requirements and its own reports, and the faults below were found. Each
row names the run record that shows the figures before and after the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The flow's routed timing called ``extract_parasitics`` and then timed
       with no SPEF, so it timed pin loads without wire. On the routed
       database it gave +16.8 ps setup and -21.4 ps hold, against sign-off's
       -60.4 ps and -0.1 ps, and register insertion of 220 to 252 ps.
     - high
     - Extraction writes a SPEF, which is read back for each corner, with the
       platform's via resistances set first. On the same database the flow
       now gives -60.4 ps setup (TNS -5.6 ns) and -0.6 ps hold, and the clock
       report gives insertion of 320 to 410 ps at SS.
     - run record "Closure pass", correlation
   * - L2
     - The timing ECO wrote its database after extraction, which drops the
       detailed router's patches.
     - high
     - The database is written before any extraction, and the ECO reads the
       SPEF that detailed routing wrote after its own database. Its setup
       repair only resizes, since a buffering move stopped on a routed
       database's guides (RSZ-0074). The ECO writes its placed database and
       routes in a session of its own that reads the database alone, and
       counts the nets that it routes again. Run on the closure pass's routed
       database: 27 cells resized, 87 hold buffers, 253 nets to route again;
       the route read the whole design (43.6 GB, as the full route) and
       stopped 30 min in with DRT-1231 on an untouched cell's pin. A second
       attempt with that pin's net removed stopped 80 min in on another
       untouched pin. The ECO now swaps threshold flavours only, which
       moves no pin and needs no route: on the same database 16 setup and 47
       hold swaps took setup from -20.7 ps to +3.0 ps at sign-off in 10 min 43
       s and 3.9 GB, and its database passed routing, drc and lvs in the whole
       sign-off run. Closed.
     - ``flow/eco.tcl``; run records "Closure pass: repair that keeps its
       gains, and detailed routing" and "Closure pass: threshold-voltage ECO
       and the whole sign-off run"
   * - L3
     - Setup repair was off by default, took 20% of the failing endpoints when
       on, and every repair returned the sliced registers to ``SDFHx1`` of one
       flavour.
     - high
     - Setup repair runs on every failing endpoint after placement, the tree
       and global route, with a 10 ps margin and 10 passes. A sliced register
       keeps the flavour that repair gives it and only its width is held.
       Returning widened registers to their width after the repair took the
       global route's slack from +10.0 ps to -20.6 ps, so setup repair now
       runs with the wider scan flops barred: after the tree +7.7 ps (was
       -25.7 ps), at global route -10.1 ps (was -65.5 ps).
     - run records "Closure pass", stage table, and "Closure pass: repair
       that keeps its gains, and detailed routing"
   * - L4
     - 13,708 hold buffers (9% of the cells), all ``BUFx2``: 4,578 on scan
       hops, 2,432 on SRAM inputs and 6,698 on functional paths.
     - medium
     - The kit's HB hold buffers are allowed, the hold margin is 4 ps on top
       of the 8 ps uncertainty, the chains are stitched again leaf by leaf
       after the tree, and the SRAM tap buffers sit halfway to the SRAM clock
       pin. After the tree: 2,106 hold buffers (161 scan, 317 SRAM, 1,628
       functional), all ``HB4xp67``.
     - clock report; run record "Closure pass"
   * - L5
     - A placement density of 0.66 against about 43% of cells in the free
       core packed the cells into the middle of the core.
     - medium
     - The density target is the cells' share of the free core plus 10
       points (45.2% + 10 = 0.55).
     - run record "Closure pass", placement pictures
   * - L6
     - The slice plan held the SRAM pin registers and one register stage of
       each lane (2,660), while the requirements slice every register of the
       lanes and the tap path.
     - high
     - Every register of both lanes (2,256) and the 1,132 registers of the tap
       path (tap read data through the LMS update to tap write data) are
       sliced, 5,920 with the pin registers, each bus in one column in bit
       order. The columns stand where a first placement put the buses, and a
       bus that talks to SRAM pin registers spans those pins' rows. Stage
       columns grown outward from the SRAM edges were tried first and cost
       230 ps at placement.
     - layout check ``slice_lanes`` and ``slice_registers``; run record
       "Closure pass"
   * - L7
     - Nothing in the flow aimed at the 60 ps clock slew at TT, and one
       register clock pin had 67 ps.
     - medium
     - The tree is built and repaired to 70 ps at SS with its buffers at most
       40 um apart, and the clock report times every register clock pin at TT in a
       session of its own and fails over 60 ps. On the routed database of the
       earlier pass it gives 67.0 ps at ``lane_even.tap_1[21]``, as sign-off
       did. On the closure pass's routed layout sign-off reads 31.0 ps at
       worst, and its clocks check passes.
     - ``scripts/clock_slew_tt.tcl``; run record "Closure pass"
   * - L8
     - Design review R10's SRAM clock lead was settled on unannotated timing.
       Annotated, the routed pass clocked three tap memories 14 to 37 ps after
       their pin registers at SS, and 2,432 hold buffers stood on SRAM inputs.
     - medium
     - The tap buffer sits halfway between its driver two tree levels up and
       the SRAM clock pin, which took the SRAM clock pins' slew from up to 241
       ps to 56 ps at TT. After the tree the SRAMs lead their pin registers by
       -7.8 to +30.9 ps at SS (-10.6 to +13.2 ps at FF), and 317 SRAM inputs
       took a hold buffer. On the final database the SRAMs lead by 3.7 to
       30.0 ps at SS (-8.3 to +13.9 ps at FF), short of 50 ps, but timed one
       corner a session on sign-off's parasitics every SRAM input holds by
       2.2 ps at worst at FF with no hold buffer, and the read data leaves
       603 ps at SS (estimates, typical-only views). The lead that the layout
       gives stands in the plan, and the row is closed.
     - clock report; run record "Closure pass: threshold-voltage ECO and the
       whole sign-off run"
   * - L9
     - The VSS rise (2.55%) was higher than the VDD drop (1.39%), unexplained.
     - low
     - The VSS bump columns stand at x = 50 to 250 um and the VDD columns at
       25 to 275 um, so the outer 50 um on each side, over the symbol buffer,
       the minislot map and ``taps[3]``, is fed on VSS only sideways through
       the M8 and M9 mesh. The regions there read 2.19 to 2.55% against 1.29
       to 1.63% in the middle. The bump array is the chip's, so it stays.
       Read again on the final database after setup repair and the ECO: VSS
       2.41% at (273.7, 59.4) um, in the east strip, and VDD 1.27%.
     - run records "Closure pass" and "Closure pass: threshold-voltage ECO
       and the whole sign-off run"
   * - L10
     - No hand-off views were built. A Liberty view written with both corners
       loaded carries the slow clock-to-output into the fast view, and the
       clock's driving cell enters every arc.
     - medium
     - Each Liberty view is written in a session with only its corner loaded,
       from the functional SDC with the clock port's driving cell taken out
       and read before the SPEF. ``make handoff`` builds every view.
     - ``make check-views``; run record "Hand-off views"
   * - L11
     - The routed pass broke the slew limit on 1,005 pins (8.36 ns from one
       ``TIELOx1``) and left four ports without a port buffer. On the closure
       pass those are gone, but 245 pins at SS on eleven nets are over 320 ps
       after routing: six nets of 70 to 164 loads wired on M2 and M3, and five
       weak drivers on 100 to 220 um of wire, all passed by global route's
       estimate.
     - high
     - Tie cells are split and every port gets a buffer (closed in the whole
       sign-off run). Electrical repair now splits nets of more than 40 loads
       and repairs at global route 20% under the limits, with the wider scan
       flops barred, and again in a later round with the incremental route
       open, after the legalizer's moves. Routed and signed off, the next
       pass had 2 pins over, at 326.9 ps on one net of an ``INVx1`` on 111 um
       of wire. The timing ECO now swaps such a driver to a faster flavour:
       285.9 ps on the same route, and the second whole sign-off run of the
       next pass passed electrical with the worst pin at 285.9 ps. Closed.
     - run records "Closure pass: threshold-voltage ECO and the whole sign-off
       run" and "Next pass: the slew fixes from a clean build folder"
   * - L12
     - 3,897 of 20,833 registers' next states in the routed pass could not
       be paired with the RTL (recoded state machines, cloned address
       registers, renamed arrays, constant record fields).
     - high
     - Register-keeping synthesis, and the RTL stores no constant record or
       mask field (commit 4b59c0a). The rtl check passes every item on the
       closure pass's final database: 21,016 of 21,017 registers proved, the
       last on 64 random runs of 20,000 cycles. Closed.
     - run record "Closure pass: threshold-voltage ECO and the whole sign-off
       run"
   * - L13
     - The port budgets count from the register nearest the mean clock
       arrival, which the constraints choose when they are read. The timing
       ECO read them before the SPEF and chose a register 9.3 ps earlier than
       sign-off's, so a path from ``mac_ready`` read +8.9 ps in the ECO and
       -0.35 ps at sign-off.
     - high
     - The ECO reads the SPEF before the constraints: the same path then
       reads +0.25 ps on sign-off's SPEF, within 0.6 ps. The routed timing
       session and the report sessions now read their parasitics first too
       (commit 19f3e9f). In the release run the final stage's report read
       +3.2 ps and +2.1 ps against sign-off's +2.5 ps and
       +2.1 ps. The repair stages up to global route still read the
       constraints before any parasitics: at global route the stage saw
       +10.0 ps and its report session +6.6 ps. The ECO, which reads the
       SPEF first, settles the port paths, so this part stays open as low.
     - run records "Next pass: the slew fixes from a clean build folder" and
       "Release 1.0"
   * - L14
     - The detailed router reached 47.6 GB on a 48.3 GB machine, the same at 8
       and at 12 threads, and the next pass's route needed a swap file added
       by hand.
     - high
     - The router keeps every worker of a batch (a quarter of an iteration's
       windows) until the batch ends, and with the C library's allocator the
       freed memory stayed with the process from batch to batch. The
       router's session now loads jemalloc, which returns it. In the release
       run, with no swap file, the router peaked at 43.7 GB and finished in
       1 h 02 min of routing against 1 h 26 min, leaving 4.5 GB. One batch
       is now the whole peak, and the router has no setting for its size.
     - run records "Router memory" and "Release 1.0"

Area recovery review (release 1.1)
----------------------------------

The plan's section on area recovery for release 1.1 was reviewed by reading
only, against the requirements and the plan, by a reviewer who had no part in
it. Rows A1 to A13 are its findings. The plan was then fixed where the rows say
so, before the RTL of release 1.1 was frozen. Rows A14 and A15 come from the
trial runs of release 1.1 (run record "Area recovery for release 1.1"), and
row A16 from its first full run (run record "Release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A symbol that one user holds whole takes 1,434 cycles, and 1,459 on
       average over frames of six, against 1,390. The throughput table gave
       1,240 for it and about 250 cycles for the walk, which takes about 624
       with one user's 60 tap words rotated.
     - high
     - The miss is release 1.0's and comes from the three-back decision rule
       of the specification (R4), which the area changes leave alone. The
       plan's table now gives the built figures, and the miss stands in
       ``signoff/pending`` with its figure. The area changes were judged by
       not moving the 1, 2, 17 and 238 user figures.
     - control unit tests (``upt_throughput_tb``, +users=1 fails), tracking
       unit test (walk cycles)
   * - A2
     - The queue cuts were measured one at a time, and the cycle comparison of
       the port handshakes covered only the tap, loop state and map changes.
       A frame end of 238 users that all cross was not run.
     - medium
     - The frozen RTL with every change gives 1,458, 1,259, 1,084 and 1,176
       cycles for 1, 2, 17 and 238 users and 1,245.5 on the workload, and the
       testbench passes every run. A walk records at most 8 crossings (V6),
       so the MAC port sees at most 8 walk records a frame. The buffer reads
       return one cycle sooner by design, so the port handshakes are not
       compared cycle by cycle for the whole RTL.
     - testbench, control unit tests, ``record_backlog``
   * - A3
     - The shared write registers are not on their SRAMs' clock leaves, so the
       SRAM clock lead no longer sets the hold margin at the write-data pins.
       A register clocked 2.2 ps earlier than 1.0's pin register against its
       SRAM misses hold at FF.
     - medium
     - Hold repair may buffer those pins. The clock report gives the hold
       slack at every SRAM input and the SRAMs' lead over the registers that
       drive them, and sign-off times hold at FF.
     - sign-off hold at FF of ``release_1_1`` (+2.1 ps, after the hold
       ECO of A16)
   * - A4
     - The merge loop of each arbiter (first history register, forward select,
       merge, first history register) had 51 ps at SS on release 1.0. Placing
       the first history register at a macro's pin edge stretches that loop.
     - medium
     - The trial placement reports the merge paths. If they miss, the first
       history registers are left to the placer, and the tap path's write end
       is found from the tap macros' write-data pins instead.
     - trial placement ``trial_1_1``
   * - A5
     - The plan's rule for finding read-word pin registers through select
       logic would also take the sequencer's queues, which take the buffer
       word through a select.
     - medium
     - Only registers whose names match the pin-register patterns
       (``*address_q*``, ``*enable_q*``, ``*read_data_q*``, ``*word_q*``,
       ``*arbiter.history1_data*``) are considered, and the plan says so. The
       queues are placed freely.
     - placement log (868 pin registers)
   * - A6
     - Bit i of a group shares a row only if the macros of a face-to-face pair
       mirror each other about the vertical axis (R0 with MY, MX with R180).
     - low
     - The floorplan script sets every orientation: the symbol buffer MY, R0,
       MY, R0, and the loop state MX and the taps R180, MX, R180, MX. MY only
       mirrors x, and R180 flips y as MX does, so every group has one bit
       order. The plan now says so.
     - floorplan stage (``outline.txt``)
   * - A7
     - ``mac_ready`` has 941 − 520 − 30 = 391 ps for its gate and enable
       fan-out, not the 530 ps that the plan gave both ready inputs.
     - medium
     - The timing budget gives each its own figure. The path was release
       1.0's worst at sign-off (+2.5 ps).
     - sign-off slack
   * - A8
     - The plan still fixed release 1.0's core and said later logic changes
       are ECOs on the routed database.
     - medium
     - Release 1.1 is a new RTL freeze with its own outline, derived the same
       way and stated in the plan and README. The 55,000 um2 goal joins the
       locked 61,246 um2 one in the sign-off configuration.
     - floorplan stage, sign-off goals
   * - A9
     - The mapping saving was estimated, not measured in its final form, and
       the trial had no pass criterion.
     - medium
     - Every figure in the section is now from synthesis of the frozen RTL
       with the final mapping. The trial passes with setup at SS within 5%
       of the period (47 ps) after placement, global-route overflow no worse
       than release 1.0's and SLVT under 28%.
     - trial placement ``trial_1_1``
   * - A10
     - The counts did not add up: three cell counts for release 1.0, flop and
       cell savings that do not match the itemized registers.
     - low
     - One table of measured netlists now gives cells, flops and area for
       each step.
     - plan
   * - A11
     - Stale statements: every pin registered with no logic between, 168 um of
       stacked macros against a taller core, a neck of 35 and 105 um, 1.6
       W/mm2, 850 ps for the write path, two read slacks.
     - low
     - Corrected in the plan at the RTL freeze.
     - plan
   * - A12
     - The same power on a die 10% smaller raises the power density by about
       11%, and the static drop was not checked again.
     - low
     - Sign-off's IR check runs on the 1.1 layout with the same bump model.
     - sign-off ir of ``release_1_1``: 2.36% (16.5 mV) on the worst rail
       (estimate)
   * - A13
     - The plan did not say whether the tap arbiter's third stage can hold
       while the macro is read again, nor the slack of the even lane's
       stage-5 tap, which now drives both lanes' equalizers.
     - low
     - The arbiter's stages advance every cycle and never hold, so the word
       registered at the end of the third stage is always its own request's.
       The lane tap's slack is read on the trial placement.
     - testbench ``word_sharing``, trial placement ``trial_1_1``
   * - A14
     - On the trial placement of release 1.1 the slice script put one bit of
       the odd lane's weight register 190 um east of its column, and the path
       into it read -536.7 ps at global placement. Where a column's x lies in
       a gap between row segments (beside a macro), the search took each
       farther free site as the best. Release 1.0's slice plan had the same
       fault: 126 of its 3,388 lane and tap-path registers stood more than
       30 um from their columns, up to 228 um.
     - high
     - The search keeps the nearest free site of each segment. Every lane and
       tap-path register of release 1.1's plan stands within 9.2 um of its
       column's x.
     - trial placement ``trial_1_1``, slice plan (``slice_plan.csv``)
   * - A15
     - After the clock tree of the frozen netlist, with placement parasitics,
       two register clock pins read 85.9 and 151.4 ps at TT
       (``writer.low_half[57]`` the worst) against 60 ps, and the SRAM clock
       pins 28.9 to 130.3 ps; with global-route parasitics the register pins
       read 87.2 and 179.5 ps and the SRAM clock pins up to 176.5 ps.
     - medium
     - Two causes. The tree builder left three registers on trunk nets, each
       behind 9 to 14 buffer inputs and up to 47 um from the driver; the tree
       stage now moves every register on a trunk net to the nearest leaf net
       below it. The SRAM tap nets end on a clock pin, so global route laid
       them on M2 and M3, and with the anchors up to 145 um from the pins the
       tap buffer halfway left 36 to 72 um of such wire; a pin more than
       40 um from its anchor now gets a second buffer beside it, and the long
       wire is a trunk net on the clock layers. Trial ``trial_1_1c_cts`` on
       the same placement: worst TT clock slew 24.8 ps at the registers and
       31.5 ps at the SRAM clock pins (placement parasitics), setup +3.35 ps,
       hold +0.31 ps, SRAM input hold +3.6 ps with no buffer, the SRAMs 6.1 to
       50.4 ps ahead of their pin registers at SS.
     - clock report and sign-off clocks of the release 1.1 run
   * - A16
     - The first full run of release 1.1 (``release_1_1_first``) failed two
       sign-off items. Hold at FF missed by 7.7 ps on
       ``taps[3].sram.macro/addr_in[4]`` (11 SRAM inputs of ``taps[1]`` and
       ``taps[3]`` under 0), whose paths were R already, so the swap ECO could
       not slow them. Port skew at SS was 49.6 ps against 47.05 ps on
       ``taps[3].sram.chip_enable_q``, whose leaf buffer sits behind a 51 ps
       input wire. The tree stage's estimate had given the SRAM inputs
       +3.6 ps; on the extracted wires the two-buffer tap of ``taps[3]`` put
       the SRAM 5.1 ps ahead of its pin registers at SS and 2.3 ps at FF.
     - high
     - A hold ECO stage after the swaps: a port register over 42 ps from the
       mean clock arrival gets its leaf buffer one flavour faster, kept only
       if it nears the mean and setup holds, and each endpoint still under
       the 2 ps hold margin with 100 ps of setup slack gets one hold buffer,
       with the touched nets routed again. In ``release_1_1``: three leaf
       buffers to SL and 28 hold buffers on tap SRAM inputs; routed timing
       +3.9 ps setup and +2.1 ps hold.
     - sign-off slack and clocks of ``release_1_1``

Overlapped pilot pass review (release 1.2)
------------------------------------------

Release 1.2 lets the next symbol's pilot pass run in the other buffer beside
the present data pass, and deepens the seed queue to 20 runs. The change was
read against the specification's processing order and worked through by
simulation against the model: 60 random cases of 14 symbols on four channels
(symbols of 1 to 256 minislots, excluded minislots anywhere, repeated users,
users shared between channels, same-channel pairs, frame ends, readback and
state writes between symbols), resets of 1 and 3 cycles in the middle of an
overlapped pair, frame ends on either symbol of a pair, a filled seed queue,
and 72 symbols whose live minislots end early, each under steady, random and
burst port timing.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A register write, then a 9-minislot symbol on channel 0 whose minislots
       5 to 8 are excluded, then a 2-minislot symbol on channel 1. The first
       pilot pass was judged drained in the cycle in which it still asked for
       tap word 2, which no live minislot used. The next pass started one cycle
       later, reset its tap queue and took the late word as its word 0, so
       channel 1's minislot 0 was equalized with channel 0's tap and output
       beat 1,236 differed from the model. With a one-minislot second symbol
       the surplus response wrapped the outstanding count and the block hung.
       18 of the 72 early-ending geometries failed.
     - high
     - Tap reads stop once the pass's last minislot has left the sequencer,
       and the drain waits for the reads already issued. Every case above then
       passes.
     - case ``pilot_tail`` in the control unit tests (stalls on the RTL
       before the fix), and the replay bench's assertion that no response
       comes with none outstanding (fires on the RTL before the fix)
   * - P2
     - The plan claimed that 20 seeds keep every measured split under 1,300
       cycles, but 200 + 38 runs with rotating walks take 1,373.2.
     - low
     - The plan gives the measured figure.
     - control unit tests, throughput
   * - P3
     - Symbols of one channel back to back: the next pilot pass must read the
       taps that the present LMS writes, so it waits for the release, and a
       stream of one-user symbols on one channel takes 1,475.3 cycles a symbol.
     - medium
     - None in release 1.2. The requirements' 16 channels interleave, and the
       interface specification (Throughput) states the condition. The worst
       split measured on one channel, 1,536.7 cycles with every walk
       rotating, stands in ``signoff/pending``.
     - control unit tests, ``+users=1 +channels=1``
   * - P4
     - Run ``release_1_2``: the project's scan shift check failed on chain 6,
       which forks after 2,309 flops. The clock tree stage restitches each
       chain in clock-leaf order and moved the old tail's loads toward
       ``scan_out`` only through nets of one load, but the old tail
       (``taps[0].sram.chip_enable_q``) fed its logic and the port buffer
       through one placement buffer, so ``scan_out[6]`` stayed on it and the
       new tail drove no port.
     - high
     - The port's own buffer moves to the new tail (commit 25d5e9f). The
       tree stage with the fix, run on ``release_1_2``'s placed database,
       gave eight chains of 2,309 flops, each ending at its port (chain trace
       only). The chain ends are now chosen by clock arrival (P5), and on run
       ``release_1_2_cts`` the scan shift check passed on all eight chains.
     - scan shift check
   * - P5
     - Run ``release_1_2``: port skew 68.2 ps at SS (77.2 ps at FF) against
       47.05 ps at ``taps[3].sram.chip_enable_q``, with those of ``taps[0]``
       and ``taps[1]`` also over. These SRAM pin registers end scan chains,
       so they are port registers, and their leaves sit behind the SRAM clock
       taps. The hold ECO's leaf swaps reached the fastest flavour at 56.1 to
       74.1 ps by the flow's arrivals.
     - high
     - The tree stage's restitch keeps a head within 15 ps of the mean clock
       arrival, or takes the flop within it nearest ``scan_in``, and ends each
       chain on the flop within it, off the head's leaf, nearest ``scan_out``
       (commit 9380b00). Run ``release_1_2_cts`` gave 19.5 ps at SS and 18.1 ps
       at FF, with no leaf swap in the hold ECO.
     - sign-off clocks
   * - P6
     - Runs ``release_1_2`` and ``release_1_2_cts``: the port buffers that
       global placement puts at the pins move with the logic in its
       timing-driven pass. 87 of 263 signal ports have their nearest cell more
       than 25 um away in x plus y, ``mac_data[20]``'s buffer 141.2 um, so its slew broke
       the limit after routing.
     - low
     - The hold ECO sizes such a buffer up (``ECO_PORT_BUFFER``). Holding the
       buffers in place through the second global placement needs a new
       layout run and was not tried.
     - sign-off electrical and port slack
