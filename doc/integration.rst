Gyrolite-UPT integration notes
==============================

``upt`` is the upstream pilot tracker and equalizer of the headend receiver.
It takes the FFT's subcarriers for 16 OFDMA channels in 2K mode on its west
edge, tracks each user's phase and delay from the minislot pilots, and sends
the equalized subcarriers with quality weights to the LDPC demapper on its
east edge. On the north edge it sends pre-equalizer adjustment records and
configuration readback to the MAC. The chip carries two instances, each
serving eight upstream ports, and both use the same views.

The block is one flat ASAP7 hard macro with one clock ``clk`` at 1.0625 GHz
(941 ps), about 138,000 synthesized cells and ten fakeram SRAMs. Its outline
in release 1.2 is 285.930 by 192.240 um, as in release 1.1 (release 1.0:
301.644 by 203.040 um), and never grows. Clock, reset and scan pins are on
the south edge.

Release 1.2 changes the pass sequencer for throughput on release 1.1's outline
and pins. It is signed off by run ``release_1_2_cts`` (run record "Release
1.2") at commit 4086d28, which builds the RTL of commit b650e05 with the flow
of commit 9380b00: SIGNOFF PASS with 29 checks passed and five with nothing to
judge, setup met with 14.7 ps to spare at SS and hold with 2.2 ps at FF in
both modes, and the project's own checks passing, the hand-off views with
their check among them. The run took its placed database from the first
release 1.2 run, ``release_1_2``, which a fresh make from synthesis to
placement at commit 9380b00 gives again byte for byte, and built every stage
from the clock tree on. The figures below are read from ``release_1_2_cts``,
and these notes describe its layout. The interface specification's rules on
runs, reset and the adjustment records apply to both releases.

Ports
-----

Every output is driven by a register through an inverter and buffers only,
and each data input passes a few gates of the input queue's write logic on its
way to a register. ``fft_valid`` also drives the write enables of the input
queue, and ``dmp_ready`` and ``mac_ready`` drive the load enables of their
output registers and skid buffers directly, so these three have the longest
paths inside the block. Placement does not keep the port registers and their
buffers beside the pins (design review, finding P6). The ``dmp_data``
registers, for example, stand 144 to 175 um from their pins in x plus y, and
that wire is part of the block's own delay under Port timing. The fields of
each port are given in the interface specification (Input beats, Output
beats, Records).

.. list-table::
   :header-rows: 1

   * - interface
     - ports (direction, width)
     - side, layer
     - where
   * - FFT input
     - ``fft_valid`` (in, 1), ``fft_ready`` (out, 1), ``fft_data`` (in, 85)
     - west, M4
     - y = 75.4 to 84.4 um, inside y = 46.18 to 104.08 um
   * - demapper output
     - ``dmp_valid`` (out, 1), ``dmp_ready`` (in, 1), ``dmp_data`` (out, 90)
     - east, M4
     - y = 93.0 to 115.8 um, inside y = 88.16 to 190.24 um
   * - MAC record port
     - ``mac_valid`` (out, 1), ``mac_ready`` (in, 1), ``mac_data`` (out, 64)
     - north, M5
     - x = 93.1 to 99.4 um, inside x = 93.04 to 283.93 um
   * - clock
     - ``clk`` (in, 1)
     - south, M5
     - x = 134.604 um
   * - reset and scan
     - ``rst_n`` (in, 1), ``scan_en`` (in, 1), ``scan_in`` (in, 8),
       ``scan_out`` (out, 8)
     - south, M5
     - ``rst_n`` at x = 132.588 um, ``scan_en`` at 130.620 um, the scan pairs
       from x = 29.484 to 128.604 um

Coordinates are pin centres from the lower-left corner of the outline, as the
hand-off LEF built from this database gives them. The floorplan fixes the
south pins and the ranges after "inside". The placer chooses the west, east
and north pins within their ranges, so their spans can move when the block is
placed again.
Bits 33 to 43, 62 and 63 of ``mac_data`` are constant zero (interface
specification, Records), so they have no timing arc.

Port timing
-----------

The block's SDC gives each port a budget, counted from the mean clock arrival
at the block's registers (see Clock). For an input, the chip's register and
wire must bring the data to the pin within the maximum delay after the clock
reaches the block's registers, and never before that clock (the minimum of
0 ps). For an output, the chip's wire, logic and capturing register's setup
must fit in the maximum delay, and the chip's own path must cover its
register's hold.

