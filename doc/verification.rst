Verification plan
=================

The block is verified at its ports by one self-checking testbench,
``tb/upt_tb.sv`` (module ``upt_tb``). It plays a case made by the reference
model into the FFT port, takes the demapper and MAC ports with ready patterns
of its own, and compares every beat and record with the model's, bit for bit
and in order. It also checks the handshake and reset rules of the interface
specification. The testbench was written from the specification alone. It
instantiates the block once, as ``dut``, and never looks inside it.

Sign-off builds the testbench with Verilator and runs it once for each entry
of ``bench.plusargs`` in ``design.json``, from the top of the repository, with
``+period_ns=0.941`` added. The same runs are repeated on the synthesized and
final netlists, and they are the runs that coverage and mutants use.

Stimulus
--------

A run reads one case from ``tests/cases/NAME`` (``+case=NAME``). The file
format and the content of each case are described in the cases' README. Input
lines are offered in order. A reset point is applied as soon as every beat
before it has been accepted, so the block is still busy with them, and
``rst_n`` is then held low for the number of cycles that the line gives. Every
run starts with a reset of four cycles.

After every reset the next input beat is offered from edge E2 on and kept
valid, so it is already waiting in the first cycle after ``rst_n`` rises. While
``fft_valid`` is low, ``fft_data`` carries random bits. ``scan_en`` and
``scan_in`` are held at 0. Every input changes on the falling edge of ``clk``,
and the ports are sampled on the rising edge.

.. list-table::
   :header-rows: 1

   * - option
     - behaviour
   * - none
     - ``fft_valid`` high whenever a beat is pending, ``dmp_ready`` and
       ``mac_ready`` always high
   * - ``+fft=random``
     - ``fft_valid`` stays low for a cycle before a beat with odds of one in
       four, but never falls while a beat waits
   * - ``+dmp=random``, ``+mac=random``
     - ready high or low in each cycle with equal odds
   * - ``+dmp=toggle``, ``+mac=toggle``
     - ready changes in every cycle
   * - ``+dmp=bursts``
     - ready high for 1 to 400 cycles, then low for either 1 to 8 or 300 to
       999 cycles
   * - ``+dmp=stall``
     - ``dmp_ready`` falls after the eighth beat of segment 0 (or when the
       input reaches the reset point, if that comes first). The reset point
       waits until the stall is 400 cycles old, and ready rises 20 cycles after
       the reset ends.
   * - ``+mac=backlog``
     - ``mac_ready`` low from the start until 2,000 cycles after ``mac_valid``
       first rises
   * - ``+seed=N``
     - seed of the random patterns, 1 when not given

Checks
------

Take E0 as the first edge that samples ``rst_n`` low and R0 as the first that
samples it high again, as in the Reset section of the interface
specification.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - beats
     - Each beat taken on the demapper port equals the next expected beat of
       its segment in all 90 bits. A mismatch prints the beat's place (segment,
       symbol, minislot, subcarriers) and every field that differs.
   * - records
     - Each record taken on the MAC port equals the next expected record of its
       segment in all 64 bits.
   * - segments
     - A transfer at E1 or earlier belongs to the segment before the reset.
       In a segment cut by a reset, what arrived must be a prefix of the
       expected lists. In the last segment everything must arrive, and nothing
       more may come in the 2,000 cycles after the last expected transfer,
       with both ready inputs held high.
   * - held offers
     - Once ``dmp_valid`` or ``mac_valid`` is high and the beat is not taken,
       the valid stays high and the data stays the same at the next edge. A
       reset ends this rule from E0.
   * - reset, input
     - ``fft_ready`` is low at every edge from E2 to R2 and high at R3. A beat
       waits from E2 on, so it must be taken at R3.
   * - reset, outputs
     - ``dmp_valid`` and ``mac_valid`` are low from E2 while ``rst_n`` is
       sampled low, and at E2 itself after a reset of one or two cycles.
   * - known outputs
     - ``fft_ready``, ``dmp_valid`` and ``mac_valid`` are never X or Z from E2
       of the first reset on. Verilator has two states only, so this check acts
       in a four-state simulator. The four-state run below holds the SRAM
       enables and the gated clocks to the same rule.
   * - record backlog
     - With ``+mac=backlog``, the input takes at least 1,000 beats in the
       2,000 cycles of the stall, unless it runs out of beats.
   * - watchdog
     - Some transfer happens on some port at least every 20,000 cycles, and
       the case ends within 50,000 cycles plus ten for each line of its files.

