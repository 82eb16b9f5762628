# Gyrolite-UPT

Gyrolite-UPT is the DOCSIS 3.1 OFDMA upstream pilot tracker and equalizer of a
cable headend receiver. It sits between the shared FFT and the LDPC demapper
and serves 16 OFDMA channels in 2K mode. For every symbol it tracks each
user's phase and delay from the minislot pilots, rotates, equalizes and slices
every subcarrier in two lanes, sends the equalized subcarriers east with a
quality weight, keeps the minislot taps current by LMS, and tells the MAC when
a user's pre-equalizer should be adjusted. It is hardened as one flat ASAP7
block, `upt`, with one clock `clk` at 1.0625 GHz and ten single-port SRAMs.

![Routed layout of release 1.0's final database (run `release_signoff`, flow of commit 19f3e9f; picture written by flow/report.tcl at the final stage and reduced to 900 pixels by ImageMagick's convert): symbol buffer north-west, loop state and taps south-east, minislot map south-west, FFT port west, demapper port east](doc/upt_routed.png)

Release 1.0 (commit 19f3e9f) is the signed-off design. The head holds release
1.1 at its RTL freeze: the same function and port results on a die 10.3%
smaller, 285.930 by 192.240 um (54,967 um2), which is not signed off yet. Its
closure to SIGNOFF PASS from a clean checkout is the next work, and until then
every sign-off figure below is release 1.0's.

| release | commit | run | die (um2) | cells | setup at SS | hold at FF | status |
|---|---|---|---|---|---|---|---|
| 1.0 | 19f3e9f | `release_signoff` | 61,246 | 136,116 synthesized, 142,031 final | +2.5 ps | +2.1 ps | SIGNOFF PASS |
| 1.1 | c92f75e | `trial_1_1b` (global route) | 54,967 | 134,746 synthesized | -0.9 ps after global route (flow) | +4.0 ps after global route (flow) | RTL frozen, not signed off |

Release 1.0 rests on run `release_signoff`: one `make signoff` from a clean
checkout of commit 19f3e9f and an empty build folder, on a machine of 48.3 GB
with no swap file (record `runs/release_1_0.rst`). The sign-off command gave
**SIGNOFF PASS** with 30 checks passed (frozen, antenna, levels and faults had
nothing to judge), among them lock, slack (setup +2.5 ps at SS, hold +2.1 ps at
FF, in both modes), electrical (worst slew 303.3 ps), routing, drc, lvs, equiv,
gatesim, rtl, clocks, ir, power and record. The project's own checks passed in
the same run, and the hand-off views were built from its final database and
passed their check. Release 1.0 stays buildable from its commit.

`signoff/pending` holds one row of the project's own, no sign-off item: a
stream of symbols that each belong to one user takes 1,459 cycles a symbol
against 1,390 (control unit tests), on release 1.0's RTL and on release 1.1's.

## RTL freeze

Release 1.0's RTL was frozen at commit 0289303, with two lanes (L = 2), and
the outline that 56% utilization at 3:2 gives for its 138,005-cell netlist is
a core of 297.324 by 198.720 um (59,084 um2) and a die of 301.644 by 203.040 um
(61,246 um2). One change followed, for the rtl check (commit 4b59c0a): the
decoder's readback record and the symbol writer's map write mask no longer
store their constant fields.

