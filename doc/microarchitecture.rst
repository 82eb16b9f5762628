Gyrolite-UPT microarchitecture
==============================

This page describes how the RTL is divided into units, how the units talk to
each other and to the memories, and which rules each unit must keep so that the
block gives the results of the interface specification. It is the reference for
anyone changing one unit without reading all the others.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - module
     - contains
   * - ``upt``
     - reset stages, clock gates, every unit, the memory arbiters and the ten SRAM wrappers
   * - ``upt_symbol_writer``
     - input port, symbol buffer and map writes, control beat routing
   * - ``upt_pass_sequencer``
     - ping-pong state, pilot pass and data pass issue, configuration and walk ordering
   * - ``upt_config_decoder``
     - packet decoding, configuration registers, memory writes and readback
   * - ``upt_pilot_correlator``
     - pilot equalization, complementary decisions, running sums per run, the walk's tap rotation
   * - ``upt_angle_extractor``
     - one CORDIC pipeline (``upt_cordic``) for both sums of a run
   * - ``upt_loop_filter``
     - state reads at run start, loop update, state writes, seed queue for the data pass
   * - ``upt_lane`` (two)
     - ``upt_rotator``, two ``upt_complex_multiplier``, ``upt_slicer``, fine phase loop
   * - ``upt_tap_updater``
     - LMS accumulation and tap writes, frame-end walk
   * - ``upt_output_stage``
     - output register and skid buffer, stall generation
   * - ``upt_record_port``
     - record queue and MAC port
   * - ``upt_memory_arbiter``
     - one per shared macro group: fixed priority, read-modify-write merging
   * - ``upt_sram_256x128``, ``upt_sram_256x64``
     - the kit's ``fakeram_256x128`` and ``fakeram_256x64`` with registers on the control pins and, where set, on the read data
   * - ``upt_clock_gate``
     - the kit's ``ICGx1_ASAP7_75t_R``

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - word layout
   * - symbol buffer
     - 4 x 256x128
     - Buffer b uses macros 2b and 2b+1. Word w (subcarriers 4w to 4w+3) is in
       macro 2b + w[0] at address w[8:1], subcarrier 4w+j in bits [32j+31:32j].
   * - loop state
     - 1 x 256x128
     - User u at address u[8:1], bits [63:0] for even u and [127:64] for odd u.
       θ [15:0], Iθ [31:16], τ [47:32], Iτ [63:48] within the half.
   * - minislot map
     - 1 x 256x64
     - Minislot m of buffer b at address {b, m[7:1]}, bits [31:0] for even m.
       Entry: user [8:0], QAM order [12:9], kind of subcarrier i at [14+2i:13+2i].
   * - taps
     - 4 x 256x128
     - Tap of channel c, minislot m in macro c[1:0] at address {c[3:2], m[7:2]},
       bits [32p+31:32p] with p = m[1:0].

The writer fills one buffer while the passes read the other. A buffer goes
back to the writer only when its data pass has ended, every LMS write has been
taken (``lms_idle``) and the walk, if any, has ended (``walk_done``), so the
writer never overwrites a map half that the walk still reads. Once the present
symbol's pilot pass has left the sequencer's queues, the next symbol's pilot
pass starts in the other buffer, beside the present data pass. It waits for the
release instead when the present symbol ends a frame, because the walk needs
the correlator and rewrites states and taps, or when both symbols are on one
channel, because the next pilot pass must read the taps that the present LMS
writes. Every other macro sits behind one ``upt_memory_arbiter``.

Each wrapper registers its macro's chip enable, write enable and address. The
data registers are shared by every macro of a group that would otherwise load
the same word, and the symbol buffer's read words go straight into the
sequencer's queues. The placement script puts every register on a data pin in
the row of that pin, beside one macro of its group.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - holds
   * - ``buffer_write_word_q`` in ``upt``
     - 128
     - the writer's word, for all four buffer macros
   * - ``history1_data`` in each arbiter
     - 128 or 64
     - the merged word of stage 4, written by the group's macros
   * - ``read_word_q`` in ``tap_arbiter``
     - 128
     - the word of the tap macro named by the stage 3 address
   * - ``read_data_q`` in ``loop_state`` and ``minislot_map``
     - 128, 64
     - the macro's word

