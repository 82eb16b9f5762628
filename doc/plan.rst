Gyrolite-UPT plan
=================

Gyrolite-UPT is the upstream pilot tracker and equalizer of a DOCSIS 3.1
headend receiver. It sits between the shared FFT and the LDPC demapper and
serves 16 OFDMA channels in 2K mode (50 kHz spacing, up to 1,900 active
subcarriers, 8-subcarrier minislots). For every symbol it tracks each user's
phase and delay from the minislot pilots, rotates, equalizes and slices every
subcarrier, sends the equalized subcarriers east with a quality weight, keeps
the minislot taps current by LMS, and tells the MAC when a user's pre-equalizer
should be adjusted. The headend chip carries two instances.

The block is hardened as one flat ASAP7 block, level and top module ``upt``,
with one clock ``clk`` at 1.0625 GHz. The SDC period is 941 ps (1.0627 GHz),
so the clock is never slower than required.

The ports, the arithmetic and everything seen at the ports are specified in
the interface specification. The units, memories and their arbiters are in the
microarchitecture description. This page derives the sizes and margins and
describes the floorplan, clocking, power and test.

Data flow
---------

A symbol arrives on the west port two subcarriers a beat and is written into
one half of a ping-pong buffer, together with one map entry per minislot
(user, QAM order and the kind of each subcarrier). While the next symbol is
written into the other half, the buffered symbol gets a pilot pass, which
measures each user's phase and delay and updates the user's loop, and a data
pass, which sends every subcarrier through one of two lanes. On a frame's last
symbol a walk then moves large tracked offsets into the taps and queues a record
for the MAC.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - symbol writer
     - input port, buffer and map writes, control beats
   * - pass sequencer
     - ping-pong state, pilot pass, data pass, walk and configuration ordering
   * - pilot correlator and angle extractor
     - pilot sums per run and their angles (CORDIC)
   * - loop filter
     - second-order phase and delay loops, once per run
   * - lanes (2)
     - rotate, equalize, slice, weight, fine phase loop
   * - tap updater
     - LMS tap updates and the frame-end walk
   * - configuration decoder
     - in-band configuration and readback
   * - output stage and record port
     - demapper and MAC interfaces

Throughput
----------

The shortest cyclic prefix gives a symbol of 20.9375 us. Sixteen channels then
leave 1.0625 GHz x 20.9375 us / 16 = 1,390 cycles per symbol, and the block must
sustain that, frame ends included.

A symbol of 1,900 active subcarriers is 238 minislots, or 952 output beats of
two subcarriers. The demapper port therefore binds the data pass at 952 cycles,
whatever the lane count, and two lanes at one subcarrier a cycle each keep up
with it. The data pass reads one buffer word (four subcarriers) every two cycles,
alternating between the buffer's two macros, so every other cycle leaves both
macros free for the pilot pass, which reads a minislot's two words together.

.. list-table::
   :header-rows: 1

   * - case
     - pilot lead
     - data pass
     - turnaround
     - cycles
   * - one user holds all 238 minislots, as planned
     - 238 + 30
     - 952
     - 20
     - 1,240
   * - one user holds all 238 minislots, one symbol at a time
     - about 440
     - 952
     - 40
     - 1,434
   * - many users
     - first run + 30
     - 952
     - 20
     - about 1,010

The plan took the pilot pass at one minislot a cycle. As built, a run passes at
most three minislots in five cycles, because each minislot from the fourth on is
decided against the narrowed sum of the minislot three back (design review R4),
so a symbol that one user holds whole leads its data pass by about 440 cycles.
We hide that lead behind the data pass before it: once a symbol's pilot pass has
left the sequencer, the next symbol's pilot pass starts in the other buffer. A
buffer then holds a symbol from its first input beat to its release, through the
write (953 cycles), the pilot lead and the data pass with its drain (about 993),
so two symbols take about 953 + 440 + 993 = 2,386 cycles, or 1,193 each. A
long run behind many short ones needs the seed queue to hold enough runs, so
that the short runs of one symbol do not hold up the next symbol's pilot pass
(20 runs, with the 12 that the loop filter holds, and each costs 32 flops in a
frozen outline). The closest measured split is a run of 200 minislots and 38
one-minislot runs with every walk rotating, at 1,373.2 cycles a symbol.

