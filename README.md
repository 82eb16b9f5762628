# Gyrolite-UPT

Gyrolite-UPT is the DOCSIS 3.1 OFDMA upstream pilot tracker and equalizer of a
cable headend receiver. It sits between the shared FFT and the LDPC demapper
and serves 16 OFDMA channels in 2K mode. For every symbol it tracks each
user's phase and delay from the minislot pilots, rotates, equalizes and slices
every subcarrier in two lanes, sends the equalized subcarriers east with a
quality weight, keeps the minislot taps current by LMS, and tells the MAC when
a user's pre-equalizer should be adjusted. It is hardened as one flat ASAP7
block, `upt`, with one clock `clk` at 1.0625 GHz and ten single-port SRAMs.

![Routed layout of the next pass's final database, as the second whole sign-off run read it (flow of commit 7d62723; picture written by flow/report.tcl at the final stage and reduced to 900 pixels by ImageMagick's convert): symbol buffer north-west, loop state and taps south-east, minislot map south-west, FFT port west, demapper port east](doc/upt_routed.png)

The block has **SIGNOFF PASS** from the sign-off command on the final
database of the next pass (run `next_signoff_2`, flow of commit 7d62723,
record `runs/next_pass.rst`): 29 checks passed, among them slack (setup +3.1
ps at SS, hold +2.0 ps at FF, in both modes), electrical (worst slew 285.9
ps), routing, drc, lvs, equiv, gatesim, rtl, clocks, ir and power, and the
project's own checks passed on the same database. The database was built from
a clean build folder, stage by stage; the first whole sign-off run on it
(`next_signoff_1`, flow of commit 3b6aa56) missed setup by 0.35 ps on a port
path and slew by 6.9 ps on one net, and the timing ECO was then changed to fix
both causes and run again. Two things stand between this and release 1.0:
one `make signoff` from a clean checkout and build folder has not been run on
this flow, and the detailed router's peak memory (47.6 GB at 8 threads)
leaves no headroom on a 48 GB machine; a swap file was on the machine during
the route.
`signoff/pending` is empty, since no sign-off item is open.

## RTL freeze

The RTL was frozen at commit 0289303, with two lanes (L = 2), and the
outline that 56% utilization at 3:2 gives for its 138,005-cell netlist is a
core of 297.324 by 198.720 um (59,084 um2) and a die of 301.644 by 203.040 um
(61,246 um2). The outline never grows. One change followed, for the rtl
check (commit 4b59c0a): the decoder's readback record and the symbol
writer's map write mask no longer store their constant fields, which
synthesis had replaced by constants that the check could not pair. The ports
are unchanged. With register-keeping synthesis the RTL now synthesizes to
136,116 cells.

## Targets and results