=========================  ===========  ===============  ================  ==================
ports                      mode         input max, min   output max, min   share of period
=========================  ===========  ===============  ================  ==================
``fft_*``, ``dmp_*``       func         380 ps, 0        380 ps, 0         40.4% of 941 ps
``mac_*``                  func         520 ps, 0        520 ps, 0         55.3% of 941 ps
``rst_n``                  func, shift  470 ps, 0        none              49.9% of 941 ps
``scan_in``, ``scan_out``  shift        2,000 ps, 0      2,000 ps, 0       20% of 10 ns
=========================  ===========  ===============  ================  ==================

The MAC port gets the longer budget because the MAC sits across the die. The
functional ports keep their budgets in shift, and the scan ports keep the
reset's 470 ps in func, where nothing samples them. ``clk`` has no delay, and
``scan_en`` is held by case analysis in both modes. Every input was timed as
driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 4 fF. The
Liberty views give the delays for other slews and loads.

These are the margins in func. The block's own part is the period less 30 ps
of setup uncertainty, the budget and the slack. For an output it is the
clock-to-output counted from the mean clock arrival.

=================  ======================  ===========================  =====================
ports              setup slack at SS (ps)  block's own part at SS (ps)  hold slack at FF (ps)
=================  ======================  ===========================  =====================
``fft_data`` in    175.6                   355.4                        4.8
``fft_valid`` in   23.4                    507.6                        32.0
``fft_ready`` out  243.9                   287.1                        116.6
``dmp_ready`` in   30.0                    501.0                        56.5
``dmp_valid`` out  105.0                   426.0                        195.9
``dmp_data`` out   107.0                   424.0                        129.2
``mac_ready`` in   34.6                    356.4                        20.0
``mac_valid`` out  155.8                   235.2                        109.5
``mac_data`` out   93.3                    297.7                        91.5
``rst_n`` in       222.4                   218.6                        26.2
=================  ======================  ===========================  =====================