The frame-end walk reads each run's state and rotates the tap words of every
user whose offset crosses its threshold, at most 60 words for a user of 238
minislots. It adds about 254 cycles to a frame's last symbol, and about 624 with
one user's 60 words. The next symbol's pilot pass waits for the walk, because
the walk needs the correlator and may rewrite the states and taps that the pass
reads, and so does a symbol on the same channel as the one before it, because
its pilot pass reads the taps that the earlier LMS writes. The figure of
1,390 therefore holds when no symbol is on the same channel as the symbol
before it, as sixteen channels sharing the block give them, and the
specification (Throughput) says so. Symbols all on one channel miss it: the
worst of the splits measured, one user holding every minislot with every walk
rotating the user's taps (register 1 written 0), takes 1,536.7 cycles a symbol
with all 56 symbols on channel 0. The control unit tests measure 238-minislot
symbols over frames of six, and the testbench measures the mean cycles per symbol on its
sustained workload as ``symbol_cycles``. Both are given in the verification
plan (Throughput).

Lane pipeline and the fine phase loop
-------------------------------------

The fine phase loop must close within 12 cycles, from a subcarrier entering the
rotator to its decision correcting the rotator phase. Each 16 by 16 complex
product takes two cycles: partial products and carry-save reduction, then the
final add, rounding and saturation.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - phase: seed or step, plus fine correction
     - 1
   * - sine and cosine
     - 2
   * - rotate (u = x·r)
     - 2
   * - equalize (y = u·w)
     - 2
   * - slice and error
     - 1
   * - phase detector
     - 1
   * - loop gain and accumulate
     - 1
   * - total, 2 cycles inside the limit
     - 10

An assertion in the lane holds the loop to this latency, and the bit-exact
comparison with the model would show any other.

Timing budget
-------------

At SS (0.63 V, 100 C), a cycle of 941 ps gives about 700 ps of logic per stage
once we take off 30 ps of setup uncertainty, about 90 ps of scan flop
clock-to-output (``SDFHx1``), 25 ps of setup, 40 ps of skew and 5% OCV on data
and clock. Synthesis maps with LVT first and uses SLVT only where a path needs
it, because SLVT may be at most 28% of all cells.

The port budgets count from the mean clock arrival at the registers. Every
output comes from a flop beside its pin and every input goes to a flop beside its
pin, except ``dmp_ready`` and ``mac_ready``, which drive their output registers'
load enables. These have 941 − 380 − 30 = about 530 ps and 941 − 520 − 30 =
about 390 ps for one gate level and the enable fan-out to the output register
and skid buffer. The ``mac_ready`` path is the tighter one, and it set release
1.0's worst setup slack at sign-off.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input budget
     - output budget
   * - FFT input (``fft_*``)
     - west
     - 380 ps
     - 380 ps
   * - demapper output (``dmp_*``)
     - east
     - 380 ps
     - 380 ps
   * - MAC record (``mac_*``)
     - north
     - 520 ps
     - 520 ps
   * - clock, reset, scan
     - south
     - set in the SDC
     - set in the SDC

The kit's SRAM Liberty has a typical view only, so sign-off derates it by 10%.
Its clock-to-output is 218 ps, and setup and hold are 50 ps. Each macro has
registers on its control pins (chip enable, write enable, address) with no
logic between. Its write data comes from one register for its group, and its
read data goes to a register of its own (loop state, map), through a select to
one register for the group (taps), or through a select straight into the
sequencer's queues (symbol buffer). A control pin register's clock-to-output at
FF is about 45 ps, short of the 63 ps that hold needs, so each SRAM's clock pin
is tapped from the tree ahead of its control pin registers. We planned about
50 ps of lead, which leaves about 941 − 30 − 50 − 50 = 810 ps for a register's
path to the SRAM inputs.

The layout of release 1.0, with registers on every pin, gave less lead than
planned, and it was enough. On its closure pass's final database the clock report (extracted parasitics) puts the SRAMs
3.7 to 30.0 ps ahead of the mean of their pin registers at SS and 8.3 ps
behind to 13.9 ps ahead at FF, with ``taps[2]`` and ``taps[3]`` the latest.
Timed one corner at a time on sign-off's parasitics, every SRAM input holds at
FF by 2.2 ps at worst (``taps[2]``) with no hold buffer on any SRAM input, the
inputs' setup leaves 491 ps at SS, and the read data leaves 603 ps at SS on the
extracted parasitics (643 ps on the placed database). All of these rest on the
SRAMs' typical-only view and are estimates. The area recovery section gives
release 1.1's paths.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - contents
   * - symbol buffer
     - 4 x ``fakeram_256x128``
     - two symbols of 2,048 subcarriers at four a word
   * - loop state
     - 1 x ``fakeram_256x128``
     - 512 users at 64 bits
   * - minislot map
     - 1 x ``fakeram_256x64``
     - 256 minislots of each buffered symbol at 32 bits
   * - taps
     - 4 x ``fakeram_256x128``
     - 16 channels x 256 minislots at 32 bits

