# Gyrolite-UPT

Gyrolite-UPT is the DOCSIS 3.1 OFDMA upstream pilot tracker and equalizer of a
cable headend receiver. It sits between the shared FFT and the LDPC demapper
and serves 16 OFDMA channels in 2K mode. For every symbol it tracks each
user's phase and delay from the minislot pilots, rotates, equalizes and slices
every subcarrier in two lanes, sends the equalized subcarriers east with a
quality weight, keeps the minislot taps current by LMS, and tells the MAC when
a user's pre-equalizer should be adjusted. It is hardened as one flat ASAP7
block, `upt`, with one clock `clk` at 1.0625 GHz and ten single-port SRAMs.

![Routed layout of release 1.2's final database (run `release_1_2_cts`, commit 4086d28; picture written by flow/report.tcl at the final stage and reduced to 900 pixels by ImageMagick's convert): symbol buffer north-west, loop state and taps south-east, minislot map south-west, FFT port west, demapper port east](doc/upt_routed_1_2.png)

Release 1.2 is signed off: **SIGNOFF PASS** with 29 checks passed and every
one of the project's own checks passing, on release 1.1's die of 285.930 by
192.240 um (54,967 um2). It changes the pass sequencer so that every split of
a 238-minislot symbol among users meets 1,390 cycles a symbol when no symbol
is on the same channel as the symbol before it (control unit tests, RTL of
commit b650e05; every testbench run bit-exact, `bench_symbol_cycles` 1,171).
It rests on run `release_1_2_cts` (record `runs/release_1_2.rst`): `make
signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record` at commit 4086d28,
built from the clock tree on the placed database of the earlier run
`release_1_2`, which a fresh make to placement from an empty build folder at
9380b00 reproduced byte for byte. Setup is met with 14.66 ps to spare at SS
and hold with 2.15 ps at FF in both modes, port skew is 19.5 ps against
47.05 ps, clock pin slew 32.2 ps at TT, and IR drop (2.35% on VSS) and power
(104.6 mW at TT) are estimates on the SRAMs' typical-only views. The earlier
run `release_1_2` failed sign-off on port skew at SRAM chip-enable registers
that began or ended scan chains, and the project's scan check on chain 6; the
tree stage now chooses each chain's ends by clock arrival (design review P4
and P5). Release 1.1's layout of the earlier RTL is `doc/upt_routed.png`.

Release 1.1 is signed off too: **SIGNOFF PASS** with 29 checks passed and the
project's own checks passing, on a die of 285.930 by 192.240 um (54,967 um2,
10.3% smaller than release 1.0's and under the 55,000 um2 goal), with every
target of release 1.0 kept. It rests on run `release_1_1_clean`: one
`make signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record` from a clean
clone of commit ecada28 and an empty build folder, 4 h 22 min on 15 cores and
48.3 GB (record `runs/release_1_1.rst`). Its layout is byte-identical to that
of the earlier two-run build `release_1_1` (flow of commit ca53b10, which
ecada28 keeps unchanged), and its sign-off figures are the same. Release 1.0
(commit 19f3e9f) stays signed off and buildable from its commit.

| release | commit | run | die (um2) | cells | setup at SS | hold at FF | status |
|---|---|---|---|---|---|---|---|
| 1.0 | 19f3e9f | `release_signoff` | 61,246 | 136,116 synthesized, 142,031 final | +2.5 ps | +2.1 ps | SIGNOFF PASS |
| 1.1 | ecada28 (flow of ca53b10, RTL frozen at c92f75e) | `release_1_1_clean` | 54,967 | 134,746 synthesized, 145,007 final | +3.9 ps | +2.1 ps | SIGNOFF PASS |
| 1.2 | 4086d28 (flow of 9380b00, RTL of b650e05) | `release_1_2_cts` | 54,967 | 137,922 synthesized, 148,548 final | +14.7 ps | +2.2 ps | SIGNOFF PASS |
| 1.2, first run | 9c5b6b1 (RTL of b650e05) | `release_1_2` | 54,967 | 137,922 synthesized, 148,558 final | +9.2 ps | +0.2 ps | SIGNOFF FAIL (clocks: port skew); project scan check failed |

