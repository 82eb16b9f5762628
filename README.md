# Gyrolite-UPT

Gyrolite-UPT is the DOCSIS 3.1 OFDMA upstream pilot tracker and equalizer of a
cable headend receiver. It sits between the shared FFT and the LDPC demapper
and serves 16 OFDMA channels in 2K mode. For every symbol it tracks each
user's phase and delay from the minislot pilots, rotates, equalizes and slices
every subcarrier in two lanes, sends the equalized subcarriers east with a
quality weight, keeps the minislot taps current by LMS, and tells the MAC when
a user's pre-equalizer should be adjusted. It is hardened as one flat ASAP7
block, `upt`, with one clock `clk` at 1.0625 GHz and ten single-port SRAMs.

![Routed layout of the closure pass (flow of commit a8f6be7, picture written by flow/report.tcl at the final stage): symbol buffer north-west, loop state and taps south-east, minislot map south-west, FFT port west, demapper port east](doc/upt_routed.png)

The block is **not signed off**. The RTL passes its testbench, coverage and
mutant checks. The flow has run from a clean checkout to a detailed-routed
database with no routing violation and a GDS (routed pass, commit 1c3dc2d),
and the whole sign-off run was made on it. The closure pass that followed
(`runs/closure_pass.rst`, `runs/closure_routing.rst`) fixed the flow's faults
found in that layout. With setup repair no longer undone by the slice
footprint rule (commit a8f6be7) it was routed with no violation, and sign-off's
timing checks on that database give -20.7 ps setup on 3 endpoints and -3.7 ps
hold on 14, with 245 pins over the slew limit. The timing ECO stopped in its
route, and the whole sign-off run has not been made on this layout.
Every sign-off check that does not pass is listed in `signoff/pending` with
its figure.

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

Figures come from two passes. The routed pass (commit 1c3dc2d, record
`runs/routed_pass.rst`) is the last one routed and signed off. The closure
pass (records `runs/closure_pass.rst` and `runs/closure_routing.rst`) was
rebuilt after global placement with the flow of commit a8f6be7 and taken
through detailed routing. Sign-off figures are at SS for setup and FF for
hold.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) | not met. Closure pass, routed without the ECO: sign-off -20.7 ps (3 of 42,503 endpoints, TNS -35.4 ps); the flow gives the same. Routed pass: -60.4 ps (290 endpoints, TNS -5.6 ns) | `routed_signoff`, 1c3dc2d; `closure_place_nowiden`, `closure_cts_nowiden`, `closure_groute_nowiden`, a8f6be7 |
| hold | met at SS and FF | not met. Closure pass, routed without the ECO: sign-off -3.7 ps at FF (14 endpoints, -21.3 ps in all); the flow gives -8.4 ps. Routed pass: -0.1 ps on one scan path | as above |
| flow's routed timing against sign-off | within a few ps | closure pass: -20.7 ps setup (TNS -35.4 ps) and -8.4 ps hold from the flow, against sign-off's -20.7 ps (-35.4 ps) and -3.7 ps; routed pass: -60.4 and -0.6 against -60.4 and -0.1 | `closure_droute_nowiden`, `closure_signoff_timing`; `routed_correlation` |
| throughput | at most 1,390 cycles a symbol | 1,245 | sign-off bench, `+case=workload` |
| fine phase loop | at most 12 cycles | 10 (lane assertion) | sign-off bench |
| testbench | every run passes | 15 of 15 on the RTL of commit 4b59c0a; 12 of 12 on the synthesized and final netlists of the routed pass | sign-off bench, gatesim |
| coverage | 90% lines and branches | 99.7% and 99.3% | sign-off coverage, 4b59c0a |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | sign-off mutants, 4b59c0a |
| netlist against RTL | every register pairs | passes on the closure pass's floorplan database (7 of 7); failed on the routed pass | `closure_rtl_probe` |
| size | about 48,000 cells; sign-off bar 144,000 synthesized | 136,116 synthesized, 2.8 times the estimate | synthesis, closure pass |
| starting utilization | 56% | 55.88% at the floorplan; 57.42% after the tree | layout check, closure pass |
| outline | about 3:2, at most 61,246 um2 | die 301.644 by 203.040 um (61,246 um2, 1.486) | layout check |
| SLVT share | at most 28% of cells | 0.68% at global route | layout check, `closure_groute_nowiden` |
| sliced registers | every register of the lanes and the tap path, within one site of the plan | 5,920 of 5,920 in place at global route (2,532 SRAM pin, 2,256 lane, 1,132 tap path); table in `doc/slice_plan.csv` | layout check, `closure_groute_nowiden` |
| clock slew | at most 60 ps at TT | met: closure pass, routed, sign-off 31.0 ps at worst over 20,622 register clock pins; port skew 43.7 ps at SS (at most 47.1). Routed pass: 67.0 ps on one pin | `closure_signoff_timing` |
| SRAM clock lead | about 50 ps ahead of the pin registers (design review R10) | not met. Closure pass at global route: -0.4 to +32.9 ps at SS, -12.5 to +15.5 ps at FF, worst SRAM input hold -4.2 ps, no hold buffer on SRAM inputs (estimates) | clock report, `closure_groute_nowiden` |
| hold buffers | few | 1,802 at global route (174 scan, 0 SRAM, 1,628 functional), against 13,708 in the routed pass | clock report, `closure_groute_nowiden` |
| detailed routing, DRC, LVS | clean | closure pass: 0 violations from the router (2 h 14 min at 12 threads, peak 47.7 GB); sign-off's routing, drc and lvs not yet run on it. Routed pass: all pass | `closure_droute_nowiden`; `routed_droute`, `routed_signoff` |
| IR drop | at most 3% per rail | routed pass: 1.39% on VDD, 2.55% on VSS (estimate: typical-only SRAM views) | sign-off ir, 1c3dc2d |
| power | no limit | routed pass: 113.4 mW at TT (estimate) | sign-off power, 1c3dc2d |