The SRAMs have no write mask, so every partial update is a read-modify-write
of a whole word inside the macro's arbiter.

Floorplan
---------

Utilization counts standard cells, taps and macros over the core area, as
OpenROAD reports it. The ten macros take 9 x 16.72 x 84 + 16.72 x 42 =
13,343 um2. The plan took 48,000 cells at about 0.146 um2 each, about
7,000 um2, which at 56% gives a core of about 36,300 um2, or about 233 by 156 um
at 3:2.

The RTL came out much larger than that estimate. The floorplan script derives
the outline from the netlist, at 56% after the scan swap and at 3:2, so the two
macro groups no longer overlap along the flow, and the neck between them widens
to about 105 um in release 1.0 and 87 um in release 1.1.

RTL freeze
~~~~~~~~~~

Release 1.0's RTL was frozen at the commit that pipelined the correlator, the
CORDIC, the lanes, the loop filter and the sequencer for the 941 ps period
(0289303), with two lanes (L = 2). Its synthesized netlist had 138,005 cells,
and the outline that 56% at 3:2 gave for it was fixed for release 1.0.

Release 1.1 is a new RTL freeze, after the area recovery below. Its RTL
(commit c92f75e) synthesizes to 134,746 cells, and the outline that 56%
at 3:2 gives for it is fixed for release 1.1 and never grows. It is also the
outline that the sign-off configuration holds to 55,000 um2.

Release 1.2 keeps that outline. Its RTL (commit b650e05) adds the overlapped
pilot pass and a seed queue of 20 runs (Throughput above), synthesizes to
137,922 cells and fills the frozen core to 56.88% at the start. The floorplan
accepts a netlist that starts within a point of 56%, the floorplan check's
tolerance, and stops any other.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - release 1.0 core
     - 297.324
     - 198.720
     - 59,084
   * - release 1.0 die
     - 301.644
     - 203.040
     - 61,246
   * - release 1.1 core
     - 281.610
     - 187.920
     - 52,920
   * - release 1.1 die
     - 285.930
     - 192.240
     - 54,967

The core margin is 2.16 um on every side. Later changes to a release's logic
are ECOs on its routed database. The floorplan script takes the core as a
setting, and stops where a netlist would need more than it at the starting
utilization.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - release 1.0 cells
     - release 1.1 cells
   * - lanes (2)
     - 15,000
     - 28,100
     - 28,756
   * - pilot correlator and angle extractor
     - 9,500
     - 39,700
     - 41,645
   * - loop filter
     - 3,000
     - 11,000
     - 11,281
   * - tap updater
     - 6,000
     - 18,400
     - 18,918
   * - writer and sequencer
     - 3,000
     - 17,000
     - 15,635
   * - configuration decoder, output stage, record port, arbiters
     - 5,000
     - 20,800
     - 18,075
   * - SRAM wrappers (pin registers)
     - 4,000
     - 5,100
     - 624
   * - total
     - 45,500 before repair
     - 136,417 after flattening (138,005 at RTL freeze)
     - 134,934 before flattening, 134,746 after

Release 1.1 has more cells in most units for less area, because the small
sizes let ABC map into simpler gates.

The pilot correlator is the largest departure: one minislot a cycle needs four
complex products (the minislot coefficient, two pilots and the slope product),
two decision metrics and a CORDIC, and each 16 by 16 complex product maps to
about 4,400 cells. The trial synthesis record in ``runs/`` gives the steps that
brought the first netlist down from 214,000 cells.

The SRAM is 16.72 by 84 um with all its pins on one long edge, on M4. It is
placed only in orientations that keep that edge vertical (R0, MY, MX, R180).
Two rows of 84 um macros stacked in one column would leave only 20 to 30 um
between them for the logic, so the north and south groups are staggered along
the data flow.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - macros
     - placement
   * - symbol buffer
     - north, west part
     - 4
     - two face-to-face pairs with 10 um pin channels, read data at the bottom end
   * - taps and loop state
     - south, east part
     - 5
     - loop state then two face-to-face tap pairs, ending 2 um from the east edge
   * - minislot map
     - south, west part
     - 1
     - below the symbol buffer, pins facing the sequencer

