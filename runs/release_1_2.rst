Release 1.2
===========

Release 1.2 changes how the pass sequencer schedules symbols, so that the
block meets 1,390 cycles a symbol for every split of a 238-minislot symbol
among users, frame ends and their walks included, when no symbol is on the
same channel as the symbol before it. The outline, pins, power grid and SRAM
places are release 1.1's. It took two layout runs on a machine of 15 cores and
48.3 GB with no swap file.

The first, ``release_1_2``, was built by ``make signoff THREADS=8
SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` in one clone and one build folder, in
three makes:

- at commit b650e05 from an empty build folder: every stage from synthesis to
  detailed routing was built, and the swap ECO stopped on a slew report line
  that it could not read (an output port);
- at commit a4c5ac7, which lets the swap ECO pass such a port to the hold ECO:
  the stamps found every stage to detailed routing up to date, the swap ECO was
  built, and the hold ECO sized nothing, because its session had no slew limit
  on ports, so the make was stopped;
- at commit 9c5b6b1, which sets that limit: the swap ECO was up to date, and
  the hold ECO, finishing, the sign-off run and the project's checks were
  built.

It failed sign-off on port skew and the project's scan check on chain 6. The
second, ``release_1_2_cts``, rebuilt it from the clock tree with the scan chain
ends chosen by clock arrival, and is signed off: **SIGNOFF PASS** with 29
checks passed, and every project check passed.

Cause and fix
-------------

Each symbol waited for the release of the one before it, so it paid its own
pilot lead before its data pass. A run passes the pilot pass at three
minislots in five cycles (design review R4), so a symbol whose data pass soon
reaches a long run waited about 440 cycles, and a stream of one-user symbols
took 1,475.3 cycles a symbol over frames of six (1,536.7 with rotating walks).
The old throughput bench sent 12 symbols on channel 0 and divided the spacing
of symbols 1 to 11 by ten, so it counted one walk in ten symbols and gave
1,458.

The next symbol's pilot pass now starts in the other buffer once the present
pilot pass has left the sequencer, beside the present data pass, unless the
present symbol ends a frame or both symbols are on one channel. Each buffer's
macros get their own enables and address. The seed queue holds 20 runs, so a
symbol that ends in many short runs does not keep the next symbol's pilot pass
waiting. A review of the change found that a pass could be judged drained in
the cycle in which it still asked for an unused tap word, which the next pass
then took as its own (design review P1), and commit b650e05 fixes it.

=================================  ===========  ===========
throughput row (cycles a symbol)   release 1.1  release 1.2
=================================  ===========  ===========
one user                           1,475.3      1,240.3
one user, rotating walks           1,536.7      1,301.7
237 + 1                            1,472.3      1,238.8
1 + 237                            1,470.3      1,237.7
200 + 38                           1,415.8      1,285.8
200 + 38, rotating walks           not run      1,373.2
2 users                            1,276.3      1,140.8
17 users                           1,101.3      1,053.5
238 users                          1,204.8      1,142.2
one user, every symbol channel 0   1,475.3      1,475.3 (listed miss)
testbench workload                 1,245.5      1,171
=================================  ===========  ===========

The seed depth was set from the throughput bench: with rotating walks a long
run and up to 31 one-minislot runs gave at worst 1,379.8 at depth 16 and
1,305.2 at 20, 24 and 32. Depth 32 needed a core of 284.688 by 190.080 um at
56%, about 57.3% of the frozen core, and the floorplan stopped. The floorplan's
guard had allowed 0.1% over the frozen core, so it now allows the start to lie
within the floorplan check's tolerance of a point over 56%, and depth 20 starts
at 56.89%.

Output port slew after routing
------------------------------

The swap ECO of the first make stopped on this line of its slew report at SS::

    Error: eco.tcl, 236 eco: slew report line not read: mac_data[20]  313.60  368.05  -54.45 (VIOLATED)

Its slew pass took only pins, and the violator was an output port. Its port
buffer ``output1140`` (``BUFx2_ASAP7_75t_R``) stands with the register's
inverter at (78.7, 66.4) um, 126 um south of the pin at (94.2, 192.2) um, so the
BUFx2 drives 34.2 fF, 30.2 fF of it wire, with 286.9 ps at its output and 368.0
ps at the port. A flavour swap cannot take 55 ps off that, so the swap ECO now
logs such a port and goes on, and the hold ECO sizes the port's buffer up to
``BUFx4_ASAP7_75t_R`` (``ECO_PORT_BUFFER``), lets it move alone in the
legalization of its hold buffers and routes its two nets again. On the swap
ECO's wires the BUFx4 gives 149.9 ps at its output, and no port or pin stays
over the swap ECO's 313.6 ps. The hold ECO's session had no slew limit on
ports until it set the swap ECO's own, so in the second make it sized nothing.
Why placement left this one port buffer so far from its pin was not looked
into.

Stages of ``release_1_2``
-------------------------

=========================  ==========  ==============================================
stage                      time        result
=========================  ==========  ==============================================
synthesis                  2:15        137,922 cells (18,472 flops)
floorplan, power grid      1:39        56.88% of the frozen core
global placement           21:55       setup -300.7 ps (ideal clocks)
placement                  17:35       setup -4.1 ps (TNS -17.1 ps), 58.29%
clock tree                 6:28        setup +11.1 ps, hold +1.8 ps, 609 hold buffers
global route               1:05:25     setup +1.7 ps, hold +4.0 ps; overflow 0 at
                                       21.66% usage, 1,066,500 um
detailed route             1:37:42     0 violations, 851,130 um, 1,532,039 vias;
                                       routed timing +9.0 ps, hold -4.7 ps; router
                                       peak 40,678 MB (jemalloc)
timing ECO (swaps)         5:06        21 swaps for hold; +9.0 ps, hold +2.0 ps;
                                       ``mac_data[20]`` left to the hold ECO
hold ECO                   50:41       3 leaf buffers to SL, 1 hold buffer,
                                       ``output1140`` to BUFx4; 0 violations,
                                       851,117 um, 1,532,071 vias; +9.2 ps, hold
                                       +0.2 ps; router peak 39,709 MB
finishing                  2:13        148,558 cells, 59.31%
=========================  ==========  ==============================================

Machine-wide used memory peaked at 40,249 MB (sampled every 30 s).

Results of ``release_1_2``
--------------------------

The project's checks: the layout check passed after placement (58.29%), the
tree (59.05%) and on the final database (59.31%); the clock report passed
(TT clock pin slew 33.6 ps at worst over 18,475 pins, 742 hold buffers, the
worst SRAM input hold 10.9 ps); the four-state simulation, the hand-off views
and their check passed. The scan shift check failed: "FAIL chain 6 netlist:
forks or stops after 2309 flops" (design review P4). The chain trace of the
netlists written from each stage's database found chain 6 whole after
placement and forked from the clock tree on. The tree stage's restitch is
fixed at commit 25d5e9f; the stage run by hand with it on this run's placed
database gave eight chains of 2,309 flops, each ending at its port, by the
chain trace only.

The sign-off command failed its clocks check::

    fail port_skew/func/SS/clk: 0.068151 ns (at most 0.04705), taps[3].sram.chip_enable_q$_SDFF_PP0_/CLK at 0.4034, mean 0.3353; 3 of 346 port registers over
    fail port_skew/func/FF/clk: 0.077158 ns (at most 0.04705), taps[3].sram.chip_enable_q$_SDFF_PP0_/CLK at 0.2799, mean 0.2027; 3 of 346 port registers over

The three registers are the chip enable registers of ``taps[0]``, ``taps[1]``
and ``taps[3]``, which end scan chains and so are port registers. Their leaf
buffers, behind the SRAM clock taps, put them 69.3, 70.8 and 88.9 ps after the
mean at SS by the flow's arrivals, and the hold ECO's swap to SL took them to
56.1, 57.5 and 74.1 ps, the fastest flavour (design review P5). Release 1.1 met
the same check with the same three registers at 32.4 to 43.2 ps. Why their
leaves came out later here was not looked into; a tail register taken from a
leaf near the mean when the tree stage restitches would remove them from the
port paths, and needs a new run from the clock tree.

The command gave **SIGNOFF FAIL**: 28 checks passed, clocks failed, and
frozen, antenna, levels, faults and record had nothing to judge (``--record``
wrote its figures into the run's clone, not into the repository). Among the
passes: slack (setup +9.181 ps at SS, hold +0.188 ps, both modes), electrical
(worst slew 301 ps against 320), routing, drc, lvs, equiv, gatesim (24 of 24),
bench (15 of 15, ``bench_symbol_cycles`` 1171), coverage and mutants.

Run from the clock tree (``release_1_2_cts``)
----------------------------------------------

The scan chain ends caused both failures. The tree stage restitches each chain
leaf by leaf, and in the order of first meeting three chains began or ended on
the chip-enable registers of ``taps[0]``, ``taps[1]`` and ``taps[3]``. Their
leaves are 59.4 to 73.9 ps after the mean clock arrival at SS by the tree
stage's own estimate, so these registers, being on ``scan_in`` and
``scan_out`` paths, broke the port skew limit, and moving the port to the new
tail through shared buffers forked chain 6. Commit 9380b00 moves the
restitch into ``flow/scan_restitch.tcl``, which only the tree stage reads, and
chooses both ends by clock arrival: a head within ``SCAN_END_OFFSET_PS``
(15 ps) of the mean stays, otherwise the flop within it nearest ``scan_in``
takes its place, and the tail is the flop within it, off the head's leaf,
nearest ``scan_out``. The tree stage's log on this run::

    scan: chain 6: head loop_state.chip_enable_q$_SDFF_PP0_ at +0.5 ps (was loop_state.chip_enable_q$_SDFF_PP0_ at +0.5 ps), tail state_arbiter.history2_data\[127\]$_DFF_P_ at -0.6 ps (was taps\[0\].sram.chip_enable_q$_SDFF_PP0_ at +59.4 ps)
    scan: chain 7: head correlator.centre_rotator.rotation\[28\]$_DFFE_PP_ at -1.7 ps (was taps\[1\].sram.chip_enable_q$_SDFF_PP0_ at +59.9 ps), tail correlator.centre_rotator.point\[8\]$_DFFE_PP_ at -1.9 ps (was taps\[3\].sram.chip_enable_q$_SDFF_PP0_ at +73.9 ps)

Every new end lies within 9.5 ps of the mean. Chain 7's new head and tail
stand 96.3 and 110.6 um from their ports, since no flop within 15 ps of the
mean lies nearer, and the later repair buffers those wires.

Stages of ``release_1_2_cts``
-----------------------------

The stages up to placement were taken from ``release_1_2``'s build folder.
Their inputs at commit 9380b00 differ from b650e05's only in the procedures
that moved to ``flow/scan_restitch.tcl``, so their stamps were written by
``make place OPENROAD=true``, which marks a stage done without running it.
A fresh ``make place THREADS=8`` from a clean clone of 9380b00 and an empty
build folder then gave the same synthesized netlist, floorplan, grid, placed
databases and stamps, byte for byte. ``make signoff THREADS=8
SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` then built every stage from the clock
tree with the flow of 9380b00 and ran sign-off and the project's checks at
commit 4086d28, which adds only a control unit test assertion to it.