The backlog rule holds only while the record queue cannot be full, since a
walk or a read that meets a full queue waits and the input waits with it. We
bound the records that can be waiting by decoding the accepted input: each
frame-end symbol start adds 8 (the most that one walk queues), each read adds
its readback records, and the records taken are subtracted. If that bound
reaches 16 during the stall, the run fails, because the case could not show
the rule.

A run stops at the fourth error. It prints a summary of what was compared
(beats, records, held offers and reset edges), then ``BENCH PASS`` or
``BENCH FAIL`` as its last line.

Throughput
----------

The ``workload`` run prints ``FIGURE symbol_cycles N``, which sign-off holds to
the specification's 1,390 cycles. Let t(i) be the edge at which the last beat
of symbol i is taken, counting symbols from 0, and n the number of symbols.
The figure is (t(n−1) − t(1)) / (n − 2), so the configuration and the first
two symbols, which fill the pipeline, are left out. Frame ends and their walks
are included. The figure is printed only by runs in which all three ports are
steady, and ``workload`` is the only such run.

The workload's users each hold a few minislots. The throughput bench in
``tests/unit/control`` (``upt_throughput_tb``, run by ``run.sh``) measures the
same figure on full symbols of 238 minislots, split among users in the ways
listed below. After reset it writes the loop state of all 512 users
(θ within ±2,000, Iθ within ±50, τ within ±300, Iτ within ±10) and all 4,096
taps (I from 14,000 to 18,000, Q within ±2,000), drawn from a xorshift
generator with a fixed seed, and then the thresholds register. The thresholds
are 0xFFFF_FFFF, so no user ever crosses, or 0 with ``+rotate=1``, so that a
walk rotates the taps of every user it visits whose phase or delay is not 0.
Then 56 symbols follow back to back. Symbol i is on channel i mod 16 (channel 0
with ``+channels=1``) and has its frame-end flag set when i mod 6 is 5. Every minislot has a pilot at
subcarrier 0, a complementary pilot at subcarrier 4 and data elsewhere, and
minislot m of symbol i has QAM order 1 + (m + 5i) mod 12. Both parts of every
sample lie within ±11,585, so its magnitude is at most 0.5. ``fft_valid`` is
high whenever a beat is pending, and both ready inputs are always high.

The users of channel c are numbered from 32c, modulo 512. An opening run of
``+first=N`` minislots belongs to user 0, and the remaining minislots are split
into ``+users=N`` runs of equal length (to within one minislot). After an
opening run the other runs take users 1 to 31 in turn, so when 38 one-minislot
runs follow an opening run of 200, users 1 to 7 each have a second run in the
symbol. The MAC must not send such a symbol (interface specification, Runs),
but its result is defined, and the row keeps the case that it measures. In every
other split each user has at most one run a symbol. With 238 runs the numbers
go past the channel's own 32 users, so neighbouring channels share users.