The logic forms a band from the south-west (writer, sequencer, pilot
correlator) through the neck between the two groups (lanes) to the
north-east (tap updater, loop filter, output stage, record port). Pins follow
the flow: the FFT input on the west edge below the symbol buffer, the demapper
output on the east edge above the taps, the MAC port on the north edge east of
the symbol buffer, and ``clk`` (near the neck), ``rst_n`` and the scan pins on
the south edge.

A placement script reads the netlist and places every register on an SRAM pin
beside the pin edge, in the row of its pin. It then finds the registers of the
lanes and of the tap path (those between the tap memories' read data and their
write data) and, after a first global placement, gives each of their buses one
slice column where that placement put it, in bit order. A bus that works with
SRAM pin registers spans the rows of those pins. All of them are fixed before
the timing-driven placement of the rest (5,920 registers). A project check
holds each sliced register within one site of its scripted place after
legalization, after the clock tree and after routing. Columns grown outward
from the SRAM edges stage by stage were tried first and stretched the lanes'
paths by up to 100 um (run record "Closure pass").

Signals route on M1 to M7. M8 and M9 carry power only.

Clocks, reset and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - use
   * - ``func``
     - ``clk``, 941 ps
     - operation, ``scan_en`` held at 0
   * - ``shift``
     - ``clk``, 10 ns
     - scan shift, ``scan_en`` held at 1

There are no asynchronous inputs and no clock-domain crossings. The lanes and the
tap updater's LMS side each have a clock gate (``upt_clock_gate``, the kit's
ICG) whose test enable is ``scan_en``. A gate is on while its unit is busy and
the registered demapper stall is low, and while the unit is in reset.

``rst_n`` is synchronous and active low. It is registered at the south edge and
once more for the units, and the handshake registers reset from the first stage,
so no port transfers while any unit is in reset. The interface specification
gives the edges.

Test
----

Every flop is a scan flop (the kit's ``SDFHx1``, whose output is inverted, so
chains invert) in 8 chains stitched by placement order, of about equal length.
The scan ports stand in the RTL, with ``scan_out`` tied low until stitching.

Power
-----