A buffer read issued in cycle t reaches the macro pins in t+1, and the macro
drives the word in t+2, when the sequencer's queue takes it. The sequencer gives
each buffer its own enables and address and takes all four words, so the pilot
pass can read one buffer in the cycle that the data pass reads the other. Each
pass selects its words by its own buffer, which holds until every read of that
pass has returned.

Memory client ports
~~~~~~~~~~~~~~~~~~~

Every client of an arbiter has the same port. A request is taken on a rising edge
where ``req_valid`` and ``req_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (client view)
     - meaning
   * - ``req_valid``, ``req_ready``
     - out, in
     - request handshake
   * - ``req_write``
     - out
     - 1 for a write
   * - ``req_address``
     - out
     - word address, with the macro number above it for the tap memories
   * - ``req_mask``
     - out
     - one bit for each 32-bit part of the word that the write changes
   * - ``req_data``
     - out
     - write data, in place within the word
   * - ``rsp_valid``, ``rsp_data``
     - in
     - read data, in request order for each client, never refused

A write changes only the parts in its mask. It is merged with the newest copy of
its word, which includes every write taken before it from any client, so a client
never needs the other parts. A read returns the word with every write taken before
it. Each request runs down a four-stage pipeline: the macro read goes out in the
first stage, and the fourth merges the masked parts and writes the word back.
The macro's word is registered at the end of the third stage. The merged word
goes into ``history1_data``, which drives the macros' write data in the next cycle.
The last two merged writes are forwarded into a request whose word they hit,
because they reached the macro after that request's read. A request is refused
while the third stage holds a write, so a write costs two macro slots. A read's
data returns three cycles after it is taken. Priorities are fixed and listed in the
arbiter's instances in ``upt``.

Stall
-----

``dmp_ready`` drives the output register's load enable and a two-entry skid
buffer directly. The stall that the rest of the data pass sees is registered.
It freezes the data pass issue, the lanes (through their clock gates) and the
tap updater's LMS input, all on the same edge. A memory read that was already
issued completes into a holding register of its consumer, so no read in flight
is lost and the macros never need to hold their outputs. The pilot pass, the
loop filter and the writer are not stalled by the demapper.

Lane
----

A lane takes one subcarrier per cycle of its clock and gives the result a fixed
number of cycles later. Within a run its input has no gaps, so the fine phase
loop, which closes in ten cycles, corrects subcarrier n + 10 with the decision
on subcarrier n. Between runs there can be gaps. A new run clears the fine
correction, and decisions still in flight from the earlier run are dropped.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - phase: seed or previous phase plus step, plus fine correction
     - 1
   * - sine and cosine
     - 2
   * - rotate, u = x·r
     - 2
   * - equalize, y = u·w
     - 2
   * - slice and error
     - 1
   * - phase detector
     - 1
   * - loop gain and accumulate
     - 1

The phase detector starts in the slice stage: the error never saturates (it
stays within ±24,576), so e_Q·d_I − e_I·d_Q equals y_Q·d_I − y_I·d_Q and the
partial products can start from y. A run start clears the loop flag of every
stage in flight, which drops the earlier run's decisions.