.. list-table::
   :header-rows: 1

   * - plusargs
     - runs of each symbol
     - ``symbol_cycles``
     - ordinary spacing
     - spacing after a frame end
   * - ``+users=1``
     - one user holds all 238 minislots
     - 1,240.3
     - 1,151.0
     - 1,687
   * - ``+users=1 +rotate=1``
     - the same, with every walk rotating the user's 60 tap words
     - 1,301.7
     - 1,151.0
     - 2,055
   * - ``+first=237 +users=1``
     - a run of 237 minislots, then one of 1
     - 1,238.8
     - 1,149.8
     - 1,684
   * - ``+first=1 +users=1``
     - a run of 1 minislot, then one of 237
     - 1,237.7
     - 1,148.8
     - 1,682
   * - ``+first=200 +users=38``
     - a run of 200 minislots, then 38 one-minislot runs
     - 1,285.8
     - 1,213.0
     - 1,650
   * - ``+first=200 +users=38 +rotate=1``
     - the same, with every walk rotating
     - 1,373.2
     - 1,213.0
     - 2,174
   * - ``+users=2``
     - two runs of 119 minislots
     - 1,140.8
     - 1,071.4
     - 1,488
   * - ``+users=17``
     - 17 runs of 14 minislots
     - 1,053.5
     - 1,001.6
     - 1,313
   * - ``+users=238``
     - 238 one-minislot runs
     - 1,142.2
     - 1,057.8
     - 1,564
   * - ``+users=1 +channels=1``
     - one user holds all 238 minislots, every symbol on channel 0
     - 1,475.3 (fails)
     - 1,433.0
     - 1,687

The figures are those of the RTL of release 1.2. Every row but the last meets
1,390 cycles, the closest being 200 + 38 runs with rotating walks, at 1,373.2. The next symbol's pilot pass overlaps the data pass before it only
when the two symbols are on different channels, so the row with every symbol on
channel 0 stays at 1,475.3, and it stands in ``signoff/pending``. On release
1.1's RTL the first five rows and the last failed, at 1,475.3, 1,536.7, 1,472.3,
1,470.3, 1,415.8 and 1,475.3.

Let t(i) be the edge at which the last beat of symbol i is taken, counting
symbols from 0. The bench prints ``FIGURE symbol_cycles N`` with N =
(t(54) − t(6)) / 48 to one decimal. The window holds eight frame-end symbols
(11 to 53) and the walk that follows each of them, so it counts whole frames of
six. The bench also prints every spacing t(i) − t(i−1) for i from 7 to 54, and
the means of the 40 ordinary spacings and of the 8 that follow a frame-end
symbol, whose walk they contain.

Every beat's user, QAM order and last-beat flag is checked against the split.
A row prints ``THROUGHPUT PASS`` only when all 56 symbols and 53,312 beats came
out with no error, nothing more arrived in the 2,000 cycles after the last
symbol, no record was sent unless the thresholds are 0, and the figure is at
most 1,390. Otherwise it prints ``THROUGHPUT FAIL``, and it prints no figure
when a symbol or beat is missing or extra. A run stops after 250,000 cycles,
or after 20,000 cycles without an output beat. The bench was seen to fail with
one input beat left out of symbol 30 (symbol 31 was lost) and with one output
beat ignored by its monitor.

``run.sh`` runs every row, writes each row's full output to its output folder
and exits with an error when any of its benches fails or gives no result. A row
named in ``tests/unit/control/listed_misses`` must fail instead, with the miss
that ``signoff/pending`` lists, and the script fails if it passes. On release
1.2 that is the channel 0 row alone. ``make ci`` runs the script. The output
folder is ``build/control``, or the folder named by ``CONTROL_OUT``.