Of the findings of the reading of the routed pass (design review L1 to L10),
these are shown fixed by runs: the flow's routed timing agrees with sign-off
on the same database (L1), setup repair covers every endpoint and keeps its
gains (L3), the hold buffers fell from 13,708 to 1,802 (L4), the density
follows the outline (L5), every register of the lanes and the tap path is
sliced and held in place through global route (L6), the tree meets the clock
slew at TT at sign-off on the routed layout (L7, 31.0 ps), and the hand-off views are built
and checked, so far on the routed pass's database (L10). Fixed in the flow but
not yet shown by a run: the ECO writes its database before extraction and
routes in a session of its own (L2). Open: setup and hold timing, the SRAM
clock lead (L8), the router's memory (47.7 GB at its peak at 12 threads, with
no headroom on a 48 GB machine), the VSS rise on the new layout (L9,
explained by the bump columns), the slew misses after routing (electrical), the rtl row on a routed
database, and the whole sign-off run. The worst path at global route ends on
a sliced write-queue register of the tap updater, whose select fans out to
about 150 loads across the slice columns.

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

`THREADS` (default 4) pins the thread count of every run. `make ci` took
27 min 43 s at 8 threads (`.ci/run`'s default) from a fresh clone of commit
ce6b86d with an empty `HOME`, before its checks of the placed database ran
side by side. From a fresh clone of f31f92f it passed in 35 min 38 s at 6
threads beside a global route at 12 threads, so its time on an idle machine
is not yet measured; the aim is about 20 minutes. Synthesis (4:41),
the power grid (3:31) and global placement (9:01, half of it the slice
script's register graph) are most of it. The closure pass ran global
placement at 10 threads and later stages at 8. The timing ECO (`make eco`,
then `make final TIMING_ECO=1`) repairs setup by resizing and hold by
buffering on the routed database's extracted parasitics, and routes the
touched nets again in a session of its own. It is off by default and has not
yet given a database.

## Tools

The sign-off command `signoff` is a tool that the project needs: it is the
project's sign-off, and only its SIGNOFF PASS counts. The flow needs Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the OpenROAD-flow-scripts
ASAP7 platform in `$FLOW_HOME` (its layout technology and GDS merge script are
used in place), all read in place.

## Documents

The documents in `doc/` are the plan (derived sizes, floorplan, clocking,
power and the RTL freeze), the interface specification (bit-exact, with every
port, field and register), the microarchitecture (units, memories, arbiters and
their rules), the design review table, and the verification plan (the
testbench runs, the scan shift and four-state checks, and what each covers).
`runs/` keeps the table of runs and a record of each run that decided
something.