=========================  ==========  ==============================================
stage                      time        result
=========================  ==========  ==============================================
clock tree                 6:42        setup +11.1 ps, hold +1.8 ps, 607 hold buffers
global route               46:53       setup -10.6 ps (one endpoint), hold +4.0 ps;
                                       overflow 0 at 21.69% usage, 1,067,917 um
detailed route             1:08:04     0 violations, 852,411 um, 1,533,462 vias;
                                       routed timing +14.3 ps, hold -7.4 ps; router
                                       peak 39,750 MB (jemalloc)
timing ECO (swaps)         4:24        23 swaps for hold; +14.3 ps, hold +2.1 ps
hold ECO                   33:28       no port register over 42 ps, no hold buffer,
                                       ``output1140`` to BUFx4; 0 violations,
                                       852,412 um; +14.7 ps, hold +2.2 ps; router
                                       peak 38,777 MB
finishing                  1:20        148,548 cells, 59.31%
=========================  ==========  ==============================================

The worst hold path after routing, -7.4 ps, entered ``taps[1].sram.chip_enable_q``
through its scan input, the hop that had been chain 7's head; the swap ECO
took it to +3.1 ps with two buffer swaps.

Results of ``release_1_2_cts``
------------------------------

The sign-off command gave **SIGNOFF PASS**: 29 checks passed, and frozen,
antenna, levels, faults and record had nothing to judge (``--record`` wrote
this run's figures into ``runs/signoff.csv``). Its clocks check::

    pass port_skew/func/SS/clk: 0.019524 ns (at most 0.04705), output_stage.out_data_q[53]$_DFFE_PP_/CLK at 0.3544, mean 0.3349; 0 of 346 port registers over
    pass port_skew/func/FF/clk: 0.018059 ns (at most 0.04705), writer.queue[0][40]$_DFFE_PP_/CLK at 0.2207, mean 0.2026; 0 of 346 port registers over

The project's checks all passed: the layout check after placement (58.29%),
the tree (59.05%) and on the final database (59.31%, 4.16% SLVT); the clock
report (TT clock pin slew 32.2 ps at worst over 18,475 pins, 749 hold buffers,
the worst SRAM input hold 11.2 ps); the scan shift check (eight chains of
2,309 flops, each pattern returned inverted after 2,309 cycles); the
four-state simulation; and the hand-off views and their check.

=========================  ======================  ======================  ======================
figure                     ``release_1_1_clean``   ``release_1_2``         ``release_1_2_cts``
=========================  ======================  ======================  ======================
verdict                    SIGNOFF PASS            SIGNOFF FAIL            SIGNOFF PASS
setup at SS                +3.911 ps               +9.181 ps               +14.660 ps
hold at FF, worst          +2.127 ps               +0.188 ps               +2.151 ps
port skew, worst corner    44.1 ps at FF           77.2 ps at FF (fail)    19.5 ps at SS
clock pin slew at TT       28.2 ps                 33.6 ps                 32.2 ps
IR drop, worst rail        2.36%                   2.35% on VSS            2.35% on VSS, 1.34% on VDD
power at TT                102.0 mW                104.6 mW                104.6 mW
cell area                  17,355.4 um2            17,813 um2              17,812.7 um2
wire                       834,321 um              851,117 um              852,413 um
synthesized cells          134,746                 137,922                 137,922
final cells                145,007                 148,558                 148,548
=========================  ======================  ======================  ======================

Power, IR drop and the SRAM timing rest on the SRAMs' typical-only views and
are estimates.

Port buffers away from their pins
---------------------------------

Global placement puts one buffer at each port before its timing-driven pass,
and that pass then moves the buffers with the logic. On the placed database
that both runs share, 87 of the 263 signal ports have their nearest cell more
than 25 um from the pin and 2 more than 100 um, counted from the cell's origin
to the pin's centre in x plus y: ``mac_data[20]``'s
``output1140`` at 141.2 um (the port that the hold ECO sizes up) and
``mac_data[22]``'s buffer at 117.6 um, and the ``fft_data`` input buffers at
about 70 um. Every port budget is met at sign-off, but the port timing
depends on where the logic lands. Holding the port buffers in place through
the second global placement needs a new layout run and was not tried.

Not done: the flow's routed timing (+14.7 ps, hold +2.2 ps at the hold ECO)
was not compared path by path with sign-off's (+14.660 ps, +2.151 ps).