Lane ports. ``in_seed``, ``in_step``, ``in_valid`` and ``in_run_start`` feed
the phase adder before the first register, so they must come from registers
next to the lane. The other inputs are registered inside the lane.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``in_valid``
     - in
     - 1
     - a subcarrier this cycle
   * - ``in_run_start``
     - in
     - 1
     - first subcarrier of a run in this lane
   * - ``in_seed``
     - in
     - 22
     - θ'·64 + τ'·k mod 2^22 for this subcarrier, used when ``in_run_start``
   * - ``in_step``
     - in
     - 22
     - 2·τ' mod 2^22, the phase step to the lane's next subcarrier
   * - ``in_sample``
     - in
     - 32
     - x, Q1.15
   * - ``in_tap``
     - in
     - 32
     - w of the minislot, Q2.14, for a lane with its own tap pipeline
       (``OWN_TAP``, the even lane)
   * - ``shared_tap``
     - in
     - 32
     - w at stage 5 from the other lane, for a lane without its own tap
       pipeline (the odd lane)
   * - ``in_kind``
     - in
     - 2
     - subcarrier kind
   * - ``in_order``
     - in
     - 4
     - QAM order of the minislot, 0 for an excluded minislot
   * - ``fine_shift``
     - in
     - 5
     - from the loop gain register
   * - ``in_tag``
     - in
     - parameter
     - carried to ``out_tag`` unchanged
   * - ``out_valid``, ``out_tag``
     - out
     - 1, parameter
     - eight cycles after the input
   * - ``out_sample``
     - out
     - 32
     - y, or 0 for an excluded minislot
   * - ``out_weight``
     - out
     - 6
     - 1 to 63 for data, else 0
   * - ``out_error``, ``out_rotated``
     - out
     - 32, 32
     - e and u for the LMS update
   * - ``equalizer_tap``, ``out_tap``
     - out
     - 32, 32
     - w at stage 5 for the other lane, and w with the results for the LMS
       update (0 for an excluded minislot, and from the even lane only)
   * - ``out_lms``
     - out
     - 1
     - the subcarrier takes part in the LMS update
   * - ``busy``
     - out
     - 1
     - some stage holds a subcarrier, for the clock gate

Pilot pass and loop filter
--------------------------

The sequencer sends the pilot pass one minislot a cycle at most: its first two
pilot samples, the map entry, the tap, the minislot number and the run's first and last
flags. The loop filter reads the user's state when a run starts and hands the
predicted phase and delay to the pilot correlator, which holds the run's first
minislot until they arrive. At the run's end the correlator sends the sums to the
angle extractor and the loop filter finishes the update.

The angle extractor has one CORDIC, which takes A in the cycle the sums arrive
and B in the next. The correlator therefore lets a run's last minislot leave its
queue only if the previous cycle's minislot was not a last one, so runs end at
least two cycles apart. This costs nothing in practice, because every run also
needs a loop-state read and a write, which take three macro slots.

From its fourth minislot on, a minislot is decided against the narrowed sum of the
minislot three back in its run. That sum is formed in stage 12, narrowed and written
into a three-entry history at the end of stage 13, and read in stage 8, with the
write of the same cycle forwarded. The correlator therefore lets such a minislot
leave its queue no earlier than five cycles after the minislot three back, so a
run passes at most three minislots in five cycles. While the data pass runs in the
same buffer, the pilot pass gets a buffer cycle only every other cycle anyway. The CORDIC does one
iteration a stage, and the angles leave 16 cycles after the sums arrive.
The loop filter holds 12 runs in flight, which was derived as enough for a run
every 4 cycles (238 one-minislot users) before the CORDIC took one iteration a
stage. Each run now stays 7 cycles longer, and the figure has not been derived
again. The workload run still meets its cycle count with it. The loop filter writes
only the user's half of the word, which the arbiter merges. A run whose user still
has an update in flight waits for it. Updated states go, in run order, into a seed
queue from which the data pass takes each run's (θ', τ'). The queue holds 20
runs. With fewer, a symbol that ends in many short runs keeps its last
minislots in the sequencer until its data pass nears the end, and the next
symbol's pilot pass, which cannot start before they leave, is too late to
finish a long first run in time.

Data pass and LMS
-----------------

The data pass starts a run when its seed is at the head of the seed queue. It
reads one buffer word every two cycles, alternating between the buffer's two
macros, and the minislot's tap once per minislot, ahead of need. Each lane gets one
subcarrier a cycle. Lane results leave in pairs, one beat a cycle, to the output
stage. The tap updater sums e·conj(u) over each minislot's data subcarriers and
writes w − Δ as a masked write to the tap word, using the tap value that the lanes
used, which the even lane's tap pipeline gives with the results. A minislot with
no data subcarrier in the update (an excluded one among them) keeps its tap and
is not written.