We expect about 40 mW of logic and clock power at TT, plus 19.2 mW for the SRAMs
(2.0 mW for each 256x128 and 1.2 mW for the 256x64), or about 1.6 W/mm2 on
average and more over the lanes. The drop limit is 3% per rail, 21 mV at the
typical 0.7 V. The grid has M1 and M2 rails, M5 and M6 straps, and wide, dense
M8 and M9 straps that are the block's supply pins. The SRAMs' M4 supply pins
join M5 straps in a macro grid. The chip's bumps are taken as 16 um pads on a
50 um grid, each feeding the M9 straps under it. The workload's power from the
testbench replaces the estimate once the layout exists. Release 1.0 drew
112.9 mW at TT on the workload (an estimate, on the SRAMs' typical-only view),
which is about 1.8 W/mm2 over its die and would be about 2.1 W/mm2 over release
1.1's, so the static drop is checked again on the 1.1 layout.

Area recovery for release 1.1
-----------------------------

Release 1.0 signed off on a die of 301.644 by 203.040 um (61,246 um2). Release
1.1 keeps every result at the ports, the cycle budgets and every target of 1.0,
and fits a die of at most 55,000 um2, about 10% smaller. The run record "Area of
release 1.0" gives the breakdown that this section starts from.

Budget
~~~~~~

The ten SRAMs take 13,343 um2 and the core margin is 2.16 um on each side. A die
of 55,000 um2 at 3:2 is a core of about 281.8 by 187.9 um (52,950 um2). At the
starting utilization of 56%, standard cells and taps may then take
0.56 x 52,950 - 13,343 = 16,310 um2. Release 1.0's netlist takes 19,672 um2 at
the floorplan, so about 3,360 um2 (17%) must go without cutting a function or
narrowing any arithmetic.

Scan flops are 38% of the cell area and the mapping uses only the kit's x1 and
larger sizes, so the recovery works on those two.

Changes
~~~~~~~

Each change was measured by synthesizing the RTL with it, with the flow's
synthesis script, and letting the floorplan script derive the core. Flops count
as the 0.3645 um2 scan flops they become. The flop counts below are exact. The
area figures are those of the netlists in the table under Outline.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - change
     - saving
     - decision
   * - map with the kit's small sizes (``*xp*``) where a larger size of the
       same cell exists
     - 2,041 um2 on release 1.0's RTL (2,387 with every ``*xp*`` cell)
     - taken, with the cells that exist only in ``*xp*`` sizes barred (below)
   * - one data register for each group of SRAMs
     - 1,728 flops
     - taken
   * - the symbol buffer's read data taken by the sequencer in the cycle the
       macro drives it
     - 256 flops
     - taken
   * - the LMS update takes the tap from the lane's own pipeline, and the odd
       lane uses the even lane's tap pipeline
     - 320 flops
     - taken
   * - shallower sequencer and correlator queues where the throughput runs show
       no cost
     - 403 flops
     - taken
   * - CORDIC with two iterations a stage
     - 394 flops
     - left: each stage already uses its cycle
   * - the lanes' complex multipliers shared with the pilot correlator
     - about 2,200 um2
     - left: the passes would run in sequence
   * - configuration state (the 512 pilot polarity bits) in an SRAM
     - 512 flops
     - left: every SRAM word is in use
   * - the SRAM address and enable pin registers
     - 100 flops
     - kept: they set each SRAM's clock lead and hold
   * - the arbiter's write data in three slots instead of four stages
     - 320 flops, less enables and a select
     - left: about 35 um2 net
   * - clock gates on the wide queues instead of enable multiplexers
     - about 850 um2 of multiplexers
     - left: several hundred gated branches for the tree to balance

Mapping
^^^^^^^

The platform's stock setting bars the ``*xp*`` cells, to ease routing, so
release 1.0 mapped every XOR to ``XOR2x2`` (0.160 um2, against 0.131 for
``XOR2xp5``) and every NAND2 and NOR2 to x1 (0.087 um2, against 0.058 for
``xp33``). ABC maps for delay under the 941 ps target with area recovery, so
with the small sizes allowed it uses them wherever its delay model shows slack.
On release 1.0's RTL this took the mapped netlist from 30,956 um2 to 28,569 um2
with the SRAMs.

That netlist, placed on its own derived outline (run ``xp_1_0``), was 199.9 ps
short at SS after placement repair, on the even lane's slicer (``order_7`` to
``weight_8``), against +9.4 ps for release 1.0. The path ran through
``A2O1A1O1Ixp25``, ``AOI311xp33``, ``NOR4xp25`` and ``NAND5xp2``, which the kit
makes in no larger size, so repair could only change their threshold flavour.
Synthesis therefore bars every cell family that exists only in ``*xp*`` sizes
(the complex AOI and OAI forms, ``NAND4``, ``NOR4``, ``NAND5``, ``NOR5``,
``MAJI``, ``HA``) and the hold buffers, which ABC took as plain buffers. The
small sizes of NAND2, NOR2, NAND3, NOR3, XOR2, XNOR2, INV, AOI21, OAI21, AOI22
and OAI22 stay allowed, and repair can size each of them up. Repair itself
still sizes from x1 up. The lanes' slicers are mapped with the x1 and larger
sizes only, because their decision and weight logic, about 30 gates deep,
stayed 88 ps short after placement repair in small sizes (run record "Area
recovery for release 1.1"). They cost 41 um2 of die.

SRAM data registers
^^^^^^^^^^^^^^^^^^^

Every wrapper registered every pin, and several of those registers held one
value. Every tap wrapper's write-data register loaded the tap arbiter's merged
word on the edge that also loads the arbiter's first history register, so five
registers of 128 bits held one word. The loop state and map wrappers copied
their arbiters' history words the same way, and the four symbol buffer wrappers
all loaded the writer's word.

.. list-table::
   :header-rows: 1

   * - memory
     - write data
     - read data
   * - taps (4 macros)
     - the arbiter's first history register (``history1_data``) drives all four
       macros
     - the arbiter selects the macro with the third stage's address and
       registers one word (``read_word_q``), which the fourth stage reads as
       before
   * - loop state, map
     - the arbiter's first history register
     - the wrapper's read register, as before
   * - symbol buffer (4 macros)
     - one register (``buffer_write_word_q``) for all four macros
     - none: the sequencer's queues take the selected macro word in the cycle
       that the macro drives it, and its read pipeline is one stage shorter

Every wrapper keeps its chip enable, write enable and address registers beside
the macro's pins. Against release 1.0 this takes out 1,984 data-pin registers
(4 x 128 tap writes, 128 and 64 loop state and map writes, 3 x 128 buffer
writes, 3 x 128 tap reads, 4 x 128 buffer reads), counting the two shared
registers that replace eight.

The arbiters and their clients see the same words on the same cycles as
before, so the arbitration rules of the microarchitecture hold unchanged. The
symbol buffer's reads return to the sequencer one cycle sooner. Its credits
count one stage less in flight, and the buffer that the read select uses is the
one that the passes own from the read until the last word is back. The
testbench's 15 runs give the same results, and the port handshakes of the 12
bench runs and 3 more with random stalls were compared cycle by cycle with
release 1.0 for the tap, loop state and map changes alone, and matched.

Timing. The new paths run from a macro's output (218 ps at typical, 240 ps with
the 10% derate) through a select of two or four words into a register, and
from one register over the write-data pins of up to four macros. On release
1.0's placed database at SS the macro outputs reach their registers with 643 ps
to spare, the tap words leave theirs for the arbiter with 232 ps, the symbol
buffer's words reach the sequencer's queues with 452 ps after their register's
clock-to-output, and the write-data registers reach the pins with 733 ps. The
tap select moves ahead of its register, and the buffer's words now reach the
queues straight from the macros, which leaves them about 300 ps. The write data
leaves the first history register, which loads the merged word with 51 ps to
spare as before, and reaches the pins over a longer wire with several hundred
ps left. The clock tree still taps each SRAM's clock from the leaf of the
wrapper's own pin registers. The shared data registers hang on other leaves,
so the SRAM clock lead no longer sets their hold margin at the write-data pins.
Hold repair may buffer those pins, and the clock report gives the hold slack at
every SRAM input.