Release 1.0 rests on run `release_signoff`: one `make signoff` from a clean
checkout of commit 19f3e9f and an empty build folder, on a machine of 48.3 GB
with no swap file (record `runs/release_1_0.rst`). The sign-off command gave
**SIGNOFF PASS** with 30 checks passed (frozen, antenna, levels and faults had
nothing to judge), among them lock, slack (setup +2.5 ps at SS, hold +2.1 ps at
FF, in both modes), electrical (worst slew 303.3 ps), routing, drc, lvs, equiv,
gatesim, rtl, clocks, ir, power and record. The project's own checks passed in
the same run, and the hand-off views were built from its final database and
passed their check. Release 1.0 stays buildable from its commit.

`signoff/pending` holds one row, of the project's own and no sign-off item. The
interface specification (Throughput) promises 1,390 cycles a symbol when no
symbol is on the same channel as the symbol before it, as the requirements'
16 channels give them, since such a symbol starts its pilot pass only when
the symbol before it is done. Every split of a 238-minislot symbol among users
meets it on release 1.2's RTL (worst 1,373.2, a run of 200 minislots and 38
one-minislot runs with every walk rotating). Symbols all on one channel do not:
the worst split measured, one user holding every minislot with every walk
rotating the user's taps (register 1 written 0), takes 1,536.7 cycles a symbol
with all 56 symbols on channel 0 (control throughput bench, `+users=1
+rotate=1 +channels=1`). On release 1.1's RTL one-user symbols took 1,475.3,
and 1,536.7 with rotating walks, on interleaved channels too, and splits with a
long run first, last or alone missed as well.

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

Release 1.2's RTL is that of commit b650e05. It changes the pass sequencer
(the next symbol's pilot pass runs in the other buffer beside the present data
pass, and each buffer's macros get their own enables and address) and the loop
filter's seed queue (20 runs instead of 2), for throughput (plan, section
Throughput; design review rows P1 to P3). Its 137,922-cell netlist (18,472
flops against 17,869) keeps release 1.1's outline and starts at 56.88%
utilization, within the floorplan check's point of 56%.

## Targets and results