Release 1.1's RTL is frozen at commit c92f75e, after the area
recovery of the plan (section "Area recovery for release 1.1", reviewed in the
design review's rows A1 to A14, run records "Area of release 1.0" and "Area
recovery for release 1.1"). One register for each group of SRAMs replaces the
wrappers' data registers, the symbol buffer's reads go straight into the
sequencer's queues, the odd lane uses the even lane's tap pipeline, four queues
are one entry shallower, and synthesis maps with the kit's small drive
strengths wherever a larger size exists, the lanes' slicers excepted. Its
134,746-cell netlist gives a core of 281.610 by 187.920 um (52,920 um2) at 56%
and 3:2, and a die of 285.930 by 192.240 um (54,967 um2), against the goal of
55,000 um2. The outline never grows.

## Targets and results

Release 1.0's figures come from its run `release_signoff` (flow of commit
19f3e9f, record `runs/release_1_0.rst`) unless marked. Release 1.1's come from
the runs named in its column on the RTL and flow of commit c92f75e (records
`runs/area_recovery_1_1.rst` and the function checks in
`doc/verification.rst`); "not run" marks what only its closure will give.
Sign-off figures are at SS for setup and FF for hold; figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | release 1.0 | release 1.1 |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) | met: setup +2.5 ps at SS (+85.3 ps at TT, +127.8 ps at FF) on a path from `mac_ready` | not signed off; -12.1 ps after placement, +3.4 ps after the tree and -0.9 ps after global route (`trial_1_1b`, flow's estimates) |
| hold | met at SS and FF | met: +2.1 ps at FF, +8.2 ps at TT, +15.9 ps at SS, in both modes | not run (+4.0 ps after global route in `trial_1_1b`, flow's estimate) |
| flow's routed timing against sign-off | within a few ps | the ECO and the final report read +3.2 ps and +2.1 ps against sign-off's +2.5 ps and +2.1 ps (design review L13) | not run |
| throughput | at most 1,390 cycles a symbol | 1,245 (`+case=workload`); 1,459 when every symbol is one user's (listed in `signoff/pending`) | 1,245.5; 1,458 when every symbol is one user's (listed) |
| fine phase loop | at most 12 cycles | 10 (lane assertion) | 10 (lane assertion) |
| testbench | every run passes | 15 of 15 on the RTL; 24 of 24 gate-level items on the synthesized and final netlists | 15 of 15 on the RTL; gate level not run |
| coverage | 90% lines and branches | 99.7% and 99.3% | 99.7% and 99.3% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 (survivors 6, 99, 104) | 30 of 30 and 18 of 20 (survivors 99, 104), listed in `doc/verification.rst` |
| netlist against RTL | every register pairs | every item of rtl and equiv passes on the final database | not run |
| size | about 48,000 cells; sign-off bar 144,000 synthesized | 136,116 synthesized, 142,031 final | 134,746 synthesized (17,869 flops against 20,622), 142,266 after placement |
| starting utilization | 56% | 55.88% at the floorplan, 57.52% on the final database | 56.1% at the floorplan, 57.47% after placement |
| outline | about 3:2; 61,246 um2 at most (1.0), 55,000 um2 (1.1 goal) | die 301.644 by 203.040 um (61,246 um2) | die 285.930 by 192.240 um (54,967 um2, 10.3% smaller) |
| SLVT share | at most 28% of cells | 0.85% on the final database | 1.4% after placement |
| sliced registers | every register of the lanes and the tap path, within one site of the plan | 5,920 of 5,920 in place on the final database (126 of them up to 228 um from their columns, design review A14) | 3,936 in the plan (868 pin registers, 3,068 of the lanes and tap path), each within 9.2 um of its column; layout check not run |
| clock slew | at most 60 ps at TT | met: 30.5 ps; port skew 34.5 ps at SS (at most 47.05) | missed after the tree with placement parasitics (`trial_1_1b`): two register clock pins at 85.9 and 151.4 ps, SRAM clock pins up to 130.3 ps; open |
| SRAM clock lead and input hold | enough for hold at the SRAM inputs | lead 12.3 to 29.7 ps at SS; input hold 5.0 ps at worst with no hold buffer (estimates) | after the tree with placement parasitics (`trial_1_1b`): lead 18.5 to 55.8 ps at SS, input hold +3.8 ps with no hold buffer (estimates) |
| hold buffers | few | 1,728 | 675 after the tree (`trial_1_1b`) |
| slew | at most 320 ps (Liberty) | met: worst 303.3 ps at SS | not run |
| detailed routing, DRC, LVS | clean | pass: 0 router violations, sign-off routing, drc and lvs clean | not run; global route with no overflow at 21.25% usage (`trial_1_1b`) |
| router memory | headroom on a 48 GB machine without a swap file | peak 43.7 GB of 48.3 GB (jemalloc) | not run |
| CI | about 20 minutes | 11 min 13 s at 8 threads on 889d5f9 | passed in 9 min 51 s at 8 threads on c92f75e, beside a 7-thread flow run (`ci_c92f75e`) |
| IR drop | at most 3% per rail | 1.25% on VDD, 2.40% on VSS (estimate) | not run |
| power | no limit | 112.9 mW at TT on the workload, 49.1 mW of it in the SRAMs (estimate) | not run |

Of the findings of the reading of the routed pass (design review L1 to L14),
these are shown closed by runs: the flow's routed timing agrees with sign-off
on the same database (L1), the ECO gives a database (L2, by flavour swaps),
setup repair covers every endpoint and keeps its gains (L3), the hold buffers
fell from 13,708 to 1,728 (L4), the density follows the outline (L5), every
register of the lanes and the tap path is sliced and held in place (L6), the
tree meets the clock slew at TT (L7), the SRAM pins meet their checks at the
lead that the layout gives (L8), the VSS rise is explained and read again
(L9, 2.40%), the hand-off views are built and checked by the release run
(L10), the slew misses after routing are gone (L11), the final netlist pairs
with the RTL (L12), the routed and report sessions read the SPEF before the
constraints (L13), and the router's memory leaves 4.5 GB on a 48 GB machine
(L14).

Still open, and not sign-off items: the repair stages up to global route
choose the port budgets' reference register before any parasitics (L13, low;
the ECO settles the port paths on the SPEF), the router's headroom is thin
(9%) because the installed router has no setting for the size of its batches
(L14), and the flow repeats its results but not to the bit from the clock tree
on (the release run's tree came out one cell larger than the earlier pass's).
The surviving mutants stay listed in `doc/verification.rst`.

Open for release 1.1, in its review (design review A1 to A15): the closure to
SIGNOFF PASS from a clean checkout with the project's checks, the TT clock slew
(A15), hold at the SRAM write-data pins now that shared registers drive them
(A3), the static drop on the smaller die (A12), the slack of the even lane's
stage-5 tap that feeds both lanes (A13, +8.5 ps on the first trial's
placement), the router's memory at the smaller outline, the sign-off record
(`runs/signoff.csv`), which still holds release 1.0's figures, the slice plan
table `doc/slice_plan.csv`, and the hand-off views and integration notes of
1.1. The die leaves 33 um2 under the 55,000 um2 goal, so an RTL change that
adds cells needs a saving beside it.

## Use

The test command, which CI runs:

    make ci

It checks that the generated sine table and test cases match their
generators, and runs the sign-off command on the RTL (`lock`, `design`,
`bench`, `coverage`, `mutants`) beside the flow through global placement.
On that database it then runs the early sign-off, the floorplan, scan and
layout checks, the placement checks' failing-input test and a scan shift
through all eight chains side by side, and last the four-state simulation for
400 cycles. Other targets:

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `droute`, `eco`, `final` | one flow stage each, under `build/upt/`, rerun only when their inputs' content changes; `eco` is the timing ECO on the routed database; `final` writes `build/upt/final/upt.odb`, `upt.gds` and `upt.spef` |
| `make signoff` | every stage to GDS, then the whole sign-off run, the project's own checks, and the hand-off views with their check |
| `make handoff`, `make check-views` | the hand-off views under `build/upt/handoff/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC for each mode, slice scripts and plan) and their check against the block's own port timing and layout |
| `make check-layout`, `clock-report`, `scan-sim` | the project's layout, clock tree (with the TT clock slew) and scan shift checks on `LAYOUT_DB` (default the final database) |
| `make four-state` | the four-state simulation of the control outputs after reset |
| `make check-floorplan`, `make count-vt`, `make gplace-checks-fail` | the floorplan, scan and SLVT checks on the placed database, and the placement checks shown failing on bad inputs |
| `make slice-plan` | writes `doc/slice_plan.csv` from the slice plan and a DEF |
| `make bump-sources` | writes the bump feed points for IR analysis from the power grid into `signoff/upt.bumps.toml` |
| `python3 model/gen_cases.py` | regenerates the testbench cases from the reference model |

`THREADS` (default 4) pins the thread count of every run, except the
detailed router, which runs at `DROUTE_THREADS` (8). `make signoff` runs the
sign-off command with `SIGNOFF_JOBS` (default `THREADS`) jobs and, beside it,
the project's checks at `CHECK_THREADS` (4); release 1.0 used
`make signoff THREADS=8 SIGNOFF_JOBS=11`, 3 h 48 min in all. The last CI pass
took 11 min 13 s at 8 threads on commit 889d5f9, against an aim of about 20
minutes; synthesis, the power grid and global placement are most of it.
The timing ECO (`make
eco`, on by default) swaps cells between threshold flavours on the routed
database, which leaves every pin and wire in place, so it needs no new route:
faster flavours for setup and slower ones for hold, each kept only if the
other check stays within its margin.

## Tools

The sign-off command `signoff` is a tool that the project needs: it is the
project's sign-off, and only its SIGNOFF PASS counts. The flow needs Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the OpenROAD-flow-scripts
ASAP7 platform in `$FLOW_HOME` (its layout technology and GDS merge script are
used in place), all read in place. The detailed router's session loads
jemalloc (Debian's `libjemalloc2`), which returns the memory of each batch of
route workers; the route stage stops if it is missing.

## Documents

The documents in `doc/` are the plan (derived sizes, floorplan, clocking,
power and the RTL freeze), the interface specification (bit-exact, with every
port, field and register), the microarchitecture (units, memories, arbiters and
their rules), the design review table, and the verification plan (the
testbench runs, the scan shift and four-state checks, and what each covers).
`runs/` keeps the table of runs and a record of each run that decided
something.