Slice columns. The placement script takes as SRAM pin registers the registers
whose names match ``*address_q*``, ``*enable_q*``, ``*read_data_q*``,
``*word_q*`` and ``*arbiter.history1_data*``, which are the wrappers' control
and read registers, the two shared words and the arbiters' first history
registers. Each bit is placed in the row of its data pin, beside the pin edge of
one macro of its group. The floorplan script sets every orientation (symbol
buffer MY, R0, MY, R0, loop state MX, taps R180, MX, R180, MX), and MY only
mirrors x while R180 flips y as MX does, so bit i of every macro of a group is
in the same row. A pin register that takes a selected read word finds its pin
through the select logic, at most three cells deep. The sequencer's queues
match no pattern and are placed freely. The tap path now runs from the tap
arbiter's read word register to its first history register, and the script
finds both as the pin registers on the tap macros' read-data and write-data
pins. Every register of the lanes and the tap path is still sliced, and a bus
that talks to pin registers still spans those pins' rows. Release 1.0 sliced
2,532 pin registers, and release 1.1 has 868 (100 control pin registers, the
loop state and map read registers, the two shared words and the three
arbiters' first history registers).

Each arbiter's first history register closes a loop through the forward select
and the merge, which had 51 ps at SS on release 1.0. Beside a pin edge it
drags that loop there. If the trial placement shows those paths short, the
first history registers are left to the placer, and the tap path's write end is
found from the tap macros' write-data pins instead. The arbiters' stages advance
every cycle and never hold, so the tap word registered at the end of the third
stage is always that request's word.

Lane taps
^^^^^^^^^

The even lane carried the minislot's tap twice through its eight stages, once
for the equalizer (stages 1 to 5) and once in the tag for the LMS update, and
the odd lane carried the same tap through its own equalizer pipeline. The even
lane's tap pipeline now runs to stage 8 and gives the LMS update its tap, and
the odd lane's equalizer takes the even lane's stage-5 tap. The lanes run in
lockstep, with one enable for both clock gates and an assertion on their
outputs. The LMS update then takes a zero tap for an excluded minislot, which it
never writes, because none of its pairs take part. This saves 256 + 160 flops
and adds 96.

Queues
^^^^^^

Four queue depths were tried one at a time against the testbench and the
throughput runs of ``tests/unit/control`` (full symbols of 1, 2, 17 and 238
users, cycles a symbol).

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - flops
     - cycles a symbol (1, 2, 17, 238 users)
     - decision
   * - release 1.0
     -
     -
     - 1,459, 1,260, 1,085, 1,172
     -
   * - correlator input queue
     - 2 to 1
     - 112
     - 1,458, 1,259, 1,084, 1,176
     - taken
   * - sequencer pilot minislots
     - 5 to 4
     - 99
     - no change
     - taken
   * - sequencer pilot entries
     - 4 to 3
     - 58
     - no change
     - taken (2 gave 1,523 for one user)
   * - sequencer pilot tap words
     - 3 to 2
     - 134
     - no change
     - taken
   * - sequencer data samples
     - 3 to 2
     -
     - lanes lose their gapless runs
     - left
   * - loop filter slots
     - 12 to 10
     -
     - 1,380 at 238 users
     - left
   * - tap updater tap words, write queue
     - 2 to 1
     -
     - a frame end of one user's 60 tap words walks in 862 and 980 cycles
       against 624
     - left

Changes left
^^^^^^^^^^^^

CORDIC. On release 1.0's placed database every CORDIC iteration stage has only
35 to 90 ps of slack at SS, because each is a 20-bit add steered by the sign of
the last one. Two in one stage would miss by about 700 ps.

Multiplier sharing. The lanes' four complex multipliers and the correlator's
four serve the two passes, which overlap. With 238 one-minislot users the pilot
pass runs ahead of the data pass in the buffer cycles that the data pass leaves
free, and with both passes in sequence such a symbol takes about 1,470 cycles
(design review R3). Sharing the multipliers would force the sequence.

Configuration state. The polarities are read every minislot of the pilot pass.
Every memory word is in use at the specification's sizes (two symbols of 2,048
subcarriers, 512 users, 256 minislots of 16 channels, 256 map entries of each
buffered symbol), so they stay in flops.