Frame-end walk
--------------

When a frame's last symbol has finished its data pass and its LMS writes, the
sequencer starts the walk and waits for it before the next symbol's passes or any
configuration. The walk reads the map of the finished symbol, rebuilds its runs,
reads each run's user state and rotates, clears and records as the specification
says. The tap rotation w·r(φ(θ, τ, 8m + 4)) is the pilot correlator's coefficient
c_m, so the walk feeds θ, τ, m and the tap into the correlator's first stage
(``rotate_select`` high for the whole action) and takes w' from its coefficient
multiplier seven cycles later. No pilot pass runs during a walk.

The walk keeps the users and figures of its first 8 crossings in a small table,
so a later run of the same user is rotated with the same figures, and it waits
while ``record_room`` is low before it queues a record.

Reset
-----

``rst_n`` is registered once at the south edge (first stage) and once more in
``upt`` for the units. The port handshake registers are forced low while either
stage is low, so no transfer happens while any unit is in reset. Each unit's
reset also turns its clock gate on.

Unit interfaces
---------------

Streams are valid/ready, taken on an edge where both are high. Samples are
packed with subcarrier i of a group in bits [32i+31:32i].

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - fields
   * - pilot minislots
     - sequencer, pilot correlator
     - ``pilot_first_sample``, ``pilot_second_sample`` [31:0] (the first two
       pilots of the minislot), ``pilot_entry`` [31:0] (map entry, bits [12:9]
       and [31:29] zero),
       ``pilot_tap`` [31:0], ``pilot_minislot`` [7:0], ``pilot_first``,
       ``pilot_last`` (the run's first and last minislot),
       ``pilot_polarity`` [31:0] (of the symbol's channel). Excluded minislots
       are not sent.
   * - seeds
     - loop filter, sequencer
     - ``seed_phase`` [15:0], ``seed_delay`` [15:0]: θ' and τ' of each run, in
       run order
   * - LMS pairs
     - lanes (through ``upt``), tap updater
     - ``lms_valid``, ``lms_error`` [63:0], ``lms_rotated`` [63:0],
       ``lms_use`` [1:0] (lane 0 in the low part), ``lms_tap`` [31:0],
       ``lms_channel`` [3:0], ``lms_minislot`` [7:0], ``lms_minislot_end``
       (the minislot's fourth pair). No ready: the stall freezes the sender and
       the tap updater's LMS input together.
   * - records
     - tap updater and configuration decoder, record port
     - ``record_data`` [63:0]; the record port also gives ``record_room``,
       high while fewer than 16 records are waiting
   * - walk
     - sequencer, tap updater
     - ``walk_start`` with ``walk_buffer``, ``walk_minislots`` [8:0] (1 to
       256) and ``walk_channel`` [3:0]; ``walk_done`` pulses when the walk's
       last write has been taken
   * - LMS drained
     - tap updater, sequencer
     - ``lms_idle``: every LMS write has been taken by the tap arbiter

Configuration outputs (from the configuration decoder, stable while a symbol is
processed): ``kp_phase``, ``ki_phase``, ``kp_delay``, ``ki_delay`` [3:0],
``fine_shift`` [4:0], ``mu_shift`` [3:0], ``phase_threshold``,
``delay_threshold``, ``min_phase_energy``, ``min_slope_energy`` [15:0], and ``pilot_polarity`` [31:0] for the channel on
its ``polarity_channel`` input.

Clients of each arbiter, highest priority first:

.. list-table::
   :header-rows: 1

   * - memory
     - clients
   * - loop state
     - loop filter, tap updater (walk), configuration decoder
   * - minislot map
     - symbol writer (writes), sequencer, tap updater (walk)
   * - taps
     - sequencer (data pass), sequencer (pilot pass), tap updater (LMS and
       walk), configuration decoder

The configuration decoder only touches memories while no symbol is being
processed, and the walk only while no pass runs, so those priorities matter only
for throughput.