The script also replays every case folder on the RTL (``upt_case_dump_tb``,
with both outputs always ready) and compares every beat and record bit for bit
with the model's files. A replay in which nothing moves on any port for 20,000
cycles stops, and its missing beats fail the comparison. ``pilot_tail`` is a
case of this replay only, because the testbench's runs and cases are locked.
On the sequencer before its stale tap word was fixed it stalled after 4 of its
9 symbols. The replay bench also asserts that every tap and map response
answers a read that the sequencer counts as outstanding; a response with none
outstanding ends the replay and prints an ``ASSERTION FAIL`` line, which the
script counts as a failure. On that same sequencer (commit dc04339) the
assertion ended ``pilot_tail`` at cycle 3,565 on a pilot tap response, and on
release 1.2's RTL no case fires it.
Its pilot tap bench (``pilot_tap_tb``) checks the tap that each pilot
carries but not the samples, and it passed with the symbol buffer's words one
cycle late, so the buffer's read timing rests on the testbench's bit-exact
results.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
     - review rows
   * - ``+case=workload``
     - sustained throughput over 24 symbols of 238 minislots with frame ends,
       including a symbol of 238 one-minislot users, and the activity for power
     - R1, R3
   * - ``+case=word_sharing +dmp=random +mac=random +seed=1``
     - updates of users and taps that share a memory word, with both outputs
       stalling at random
     - R1, R2
   * - ``+case=short_runs +dmp=toggle``
     - runs of 1 to 5 minislots and complementary pilot decisions, some of
       them next to q = 0 or against a prediction far off, with
       ``dmp_ready`` changing every cycle
     - R1, R4, R5
   * - ``+case=frame_end_config +dmp=random +seed=2``
     - configuration and readback right after a frame end, on a flagged
       user's word-mate
     - R6
   * - ``+case=reset_mid +dmp=random +seed=3``
     - a 3-cycle reset in mid-traffic, the reset edges, and a beat offered in
       the first cycle after reset
     - R7
   * - ``+case=reset_stall +dmp=stall``
     - a 1-cycle reset during a long demapper stall with beats in flight, then
       a clean symbol
     - R5, R7, R8
   * - ``+case=record_backlog +mac=backlog``
     - all users of a channel over the threshold at a frame end while the MAC
       waits 2,000 cycles, and the input flowing meanwhile
     - R9
   * - ``+case=config_readback +mac=toggle +fft=random``
     - register reset values, writes and readback, with ``mac_ready`` changing
       every cycle and gaps in the input
     - R1
   * - ``+case=fine_loop +dmp=random +seed=4``
     - the decision-directed fine phase loop, whose ten-cycle delay is seen
       only through bit-exact results
     - R5
   * - ``+case=orders +dmp=bursts +seed=5``
     - every QAM order, excluded subcarriers and minislots, and saturation,
       with long demapper stalls and bursts
     - R5
   * - ``+case=reset_mid +fft=random +dmp=toggle +mac=toggle +seed=6``
     - the mid-traffic reset again, with gaps in the input and both outputs
       changing every cycle
     - R1, R7
   * - ``+case=word_sharing +fft=random +dmp=bursts +seed=7``
     - shared words again, with gaps in the input and long stalls
     - R2, R5

Results
-------

These are from the whole sign-off run on the frozen RTL and its globally
routed database (``signoff run signoff/upt.toml``), described in the run
record of the first full pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all 12 runs pass, ``symbol_cycles`` 1,245 against 1,390
   * - coverage
     - passes, with 99.7% of lines and 99.3% of branches
   * - mutants
     - passes: 29 of 30 caught over all modules and 18 of 20 in control
   * - gatesim on the synthesized netlist
     - all 12 runs pass from three random starts and from all ones (frozen
       RTL)
   * - gatesim on the final netlist
     - all 12 runs pass from three random starts and from all ones, on the
       netlist of the globally routed database with its hold buffers (detailed
       routing has not finished yet)

The lanes' fine loop latency is held to ten cycles by an assertion in
``upt_lane``, which fires in these runs if it is broken, and the bit-exact
comparison would show any other latency.

Surviving mutants
-----------------

Sign-off puts its mutants into the RTL as Yosys reads it and runs the entries
of ``bench.plusargs`` on each one, the shortest run first. A mutant is caught
only when one of these runs fails or hangs. An ``[[extra_bench]]`` of the same
top would count as well, except at a release, but the unit tests in
``tests/unit`` are not run by the check. A mutant that only a unit test
catches therefore still counts as a survivor, and so does one that no proof
settles within about a minute, however good the reason.