Figures come from the next pass's second whole sign-off run `next_signoff_2`
(flow of commit 7d62723, record `runs/next_pass.rst`) unless marked. Sign-off
figures are at SS for setup and FF for hold; figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) | met: setup +3.1 ps at SS (+85.0 ps at TT, +127.8 ps at FF); the first run on the same route missed by 0.35 ps on a port path | `next_signoff_2`, 7d62723 |
| hold | met at SS and FF | met: +2.0 ps at FF, +8.7 ps at TT, +16.7 ps at SS, in both modes | `next_signoff_2`, 7d62723 |
| flow's routed timing against sign-off | within a few ps | the ECO's session, which now reads the SPEF before the constraints, read +3.7 ps and +2.0 ps against sign-off's +3.1 ps and +2.0 ps; the routed and final report sessions still read the constraints first (design review L13) | `next_eco_2`, `next_signoff_2` |
| throughput | at most 1,390 cycles a symbol | 1,245 | sign-off bench, `+case=workload` |
| fine phase loop | at most 12 cycles | 10 (lane assertion) | sign-off bench |
| testbench | every run passes | 15 of 15 on the RTL; 24 of 24 gate-level items on the synthesized and final netlists | `next_signoff_2` |
| coverage | 90% lines and branches | 99.7% and 99.3% | `next_signoff_2` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 (survivors 6, 99 and 104 listed in `doc/verification.rst`) | `next_signoff_2` |
| netlist against RTL | every register pairs | every item of rtl and equiv passes on the final database; 1 of 63,894 compare points rests on 20,000 random cycles | `next_signoff_1`, `next_signoff_2` |
| size | about 48,000 cells; sign-off bar 144,000 synthesized | 136,106 synthesized, 142,022 placed, 2.8 times the estimate | `next_signoff_2` |
| starting utilization | 56% | 55.88% at the floorplan; 57.52% on the final database | layout check, `next_signoff_2` |
| outline | about 3:2, at most 61,246 um2 | die 301.644 by 203.040 um (61,246 um2, 1.486) | layout check |
| SLVT share | at most 28% of cells | 0.95% on the final database | layout check on the database of `next_signoff_2` |
| sliced registers | every register of the lanes and the tap path, within one site of the plan | 5,920 of 5,920 in place after placement, the tree and on the final database; table in `doc/slice_plan.csv` | layout check on the database of `next_signoff_2` |
| clock slew | at most 60 ps at TT | met: 30.35 ps over 20,622 register clock pins; port skew 34.8 ps at SS (at most 47.05) | `next_signoff_2` |
| SRAM clock lead | enough for hold at the SRAM inputs (design review R10 planned about 50 ps) | met at the lead that the layout gives: 15.4 to 28.7 ps at SS, 1.4 to 12.3 ps at FF; SRAM input hold 4.2 ps at worst with no hold buffer (clock report); sign-off's hold passes at every endpoint (estimates) | clock report and `next_signoff_2` |
| hold buffers | few | 1,705 (180 scan, 0 SRAM, 1,525 functional), against 13,708 in the routed pass | clock report on the database of `next_signoff_2` |
| slew | at most 320 ps (Liberty) | met: worst 285.9 ps at SS, 264.5 ps at TT, 268.7 ps at FF (245 pins over on the closure pass, 2 on the first run of this pass) | `next_signoff_2` |
| detailed routing, DRC, LVS | clean | pass: 0 router violations (1 h 26 min at 8 threads), sign-off routing, drc and lvs clean | `next_droute`, `next_signoff_2` |
| router memory | headroom on a 48 GB machine without a swap file | not met: peak 47.6 GB at 8 threads (47.7 GB at 12); a swap file was added during the route and no page of it was seen in use | `next_pass` |
| CI | about 20 minutes | 13 min 32 s at 8 threads | `.ci/run`, fe2e983 |
| IR drop | at most 3% per rail | 1.26% on VDD, 2.41% on VSS (estimate) | `next_signoff_2` |
| power | no limit | 112.9 mW at TT on the workload, 49.1 mW of it in the SRAMs (estimate) | `next_signoff_2` |

Of the findings of the reading of the routed pass (design review L1 to L12),
these are shown closed by runs: the flow's routed timing agrees with sign-off
on the same database (L1), the ECO gives a database (L2, by flavour swaps),
setup repair covers every endpoint and keeps its gains (L3), the hold buffers
fell from 13,708 to 1,802 (L4), the density follows the outline (L5), every
register of the lanes and the tap path is sliced and held in place (L6), the
tree meets the clock slew at TT (L7), the SRAM pins meet their checks at the
lead that the layout gives (L8), the VSS rise is explained and read again
(L9, 2.41%), the hand-off views are built and checked on the database of the
whole sign-off run (L10), and the final netlist pairs with the RTL (L12).

The slew misses after routing (L11) are closed by this pass: the split of
nets of many loads, the repair at global route and the ECO's slew pass
(`runs/next_pass.rst`). Open are the router's memory (47.6 GB at its peak at
8 threads and 47.7 GB at 12, no headroom on a 48 GB machine, so the thread
count is not its cause), the report sessions that read the constraints before
the SPEF (L13), and the release run: release 1.0 waits for one `make signoff`
from a clean checkout and build folder.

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
detailed router, which runs at `DROUTE_THREADS` (8). The last CI pass took
13 min 32 s at 8 threads on commit fe2e983 (record `runs/next_pass.rst`),
against an aim of about 20 minutes; synthesis, the power grid and global
placement are most of it. The timing ECO (`make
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