Sign-off's timing reports give the slack of each output but not of each
input, so every port was timed in one OpenROAD session on the final database
of ``release_1_2_cts``, with the SS and FF Liberty, the final SPEF (the same
parasitics as sign-off's own extraction) and the functional SDC. The SPEF is
read before the SDC, as sign-off reads it, so the budgets count from a
register chosen the same way. For each port in the table, the session's worst
slack is 0.24 to 0.26 ps above the worst that sign-off's timing shows for an
output and as much below it for an input, at both corners. The port
timing that the views' check compares with the Liberty views cannot give
these margins, because it is counted from the clock edge at ``clk`` with no
derate, uncertainty or budget.

Note that ``fft_data`` holds by only 4.8 ps at FF, and ``fft_valid``,
``dmp_ready`` and ``mac_ready`` have 23.4, 30.0 and 34.6 ps of setup at SS, so
the FFT, the demapper and the MAC must meet their budgets in full. The FFT
source must also be able to hold its output for about one symbol, because a
frame's last symbol or a configuration packet can keep ``fft_ready`` low that
long (interface specification, Throughput).

Clock
-----

``clk`` is the only clock, and there are no generated clocks. The clock
gates of the lanes and the tap updater (the kit's ICG) sit inside the tree
and define no clock of their own. The tree starts at the ``clk`` pin on the
south edge, near the neck between the two SRAM groups. Each SRAM clock pin is
tapped from the tree at the input of the buffer that drives the leaf buffer of
its pin registers, so that the SRAM is clocked ahead of them.

A pin within 40 um of that buffer gets one tap buffer halfway to it, which in
release 1.2 is only the minislot map's (36.2 um away). The other nine pins lie
45.9 to 159.8 um away, and each gets two tap buffers, ``clkbuf_sram_N_trunk``
beside that buffer and ``clkbuf_sram_N`` beside the pin. The long wire
between them is then a clock net on M4 to M7, and the routed net on the pin
stays short (15.2 um at most, against 19.2 um for the minislot map's single
tap buffer), which keeps the SRAM clock pins at 20.1 to 40.6 ps of slew at TT
(design review, finding A15). The tree stage also moves any register that the
tree builder leaves on a trunk net to the nearest leaf net below it, which it
did for two registers in release 1.2.

Sign-off's timing in ``release_1_2_cts`` gave these insertion delays from the
``clk`` pin to the register clock pins, each taken midway between its early
and late arrival:

==================  =========  ========================  =================================
corner              mean (ps)  18,472 registers (ps)     346 port registers, from the mean
==================  =========  ========================  =================================
SS, 0.63 V, 100 C   334.9      309.4 to 419.2            within 19.5 ps
TT, 0.7 V, 25 C     248.4      225.6 to 332.4            within 18.0 ps
FF, 0.77 V, 0 C     202.6      180.8 to 288.5            within 18.1 ps
==================  =========  ========================  =================================

Sign-off times ``clk`` as driven by a ``BUFx2_ASAP7_75t_R``, like every other
input, so that cell's delay into the tree's root buffer is part of these
figures. The skew over all registers is 109.8 ps at SS, and sign-off holds
the port registers within 5% of the period (47.05 ps) of the mean at every
corner. The largest offsets are on functional port registers, 19.5 ps after
the mean at SS (``output_stage.out_data_q[53]``, a demapper output register)
and 18.1 ps at FF (``writer.queue[0][40]``, in the input queue). The 16
registers of the scan ports lie within 14.6 ps of the mean at SS and 9.9 ps
at FF, because the tree stage chooses the ends of each chain by clock arrival
(see Scan, and design review, finding P5). The hold ECO stage, which moves
the leaf buffer of a port register more than 42 ps after the mean at SS by
the flow's timing to a faster flavour (design review, finding A16), found no
such register and changed no leaf buffer. The flow's own clock report in the
same run, with the SDC's 5% derates, gives 334.0 to 454.2 ps late at SS and
167.4 to 265.0 ps early at FF.

Every input and output delay in the SDC counts from the clock at the block's
registers, not at its ``clk`` pin. The sign-off tool's ``at_mean_arrival``
procedure picks the register whose clock arrival is nearest the mean and
makes it the delays' reference pin. The functional hand-off SDC names one
such register for both corners directly (``loop_filter.slot_state[3][8]``,
within 0.1 ps of the mean at SS and at FF in the timing of
``release_1_2_cts``), since that procedure is not part of the views. The
shift SDC names ``tap_updater.open_first[7]``, 0.3 ps after the mean at SS.
For example, the 380 ps on ``fft_data`` means that the data must be at the
pin 380 ps after the clock reaches the block's registers, which at SS is
714.9 ps after the clock edge at ``clk``.

For the top, this means that its registers on the port paths get the full
budgets only when they are clocked together with the block's registers, so
the chip's tree must reach each instance's ``clk`` pin one insertion delay
ahead of them. Any difference moves from one side of the budget to the other.
A chip register clocked 20 ps after the block's registers leaves 360 ps for
an input to the FFT port and 400 ps for an output of the demapper port, and
its hold margins move the other way. The insertion delay is 334.9 ps at SS
and 202.6 ps at FF with the ``BUFx2`` on ``clk``, and the chip's own driver
changes it by the difference between the two. A chip tree will not scale the
same way between corners, so the balance holds at one corner only.

The Liberty views built from this database carry the insertion delay in their
arcs from ``clk`` (226.7 to 364.6 ps at SS and 153.8 to 273.9 ps at FF,
rising) and leave the clock's driving cell out, so the chip's own clock buffer
is timed once. Timed with OpenROAD on the final database and SPEF, with the
derates at 1 and the ``BUFx2`` on ``clk``, the register clock pins arrive
318.1 to 432.6 ps at SS and 176.2 to 279.0 ps at FF. The low ends lie 91.4 ps
(SS) and 22.4 ps (FF) above the views' and the high ends 68.0 ps and 5.1 ps,
so the two sets of ranges are not one buffer delay apart. The register clock
pins were not timed without the ``BUFx2`` for this layout, so its delay is not
given here. The views' delays carry no derate, so the chip's own OCV applies
to them. The sign-off tool's top level counts only the top's own registers in
its skew and latency, and it does not compare the budgets of the two levels.
The chip's flat timing with the block's netlist and SPEF is what shows that
they match.

Reset
-----

``rst_n`` is synchronous and active low, and it is the block's only reset. It
must come from a register of the chip's reset synchronizer on ``clk``, within
the 470 ps above. The least width is one cycle, sampled low at a single edge,
and a reset acts the same whether or not the demapper or the MAC is stalling.

Take E0 as the first edge that samples ``rst_n`` low and R0 as the first edge
that samples it high again. The last transfer on any port can happen at E1,
and none happens from E2 until reset ends. Everything in flight is lost:
buffered symbols, pending beats and queued records.

=============================  ======================  ==========================================
port                           from E2 during reset    after reset
=============================  ======================  ==========================================
``fft_ready``                  low                     low at every edge from E2 to R2, high
                                                       after it, so the first beat is taken
                                                       at R3
``fft_valid``, ``fft_data``    ignored                 must restart at a symbol start or a
                                                       packet header
``dmp_valid``                  low                     low until the first beat of a new symbol
``mac_valid``                  low                     low until a new record is queued
``dmp_ready``, ``mac_ready``   ignored                 as in operation
=============================  ======================  ==========================================

With a one-cycle reset R0 is E1, where a beat can still be taken, and it is
lost. A payload beat offered after a reset would be read as a header, hence
the restart rule for the FFT source. Nothing at the ports marks a reset, so
the FFT source, the demapper and the MAC must be reset with ``upt`` or told of
its reset by the chip, and drop what it cut short. The configuration registers return to their reset
values and the SRAM contents are undefined, so the MAC must write the loop
state and taps of every user and minislot that a symbol uses before that
symbol (interface specification, Configuration).

Scan
----

Every register is a scan flop (``SDFHx1``), in eight chains from
``scan_in[i]`` to ``scan_out[i]``. The SRAMs are not scanned, but their pin
registers are. ``scan_en`` is 0 in func and 1 in shift. It also drives the
test enable of every clock gate, so the gates are open while shifting. No
path from ``scan_en`` is timed in either mode, so it must have settled before
the first edge in its new mode.

The tester shifts at 100 MHz on ``clk`` (the shift mode's 10 ns period). The
chains are cut into vertical strips of equal count from west to east. Each
chain climbs the west half of its strip and comes back down the east half, so
both of its pins are on the south edge, with chain 0 westmost. Once the tree
is built, each chain keeps its flops but takes them leaf buffer by leaf
buffer, which saves the hold buffers that hops between leaves would need.

The first and last flops of a chain are port registers, so the tree stage
chooses them by clock arrival before it restitches. The first flop stays the
head if its clock arrives within 15 ps of the mean by the stage's own
estimate, and otherwise the flop within 15 ps that is nearest ``scan_in``
takes its place. The tail is the flop within 15 ps, on another leaf than the
head, that is nearest ``scan_out``. The head's leaf goes first and the tail's
leaf last. In ``release_1_2_cts`` every head and tail lies within 9.5 ps of
the mean by that estimate. Two heads are SRAM chip-enable registers
(``minislot_map`` on chain 0 and ``loop_state`` on chain 6), and no tail is.

Every stage inverts, because the flop has only a QN output. A chain of odd
length therefore returns its pattern inverted, and one of even length returns
it true. The project's scan shift simulation of the final netlist in
``release_1_2_cts`` got every pattern back after as many shift cycles as its
chain has flops:

==================  =====  =========================
chains              flops  pattern after the shift
==================  =====  =========================
0 to 7              2,309  inverted
==================  =====  =========================

In shift, ``release_1_2_cts`` gives the scan ports 7,666.2 ps of setup slack
at ``scan_in`` and 7,613.8 ps at ``scan_out`` at SS, and 9.7 ps and 56.7 ps
of hold slack at FF (``scan_in[3]`` and ``scan_out[4]``). The minimum input
delay is 0 in both modes, so ``scan_in`` holds by the same 9.7 ps in func.

Supply and IR drop
------------------

The supply pins are the grid's top straps, VDD and VSS on M8 and M9, each
1.6 um wide. M9 carries vertical straps across the core every 12.48 um for
each net, 22 of VDD from x = 11.40 um and 23 of VSS from x = 5.16 um. M8
carries 15 horizontal straps of each net at the same offsets in y. The chip's
bumps connect to the M9 straps from above.

The block's IR analysis takes the chip's bumps as 16 um pads on a 50 um grid
for each rail. VDD pads lie at x = 25, 75 and so on to 275 um, VSS pads at
x = 50, 100 and so on to 250 um, both at y = 25, 75, 125 and 175 um. Each pad
feeds every M9 strap of its own net under it, which gives 24 feed points for
VDD (one strap under each pad) and 40 for VSS (two under each pad). Each
instance must be placed so that the chip's bumps fall on these points, or the
block's drop has to be computed again with the real bump positions.

The limit is 3% static drop per rail (21 mV at 0.7 V), and it is shared
between the block and the chip, because their drops add. The ir check of
``release_1_2_cts`` gave the following, with that run's workload power of
104.6 mW for each instance at TT:

====  =======================  ========================================  ==========================
rail  block's drop (estimate)  worst point                               left for the chip's network
====  =======================  ========================================  ==========================
VDD   9.4 mV, 1.34%            clock buffer at (58.16, 53.73) um         11.6 mV, 1.66%
VSS   16.5 mV, 2.35%           minislot map SRAM at (12.52, 23.40) um    4.5 mV, 0.65%
====  =======================  ========================================  ==========================

VSS rises more than VDD drops, although it has more feed points, because the
VSS pads stop at x = 50 and 250 um while the VDD pads reach 25 and 275 um. The
outer strip on each side is fed on VSS only sideways through the M8 and M9
straps (design review, finding L9), and the VSS worst point lies in the west
one, at the minislot map in the south-west corner. The chip should therefore
plan on 0.65% for its own VSS network up to the bumps over each instance.

Layers, halos and keep-outs
---------------------------

Signals route on M2 to M7, and the clock on M4 to M7. M1 holds the cell pins
and rails. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps of
0.544 um every 12.48 um and the M8 and M9 supply straps, and M8 and M9 carry
power only. The block therefore uses every layer from M1 to M9 over its whole
outline, and chip signals must route around it, beside and between the two
instances.

The rows and the grid stop 2.16 um inside the outline on every side, and the
pins sit on the outline itself. Inside the block each SRAM has a halo of
1 um, face-to-face SRAM pairs have 10 um pin channels between them, and the
SRAM groups end 2 um from the core's west and east edges. None of these
reaches outside the outline.

Views
-----

``make handoff`` builds the views from the final database under
``build/upt/handoff/``. The ones described here were built by
``release_1_2_cts`` from its final database, beside the sign-off command, and
they passed their check (run record "Release 1.2", section "Results of
release_1_2_cts"). The check found each Liberty view's 692 arcs within
0.001 ps of the block's own port timing, the same outline and 266 pins in the
LEF and the GDS, and both SDCs readable without the sign-off tool's
procedures.

===================================  ============  =====================================================
file                                 corner, mode  contents and use
===================================  ============  =====================================================
``upt.gds``                          all           layout with fill as sign-off reads it, SRAMs as
                                                   empty cells (the kit has only their abstracts)
``upt.lef``                          all           outline, signal pins, VDD and VSS pins on M8 and
                                                   M9, obstructions over the outline on M1 to M9
``upt_ss.lib``                       SS, func      port timing model for the chip's setup
``upt_ff.lib``                       FF, func      port timing model for the chip's hold
``upt.v``, ``upt_pwr.v``             all           final netlist without and with the supply pins
``upt_ss.spef``, ``upt_ff.spef``     SS, FF        parasitics from the kit's one set of extraction
                                                   rules, so both files are the same
``upt_func.sdc``, ``upt_shift.sdc``  func, shift   constraints with every value resolved, readable
                                                   without the sign-off tool's procedures
``slice_place.tcl``                  all           placement script of the slice columns, with
                                                   ``slice_masters.tcl`` and ``slice_settings.tcl``,
                                                   which it reads
``slice_plan.csv``                   all           table of the slice plan, as ``doc/slice_plan.csv``
===================================  ============  =====================================================

Each Liberty view is written with only its own corner's libraries loaded,
so the fast view carries the fast clock-to-output. For the chip's flat
timing, read ``upt.v`` with the chip's netlist, and each SPEF once for each
instance with that instance's path. The shift mode has no Liberty view, and
the chip's scan paths are timed with ``upt_shift.sdc`` on the netlist and
SPEF. ``upt_pwr.v`` serves the chip's LVS.

Estimates from the SRAM views
-----------------------------

The kit's SRAM Liberty has a typical view only. The SDC derates its delays by
10% each way and its setup and hold by 10%, in both modes and at every corner.
These figures rest on it and are estimates:

- the timing of every path to and from an SRAM pin inside the block. In the
  sign-off timing of ``release_1_2_cts``, every SRAM input holds by at least
  11.2 ps at FF (``minislot_map``, a write-data pin), with no hold buffer on
  any SRAM pin. The read data has at least 166.0 ps of setup slack at SS,
  from ``symbol_buffer[2]`` into the sequencer's pilot queue
  (``sequencer.pilot_minislots``), through the logic that picks each
  minislot's two pilots out of the read words (timed with OpenROAD on the
  final database, as for the port timing). The clock report of the same run
  puts the SRAMs 16.0 (``loop_state``) to 63.3 ps (``symbol_buffer[3]``)
  ahead of the mean of their pin registers at SS, and 7.2 (``loop_state``) to
  48.0 ps (``taps[0]``) ahead at FF.
- the block's power (104.6 mW at TT, of which 49.3 mW is the SRAMs), since
  the SRAMs' power is only what their typical view gives
- the IR drop above, which rests on the same SRAM power

The port timing does not rest on them, because no port path passes through an
SRAM.

Slice plan
----------

The registers on the SRAM pins, every register of the two lanes and the
registers of the tap path are placed by script. The SRAM pin registers are
found by their names. They are the address and enable registers of each
SRAM, the read-data registers of the loop state and the minislot map, and the
registers that a group of SRAMs shares, which hold each group's write word
and the tap memories' read word. A register that takes a word selected among
several macros finds its pin through that select logic. Each SRAM pin
register goes into the row of its pin, beside the pin edge, before any
placement. A first global placement then puts the lane and tap-path registers
where their logic pulls them, and each register bus becomes one slice column
at the median x of its bits, in bit order. A bus that works with SRAM pin
registers spans the rows of those pins, so that it lines up with the data
pins it comes from or goes to. Each register must stay within one site of its
scripted place from legalization through routing, and the rest of the logic
is placed around them. The project's layout check holds this after placement,
after the clock tree and on the final layout.

The plan's table is ``doc/slice_plan.csv``, generated from the flow's plan,
with one line for each register giving its column, its row and the SRAM pin
it is aligned with. The plan covers 3,936 registers: 868 SRAM pin registers,
the 1,936 registers of both lanes and 1,132 of the tap path, and every line
names an SRAM pin. The layout checks of ``release_1_2_cts`` found all 3,936
within one site (0.054 um) of their places after placement, after the clock
tree and on the final layout, and ``doc/slice_plan.csv`` is a copy of the
table that the views of this database carry. The chip needs the plan only if
the block is rebuilt or changed by an ECO.
