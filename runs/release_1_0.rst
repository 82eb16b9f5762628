Release 1.0
===========

Release 1.0 rests on one ``make signoff THREADS=8 SIGNOFF_JOBS=11`` from a
clean checkout of commit 19f3e9f and an empty build folder, on a machine of
15 cores and 48.3 GB with no swap file (run ``release_signoff``). The make
built every stage from synthesis to GDS, ran the sign-off command with 11
jobs and, beside it at 4 threads, the project's own checks and the hand-off
views with their check. Commit 19f3e9f changed three things against the flow
of the next pass (commit 7d62723): the router's session loads jemalloc, the
routed timing session and the report sessions read the SPEF before the
constraints (design review L13), and ``make signoff`` runs the project's
checks beside the sign-off command.

Stages
------

=========================  ==========  ==========================================
stage                      time        result
=========================  ==========  ==========================================
synthesis                  1:42        136,116 cells
floorplan, power grid      2:04
global placement           30:08       setup -193.3 ps (ideal clocks)
placement                  18:51       setup +9.4 ps
clock tree                 4:58        setup +10.8 ps, hold +2.3 ps
global route               27:10       +10.0 ps in the stage, +6.6 ps and hold
                                       +4.0 ps in its report session
detailed route             1:09:40     0 violations, 936,072 um, 1,524,459 vias;
                                       routed timing -33.1 ps (TNS -59.7 ps),
                                       hold -2.8 ps
timing ECO                 5:39        54 swaps, +3.2 ps, hold +2.1 ps
finishing                  1:37        142,031 cells, 57.52%
=========================  ==========  ==========================================

Global placement and placement repeated the next pass exactly (the same
reports line for line). The clock tree did not: its legalizer moved cells by
2,980.1 um in all against 2,975.2 um, hold repair then found 1,761 endpoints
against 1,760, and the tree came out one cell larger. The stages from there
on differ by a few cells and a few ps from the next pass, so the flow is
repeatable in its results but not to the bit from the tree on.

The global route ran at 8 threads (12 in the next pass). Round 1 left 289
slew misses under the 20% margin and -29.6 ps, round 2 gave +10.0 ps with 7
slew misses, and round 3 repaired the last one with one buffer. The stage's
own timing, which reads the constraints before any parasitics, gave +10.0 ps,
and its report session, which now reads the global route's parasitics first,
gave +6.6 ps. The difference is the port budgets' reference register (design
review L13), which the repair stages still choose before their parasitics.

The detailed route ran on jemalloc at 8 threads with a peak of 43,744 MB,
against 47,574 MB in the next pass, and finished in 1 h 02 min of routing
against 1 h 26 min (run record "Router memory"). The routed timing session
now reads the SPEF before the constraints, so its -33.1 ps counts the port
paths from sign-off's register. The ECO swapped 2 drivers for slew (3 pins
over 313.6 ps), 17 cells for setup on 7 endpoints and 35 for hold on 25
endpoints, with no cell moved or added, and read +3.24 ps and +2.06 ps.
The final stage's report session, now also reading the SPEF first, gave
+3.2 ps and +2.1 ps.

Project checks
--------------

All passed, beside the sign-off command:

- layout check after placement (56.40%, 0.25% SLVT), after the tree (57.36%,
  0.44% SLVT) and on the final database (57.52%, 0.85% SLVT), with 5,920 of
  5,920 sliced registers within one site of the plan at each.
- clock report: insertion 330.0 to 411.6 ps late at SS and 167.2 to 231.5 ps
  early at FF; the SRAMs clocked 12.3 to 29.7 ps ahead of their registers'
  mean at SS and from 1.3 ps behind (``taps[3]``) to 12.5 ps ahead at FF;
  SRAM input hold 5.0 ps at worst with no hold buffer on an SRAM input
  (estimates); 1,728 hold buffers (181 scan hops, 0 SRAM inputs, 1,547
  functional), all ``HB4xp67``; clock pin slew at TT 30.5 ps at worst over
  20,625 pins.
- scan shift simulation: all eight chains return their pattern.
- four-state simulation: passed.
- hand-off views built from the final database, and their check passed.

Sign-off
--------

The sign-off command ran with 11 jobs for 60 minutes and gave **SIGNOFF
PASS**: 30 checks passed, and frozen, antenna, levels and faults had nothing
to judge. The record check, which ``next_signoff_2`` left out because that run
wrote the figures, compared this run's main figures with those stored from
``next_signoff_2`` and found each within its 2% bar.

=========================  ======================  ======================
figure                     ``next_signoff_2``      ``release_signoff``
=========================  ======================  ======================
setup, SS / TT / FF        +3.1 / +85.0 / +127.8   +2.5 / +85.3 / +127.8
hold, FF / TT / SS         +2.0 / +8.7 / +16.7     +2.1 / +8.2 / +15.9
shift setup at SS          +7,657.3                +7,657.7
worst slew, SS / TT / FF   285.9 / 264.5 / 268.7   303.3 / 257.3 / 265.0
clock pin slew at TT       30.35 ps                30.50 ps
port skew at SS            34.8 ps                 34.5 ps
clock arrival mean at SS   344.5 ps                344.6 ps
IR, VDD / VSS              1.26% / 2.41%           1.25% / 2.40%
power at TT                112.9 mW                112.9 mW
placed cells               142,022                 142,031
cell area                  20,394.2 um2            20,395.1 um2
wire                       936,800 um              936,072 um
vias                       1,525,538               1,524,459
=========================  ======================  ======================

Slack figures are in ps. The worst setup path is again from ``mac_ready`` to
``record_port.out_data_q[19]``, now with 2.5 ps to spare, and the worst hold
path is ``state_arbiter.stage3_data[1]`` to ``stage4_data[1]`` at FF. The
worst slew, 303.3 ps at ``_208775_/A1``, is under the ECO's 313.6 ps aim. The
other checks passed every item: coverage 99.7% of lines and 99.3% of
branches, mutants 29 of 30 and 18 of 20 (survivors 6, 99 and 104), equiv and
rtl (1 of 63,894 compare points rests on 20,000 random cycles), drc (the deck
on 131 of the die's 651 windows, with 79,327 markers in the 18 rules that
stock blocks break too, which it does not judge), lvs, routing and the grid.

What this run does not show. The flow repeats its results but not to the bit
from the clock tree on, so another run of the same commit can differ by a few
ps, within the record check's bar. The run's memory and time were sampled
every 30 s by a watcher outside the make; the router's own peak is from
``time``.

After the release
-----------------

Two later commits change no stage input that the release run built from
except a comment: the setup script's comment on the FF corner (0 C, as the
libraries give it; every stage's hash changes with it, so a build folder
rebuilds), and ``make signoff``'s summary, which now prints each project
check's result on a ``project check:`` line. ``make project-checks`` in that
form ran again on the release run's build folder (4 threads, 14 minutes) and
passed every check, and on a missing build folder it failed every check that
reads the layout. CI on commit 889d5f9 passed in 11 min 13 s at 8 threads.