Release 1.1's RTL was drawn again with
``signoff run signoff/upt.toml --only lock,design,bench,coverage,mutants -j 3``
(404 s in the mutants check). It catches 30 of 30 in all modules (bar 26) and
18 of 20 in the control logic (bar 14), with 2 proved equivalent, 1 set aside
and 20 set aside by rule and redrawn. Coverage is 99.7% of lines and 99.3% of
branches. The survivors are 99 and 104 at the same sites as before (now lines
514 and 697). Mutant 6 of the earlier draw is caught now, because
``map_arbiter.history1_data`` drives the map macro's write data in release
1.1. The tap word queue of the pilot pass is two entries deep in release 1.1,
so in the argument for mutant 99 below an empty queue's head holds word n − 2
once n ≥ 2 words have arrived, and only the first two words can meet a stale
tag. The probe runs described below were made on release 1.0's RTL and were
not repeated on release 1.1's.

The draw of release 1.0 was from the function checks on the RTL of commit
4b59c0a, in which the readback record and the map write mask no longer store
their constant fields. The command was
``signoff run signoff/upt.toml --only lock,design,bench,coverage,mutants -j 4``,
which took 8 minutes (476 s in the mutants check).

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - not counted
     - survivors
   * - all modules
     - 29 of 30
     - 26
     - 2 proved equivalent, 1 set aside, 20 set aside by rule and redrawn
     - 6
   * - control logic
     - 18 of 20
     - 14
     - none
     - 99, 104

For release 1.0 the run repeated the earlier draw exactly, and the three survivors
are also those of the draw before that change. We looked for a stimulus or a
check at the ports that catches any of them and found none, so all three stay
listed. The search used the mutated RTL that sign-off builds, with one
survivor switched on at a time and a probe that printed every output port in
every cycle, valid or not. Against the same run without a mutant, the traces
were identical for all three survivors in each of the twelve runs and in 160
runs of random traffic. The random traffic was 40 cases of 30 symbols each on
four channels, with symbols of at most 1, 2, 4, 16 or 64 minislots, excluded
minislots between runs in two cases out of three, frame ends, tap writes and
readbacks between symbols, and resets of 1 to 3 cycles. Each case ran with
ready always high, with both ready inputs random, with demapper bursts and
gaps in the input, and with both ready inputs changing every cycle. Internal
monitors on the real RTL counted the condition that each survivor needs, given
in the table below, and it never arose in these 172 runs. An extra bench would
drive the same ports, so it cannot do better. The probe, the monitors and the
random cases are not kept in the repository, and the figures in the table come
from them.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port changes
     - unit test
   * - 6 (all modules), ``rtl/upt_memory_arbiter.v`` line 166, bit 26 of
       ``map_arbiter.history1_data`` stuck at 0
     - The register reaches the response only through ``forward1`` and
       ``forward2``, that is, for a read taken one or two cycles after a
       write to the same map word. A merged write never takes bit 26 from
       it, because every map write carries the low entry. The symbol writer
       is the only writer, and it writes each word of the free buffer once a
       symbol. The sequencer and the walk read only the full buffer, and a
       buffer turns full only after its last map write has been taken, so the
       first read comes at least four cycles later (the arbiter refuses a take
       while a write is in its third stage). The shortest gap from a map write
       to a read of the same word is 45 cycles over the twelve runs, and
       exactly four in the random traffic, where symbols of one minislot are
       read as soon as they are written. No valid read used a forwarded word.
     - ``arbiter_tb`` reads shared words one and two cycles behind writes on
       a 64-bit arbiter. With the bit held at 0 in a copy of the arbiter,
       6,078 of its 28,720 map reads came back wrong.
   * - 99 (control), ``rtl/upt_pass_sequencer.v`` line 515,
       ``pilot_tap_empty`` stuck at 0 in ``tap_in_head``
     - With the tap queue empty, its head is a stale slot, and the mutant
       matters only if that slot's word tag equals the word that the minislot
       at the head needs. Tags count from 0 at each symbol start. Once n ≥ 3
       words have arrived in a symbol, an empty queue's head holds word n − 3
       while the word needed is n or later, so the tags never match. Such waits
       do happen (3 cycles in ``record_backlog``). Only before the third word
       arrives can the head hold a tag of the previous symbol, or one from
       before a reset. Words 0 to 2 are requested as the passes start, behind
       at most two data pass reads, while the first minislot needs a map read
       through another arbiter and then a buffer read. Only the data pass
       ranks above the pilot pass at the tap arbiter, and it asks for two
       words at most as the passes start, so no traffic at the ports holds
       these words back. The first minislot of a symbol entered its queue 5
       to 7 cycles after its tap word entered the tap queue over the twelve
       runs, and 5 cycles after it in every symbol of the random traffic.
     - ``pilot_tap_tb`` runs the sequencer alone on the real arbiters and SRAM
       wrappers, with a third tap client ahead of both passes that keeps the
       arbiter busy for 40 cycles after reset and after every buffer release.
       Every pilot must carry its own channel's tap. With the mutant in a copy
       of the sequencer, the first pilot of a channel 2 symbol that follows a
       10-minislot symbol on channel 1 carries channel 1's tap. From a start
       of zeros the first symbol fails already, on the zeros in the queue.
   * - 104 (control), ``rtl/upt_pass_sequencer.v`` line 698,
       ``head_run_start`` stuck at 1 for ``feed_seed_even``
     - Only ``feed_seed_even`` is then reloaded at every minislot. The even
       lane reads its seed only at ``lane_run_start``, which is raised for a
       run start, where the value is right anyway, and for an excluded
       minislot, which gets a wrong seed. An excluded minislot is equalized
       with a zero tap, so y = 0 whatever the rotation. It leaves with weight
       0, enters the LMS sum with a zero error and moves no fine loop. The
       minislot after it starts a run or is excluded too, and loads its seed
       again. While ``dmp_valid`` is low, ``dmp_data`` follows the lane
       outputs in every cycle, so the wrong phase would show there if the lane
       ever rotated with it and then multiplied by a nonzero tap. That needs
       an idle lane cycle after the excluded minislot with the next minislot's
       entry already loaded. The next minislot is loaded only when its seed is
       ready, and its samples and tap word are queued well ahead, so it enters
       the lane as soon as it is loaded. ``orders`` and ``record_backlog``
       load 44 and 16 excluded minislots, and the random traffic 6,685.
     - None. The seed of an excluded minislot is free at the sequencer's
       ports, so there is nothing to hold it to.

