Release 1.1
===========

Release 1.1 is the area recovery of release 1.0 (plan, section "Area recovery
for release 1.1"): the same function and port results on a die of 285.930 by
192.240 um (54,967 um2) against 301.644 by 203.040 um (61,246 um2). It was
built by ``make signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` on
a machine of 15 cores and 48.3 GB with no swap file, in three runs:

- ``release_1_1_first``: a clean clone of commit 954592a and an empty build
  folder. Every stage from synthesis to GDS was built, and the sign-off command
  gave SIGNOFF FAIL with two checks failed (hold at FF, port skew); the
  project's own checks all passed. 3 h 45 min in all.
- ``release_1_1``: the same clone at commit ca53b10, which adds the hold ECO
  stage (``eco_hold``) between the swap ECO and finishing. Its stamps found
  every stage from synthesis to the swap ECO up to date, because their inputs'
  content is the same in both commits, so the make built the hold ECO stage,
  finishing, the reports, the sign-off run and the project's checks.
- ``release_1_1_clean``: a clean clone of commit ecada28 (the flow of ca53b10,
  with documents and the committed sign-off record and slice plan table of
  ``release_1_1``) and an empty build folder. One make built every stage from
  synthesis to GDS, the sign-off run and the project's checks, and gave
  **SIGNOFF PASS** with the project's checks passing, in 4 h 22 min.

The release rests on ``release_1_1_clean``. Its final DEF and netlist are
byte-identical to those of ``release_1_1``, every stage log from synthesis to
the hold ECO reads the same once times and memory are set aside, the hold
ECO chose the same 3 leaf buffers and 28 hold buffers on the same nets, and 82
of the 83 figures of the sign-off report are equal (the one that differs is the
RTL simulation's run time, 1.38 s against 0.96 s). The hand-off views are byte-identical too, but for
the GDS, whose records differ only in their write dates (the library's and
218 structures' BGNLIB and BGNSTR records), and the project's checks printed
the same lines apart from paths and run times. Its ``--record`` wrote
``runs/signoff.csv`` byte for byte as committed. So the two-run build of
``release_1_1`` and the single run give one layout, and the figures below hold
for both.

Stages
------

=========================  ==========  ==============================================
stage                      time        result
=========================  ==========  ==============================================
synthesis                  1:50        134,746 cells (17,869 flops)
floorplan, power grid      1:42        56.11%
global placement           21:45       setup -276.3 ps (ideal clocks)
placement                  19:42       setup -12.1 ps (TNS -37.9 ps), 57.47%
clock tree                 8:16        setup +3.4 ps, hold +0.3 ps, 693 hold buffers;
                                       3 registers moved off trunk nets
global route               47:36       setup +1.2 ps, hold +3.7 ps; overflow 0 at
                                       21.24% usage, 1,044,234 um
detailed route             1:07:57     0 violations, 834,294 um, 1,486,775 vias;
                                       routed timing -12.8 ps (TNS -18.6 ps), hold
                                       -17.2 ps
timing ECO (swaps)         7:31        85 swaps; +3.9 ps, hold -7.7 ps
hold ECO (``release_1_1``)  35:14       3 leaf clock buffers to SL, 28 hold buffers;
                                       0 violations, 834,320 um, 1,486,878 vias;
                                       +3.9 ps, hold +2.1 ps
finishing                  1:46
=========================  ==========  ==============================================

The times above are those of ``release_1_1_first`` and, for the hold ECO,
``release_1_1``. In ``release_1_1_clean`` the stages took 1:36 (synthesis),
1:34 (floorplan and grid), 20:30, 16:40, 7:28, 52:15, 1:04:44 (detailed
route), 7:07, 37:58 (hold ECO) and 1:49 (finishing), with the same results,
and the sign-off command 40 min at 11 jobs with the project's checks beside it.

The stages through global route repeated the trial runs on the same RTL
(``trial_1_1b`` to global placement and placement, ``trial_1_1c`` for the
tree and its global route) to the reported figure.

The swap ECO took setup from -12.8 ps to +3.9 ps with 2 swaps and hold from
-17.2 ps to -7.7 ps with 83, and then stopped: 18 endpoints stayed under the
2 ps hold margin, all SRAM inputs of ``taps[1]`` to ``taps[3]``, behind a pin
register and an inverter that are R already, the slowest flavour. In the
first run's sign-off these gave -7.7 ps at FF on
``taps[3].sram.macro/addr_in[4]`` (11 endpoints under 0), and the clocks check
put ``taps[3].sram.chip_enable_q`` (the last flop of scan chain 7) 49.6 ps
after the mean clock arrival at SS, against 47.05 ps (5% of the period). Both
come from the SRAM clock taps of the clock tree fix (design review A15): the
tap of ``taps[3]`` needs two buffers and 130 um of trunk wire, and on the
extracted wires it reached the SRAM later against its pin registers, and the
pin registers' leaf buffer behind a 51 ps input wire, than the tree stage's
estimate had it (design review A16).

The hold ECO stage first moved the leaf buffers of the three port registers
that stood over 42 ps from the mean at SS (by the flow's late arrivals, which
read about 8% over sign-off's mean) one flavour faster, from L to SL: those of
``taps[0]``, ``taps[1]`` and ``taps[3].sram.chip_enable_q``, which then read
32.4, 34.6 and 43.2 ps. On that timing 28 endpoints were under the hold margin,
from -7.1 ps (``taps[3].sram.macro/addr_in[4]``) to +0.7 ps, all SRAM inputs
of the tap memories with 660 ps or more of setup slack, and each got one
``HB4xp67`` in front of its pin. The global route's guides were loaded, the
touched nets routed again on them (the incremental global route), and the
detailed router, in a session of its own at 8 threads on jemalloc, kept the
other wires: the wire grew by 26 um and the vias by 103. It took 30 min and
peaked at 39,006 MB.

Project checks
--------------

All passed in ``release_1_1``, beside the sign-off command (their results in
``release_1_1_first`` were the same, on the layout before the hold ECO):

- layout check after placement (57.47%, 1.37% SLVT), after the tree (58.23%,
  1.65% SLVT) and on the final database (58.45%), with 3,936 of 3,936 sliced
  registers within one site of the plan at each.
- clock report: clock pin slew at TT 28.2 ps at worst over 17,872 pins
  (``lane_odd.valid[3]``), SRAM clock pins 21.1 to 31.9 ps (design review
  A15 closed).
- scan shift simulation: all eight chains (2,233 or 2,234 flops each) return
  their pattern; four-state simulation passed.
- hand-off views built from the final database, and their check passed.

Sign-off
--------

The sign-off command ran with 11 jobs and gave **SIGNOFF PASS**: 29 checks
passed, and frozen, antenna, levels, faults and record had nothing to judge
(the run wrote ``runs/signoff.csv`` with ``--record``, so its record check
compared nothing). The whole second make took 1 h 18 min.

=========================  ======================  ======================
figure                     ``release_1_1_first``   ``release_1_1``
=========================  ======================  ======================
setup, SS / TT / FF (ps)   +3.9 / +122.3 / +169.1  +3.9 / +122.3 / +168.9
hold, FF / TT / SS (ps)    -7.7 / +8.7 / +18.0     +2.1 / +8.7 / +18.0
shift setup at SS (ps)     +7,609.4                +7,620.3
clock pin slew at TT       28.2 ps                 28.2 ps
port skew, worst corner    49.6 ps at SS (fail)    44.1 ps at FF (39.6 at SS)
clock arrival mean at SS   341.0 ps                341.3 ps
IR drop, worst rail        2.36% (16.5 mV)         2.36% (16.5 mV)
power at TT                102.0 mW                102.0 mW (49.1 mW SRAMs)
placed cells               144,979                 145,007
cell area                  17,352.5 um2            17,355.4 um2
wire                       834,294 um              834,321 um
vias                       1,486,775               1,486,878
=========================  ======================  ======================

Figures that rest on the SRAMs' typical-only views (SRAM paths, power, IR
drop) are estimates. drc and the router found no violation, lvs, equiv, rtl
and gatesim (24 of 24) passed, the goal ``die_area_um2`` at most 55,000 was
met at 54,967 um2, coverage 99.7% of lines and 99.3% of branches, mutants 30
of 30 and 18 of 20 (survivors 99 and 104).

Router memory: the detailed route stage peaked at 40,045 MB at 8 threads on
jemalloc (release 1.0: 43,744 MB), and the hold ECO's router session at
39,006 MB, of 48.3 GB with no swap file. The router's first passes run over the
whole die in an ECO too, so its memory is that of a full route: it was killed
by the kernel's out-of-memory handler once in a trial at 4 threads beside the
sign-off command, and the make runs it alone.

In ``release_1_1_clean`` the routers peaked at 40,000 MB (detailed route) and
39,088 MB (hold ECO), and the machine's used memory, sampled every 30 s, at
39,821 MB.

What these runs do not show: the record check compared nothing in any of them,
because ``--record`` writes the figures in place of comparing them; the
single run's record equals the committed one byte for byte.