Release 1.0's figures come from its run `release_signoff` (flow of commit
19f3e9f, record `runs/release_1_0.rst`) unless marked. Release 1.1's come from
its run `release_1_1_clean` (commit ecada28, record `runs/release_1_1.rst`),
which equal those of the earlier build `release_1_1`, unless marked. Release
1.2's come from its run `release_1_2_cts` (commit 4086d28, record
`runs/release_1_2.rst`), with the control unit tests' rows on the RTL of
b650e05.
Sign-off figures are at SS for setup and FF for hold; figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|---|
| clock | 1.0625 GHz (941 ps) | met: setup +2.5 ps at SS (+85.3 ps at TT, +127.8 ps at FF) on a path from `mac_ready` | met: setup +3.9 ps at SS (+122.3 ps at TT, +168.9 ps at FF) | met: setup +14.7 ps at SS (+132.9 ps at TT, +177.4 ps at FF) |
| hold | met at SS and FF | met: +2.1 ps at FF, +8.2 ps at TT, +15.9 ps at SS, in both modes | met: +2.1 ps at FF, +8.7 ps at TT, +18.0 ps at SS, in both modes (after 28 hold buffers of the hold ECO) | met: +2.2 ps at FF, +10.0 ps at TT, +16.9 ps at SS, in both modes (no hold buffer from the hold ECO) |
| flow's routed timing against sign-off | within a few ps | the ECO and the final report read +3.2 ps and +2.1 ps against sign-off's +2.5 ps and +2.1 ps (design review L13) | the hold ECO read +3.91 ps and +2.13 ps against sign-off's +3.911 ps and +2.127 ps | the hold ECO read +14.66 ps and +2.15 ps against sign-off's +14.660 ps and +2.151 ps |
| throughput | at most 1,390 cycles a symbol | 1,245 (`+case=workload`); 1,459 when every symbol is one user's (listed in `signoff/pending`) | 1,245.5; 1,458 when every symbol is one user's (listed) | 1,171 (bench); control unit tests 1,373.2 at worst with the channels interleaved; 1,536.7 with every symbol on one channel, outside the condition (listed) |
| fine phase loop | at most 12 cycles | 10 (lane assertion) | 10 (lane assertion) | met (lane assertion in every bench run; lanes unchanged) |
| testbench | every run passes | 15 of 15 on the RTL; 24 of 24 gate-level items on the synthesized and final netlists | 15 of 15 on the RTL; 24 of 24 gate-level items on the synthesized and final netlists | 15 of 15 on the RTL; 24 of 24 gate-level items on the synthesized and final netlists |
| coverage | 90% lines and branches | 99.7% and 99.3% | 99.7% and 99.3% | 99.7% and 99.3% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 (survivors 6, 99, 104) | 30 of 30 and 18 of 20 (survivors 99, 104), listed in `doc/verification.rst` | 30 of 30 and 18 of 20 (survivors 99, 104 again) |
| netlist against RTL | every register pairs | every item of rtl and equiv passes on the final database | every item of rtl and equiv passes on the final database | every item of rtl and equiv passes on the final database |
| size | about 48,000 cells; sign-off bar 144,000 synthesized | 136,116 synthesized, 142,031 final | 134,746 synthesized (17,869 flops against 20,622), 145,007 final | 137,922 synthesized (18,472 flops), 148,548 final |
| starting utilization | 56% | 55.88% at the floorplan, 57.52% on the final database | 56.1% at the floorplan, 58.45% on the final database | 56.88% at the floorplan, 59.31% on the final database |
| outline | about 3:2; 61,246 um2 at most (1.0), 55,000 um2 (1.1 goal) | die 301.644 by 203.040 um (61,246 um2) | die 285.930 by 192.240 um (54,967 um2, 10.3% smaller) | release 1.1's die, 285.930 by 192.240 um (54,967 um2) |
| SLVT share | at most 28% of cells | 0.85% on the final database | 3.96% on the first run's final database (layout check); the hold ECO added 3 SL clock buffers | 4.16% on the final database (layout check) |
| sliced registers | every register of the lanes and the tap path, within one site of the plan | 5,920 of 5,920 in place on the final database (126 of them up to 228 um from their columns, design review A14) | 3,936 of 3,936 in place after placement, the tree and on the final database (868 pin registers, 3,068 of the lanes and tap path) | 3,936 of 3,936 in place after placement, the tree and on the final database |
| clock slew | at most 60 ps at TT | met: 30.5 ps; port skew 34.5 ps at SS (at most 47.05) | met: 28.2 ps; port skew 44.1 ps at FF and 39.6 ps at SS (at most 47.05) after the hold ECO sped 3 leaf buffers up (design review A15, A16) | met: 32.2 ps; port skew 19.5 ps at SS, 18.0 ps at TT, 18.1 ps at FF (at most 47.05), with no leaf swap |
| SRAM clock lead and input hold | enough for hold at the SRAM inputs | lead 12.3 to 29.7 ps at SS; input hold 5.0 ps at worst with no hold buffer (estimates) | lead 5.1 to 40.6 ps at SS before the hold ECO (first run's clock report); 28 SRAM inputs buffered by the hold ECO; hold met at FF (estimates) | lead 16.0 to 63.3 ps at SS; input hold 11.2 ps at worst with no hold buffer (estimates) |
| hold buffers | few | 1,728 | 865 on the final database (clock report of `release_1_1_clean`'s database): 226 on scan hops, 28 on SRAM inputs (all from the hold ECO), 611 functional | 749 on the final database: 246 on scan hops, 0 on SRAM inputs, 503 functional |
| slew | at most 320 ps (Liberty) | met: worst 303.3 ps at SS | met (electrical passes at every corner) | met: worst 300.1 ps at SS |
| detailed routing, DRC, LVS | clean | pass: 0 router violations, sign-off routing, drc and lvs clean | pass: 0 router violations, sign-off routing, drc and lvs clean | pass: 0 router violations, sign-off routing, drc and lvs clean |
| router memory | headroom on a 48 GB machine without a swap file | peak 43.7 GB of 48.3 GB (jemalloc) | peak 40,000 MB of 48.3 GB (jemalloc; 40,045 MB in `release_1_1_first`); the hold ECO's router 39,088 MB | peak 39,750 MB of 48.3 GB (jemalloc); the hold ECO's router 38,777 MB |
| CI | about 20 minutes | 11 min 13 s at 8 threads on 889d5f9 | passed in 9 min 17 s at 8 threads on b4abe12, from a fresh clone with an empty HOME and the machine otherwise idle | passed in 11 min 13 s at 8 threads on 0ea2b5a, from a fresh clone with an empty HOME and the machine otherwise idle (9 min 16 s at 6 threads on 4086d28 beside the layout run's global route) |
| IR drop | at most 3% per rail | 1.25% on VDD, 2.40% on VSS (estimate) | 2.36% (16.5 mV) on the worst rail (estimate) | 2.35% (16.5 mV) on VSS, 1.34% on VDD (estimate) |
| power | no limit | 112.9 mW at TT on the workload, 49.1 mW of it in the SRAMs (estimate) | 102.0 mW at TT on the workload, 49.1 mW of it in the SRAMs (estimate) | 104.6 mW at TT on the workload, 49.3 mW of it in the SRAMs (estimate) |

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

Open for release 1.1: the router's headroom (40,000 MB of 48.3 GB in
`release_1_1_clean`, and the hold ECO's router needs as much as a full route,
39,088 MB). Closed by `release_1_1` and `release_1_1_clean`: the single clean
`make signoff`, the TT clock slew (A15), hold at the SRAM inputs (A3, A16),
the static drop on the smaller die (A12, 2.36%), the even lane's stage-5 tap
(A13, setup met), the sign-off record, the slice plan table and the
integration notes for 1.1. The die leaves 33 um2 under the 55,000 um2
goal, so an RTL change that adds cells needs a saving beside it.

Open for release 1.2: the router's headroom (39,750 MB of 48.3 GB in
`release_1_2_cts`), the port buffers that the timing-driven placement moves
away from their pins (design review P6), and symbols on the same channel as
the symbol before it, which fall outside the throughput condition (listed in
`signoff/pending`). Closed by `release_1_2_cts`: the port skew at the scan
chain ends (P5) and the forked chain 6 (P4).

## Use

The test command, which CI runs:

    make ci

It checks that the generated sine table and test cases match their
generators, and runs the sign-off command on the RTL (`lock`, `design`,
`bench`, `coverage`, `mutants`) beside the flow through global placement.
On that database it then runs the early sign-off, the floorplan, scan and
layout checks, the placement checks' failing-input test and a scan shift
through all eight chains side by side with the control unit tests, and last
the four-state simulation for 400 cycles. Other targets:

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `droute`, `eco`, `eco_hold`, `final` | one flow stage each, under `build/upt/`, rerun only when their inputs' content changes; `eco` is the timing ECO on the routed database and `eco_hold` its hold buffers and port-register leaf swaps, with the touched nets routed again; `final` writes `build/upt/final/upt.odb`, `upt.gds` and `upt.spef` |
| `make signoff` | every stage to GDS, then the whole sign-off run, the project's own checks, and the hand-off views with their check |
| `make handoff`, `make check-views` | the hand-off views under `build/upt/handoff/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC for each mode, slice scripts and plan) and their check against the block's own port timing and layout |
| `make check-layout`, `clock-report`, `scan-sim` | the project's layout, clock tree (with the TT clock slew) and scan shift checks on `LAYOUT_DB` (default the final database) |
| `make four-state` | the four-state simulation of the control outputs after reset |
| `make check-floorplan`, `make count-vt`, `make gplace-checks-fail` | the floorplan, scan and SLVT checks on the placed database, and the placement checks shown failing on bad inputs |
| `make slice-plan` | writes `doc/slice_plan.csv` from the slice plan and a DEF |
| `make bump-sources` | writes the bump feed points for IR analysis from the power grid into `signoff/upt.bumps.toml` |
| `python3 model/gen_cases.py` | regenerates the testbench cases from the reference model |
| `sh tests/unit/control/run.sh` | the control unit tests: arbiter, pilot taps, smoke, reset, the throughput rows over frames of six, and a bit-exact replay of every case folder; a row listed in `tests/unit/control/listed_misses` must fail as listed |

`THREADS` (default 4) pins the thread count of every run, except the
detailed router, which runs at `DROUTE_THREADS` (8). `make signoff` runs the
sign-off command with `SIGNOFF_JOBS` (default `THREADS`) jobs and, beside it,
the project's checks at `CHECK_THREADS` (4); release 1.0 used
`make signoff THREADS=8 SIGNOFF_JOBS=11`, 3 h 48 min in all, release 1.1
the same (3 h 45 min for its first run), and release 1.2's run from the clock
tree about 3 h 45 min. The last CI pass took 11 min 13 s at 8 threads on commit
0ea2b5a, from a fresh clone with an empty HOME and the machine otherwise idle,
against an aim of about 20 minutes; synthesis, the power grid and global
placement are most of it.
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