``check_setup`` has one blind spot, found while writing the placement checks'
test below: an ``unset_output_delay`` in an SDC leaves the port untimed, but
``check_setup`` reports nothing for it, while a port whose delay was never set
is reported. Our SDCs use no ``unset_output_delay``.

Scan shift and unknown values
-----------------------------

Two simulations of our own cover what the testbench cannot. The scan shift
simulation (``make scan-sim``) writes the netlist of a placed or routed
database, traces every chain from ``scan_in`` through the SI pins, builds a
Verilator model from the kit's cell models, holds ``scan_en`` high and clocks a
pseudo-random pattern through all eight chains. Each ``scan_out`` must return
its pattern after exactly the chain's length, inverted when the chain's length
is odd, because every ``SDFHx1`` stage inverts. A chain that forks, stops, has
the wrong length or returns the wrong pattern fails the check. It was seen to
fail on netlists with one SI pin moved, one flop bypassed and one scan enable
tied low.

The four-state run (``make four-state``) simulates the RTL in Icarus on the
``reset_mid`` case with ``fft_data`` unknown whenever ``fft_valid`` is low, and
checks 25 control signals at every falling edge from E2 of the first reset:
``fft_ready``, ``dmp_valid``, ``mac_valid``, the chip and write enables of all
ten SRAM wrappers and the lane and LMS gated clocks. It compiles the kit's SRAM
models from a copy that writes the word as given, because the kit's model ORs
the word into the old contents, and an unwritten word then reads back unknown.
It was seen to fail on an SRAM wrapper whose enable register had lost its
reset. CI runs it for 400 cycles after the first reset (216 beats, about a
second), and ``make signoff`` for 2,000, which also covers a reset in traffic
and takes about 8 minutes.

Not covered here: any internal arbitration that does not change a port.