Pipeline registers. On release 1.0's placed database the registers with more
than 250 ps of slack on both sides are delay stages that keep one pipeline in
step with another (the arbiters' write data, the correlator's operands and
flags, the lanes' tags and taps, the loop filter's carried fields). The changes
above remove the ones whose partner could move. The loop filter's update stages
have 30 to 120 ps of slack and stay.

Outline
~~~~~~~

The RTL with every change taken synthesizes to 134,746 cells with 17,869 flops,
against 136,116 and 20,622. The floorplan script derives a core of 281.610 by
187.920 um (52,920 um2) at 56% and 3:2 from it, which is a die of 285.930 by
192.240 um, or 54,967 um2. This is 10.3% less than release 1.0, with 33 um2 of
the 55,000 um2 goal to spare, so a later RTL change that adds more than about
18 um2 of cells needs a saving beside it. The table separates the RTL changes
from the mapping, each synthesized on its own. Area is the synthesized area
with the SRAMs' Liberty area, before the scan swap.

.. list-table::
   :header-rows: 1

   * - RTL
     - mapping
     - cells
     - flops
     - area (um2)
     - derived core (um)
     - die (um2)
   * - release 1.0
     - release 1.0
     - 136,116
     - 20,622
     - 30,955.8
     - 296.946 x 198.180
     - 61,006
   * - release 1.0
     - release 1.1
     - 141,249
     - 20,622
     - 28,914.6
     - 287.928 x 191.700
     - 57,286
   * - release 1.1
     - release 1.0
     - 129,872
     - 17,869
     - 29,860.4
     - 290.790 x 194.400
     - 58,644
   * - release 1.1
     - release 1.1
     - 134,746
     - 17,869
     - 27,843.8
     - 281.610 x 187.920
     - 54,967

Release 1.0's frozen outline (301.644 by 203.040 um) came from its 138,005-cell
netlist at freeze, and its current RTL derives 61,006 um2. The small cells
come with more of them, because ABC then splits logic into simpler gates. The
flops fall by 2,753, of which 2,707 are the data registers of the changes and
the rest their queues' pointers and counts.

Same outline, same structure. The symbol buffer stays in the north-west as two
face-to-face pairs, the loop state and taps in the south-east and the map in the
south-west, and the pins keep their edges. The neck between the two macro
groups narrows with the core.

Risks. The same nets run in 10% less area, and the small cells are slower. The
trial placement of this netlist on this outline (run ``trial_1_1``) passes with
setup at SS within 5% of the period (47 ps) after placement, where release 1.0
had +9.4 ps, global-route overflow no worse than release 1.0's, and SLVT under
28% of the cells.
