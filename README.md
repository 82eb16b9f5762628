# Gyrolite-UPT

Gyrolite-UPT is the DOCSIS 3.1 OFDMA upstream pilot tracker and equalizer of a
cable headend receiver. It sits between the shared FFT and the LDPC demapper
and serves 16 OFDMA channels in 2K mode. For every symbol it tracks each
user's phase and delay from the minislot pilots, rotates, equalizes and slices
every subcarrier in two lanes, sends the equalized subcarriers east with a
quality weight, keeps the minislot taps current by LMS, and tells the MAC when
a user's pre-equalizer should be adjusted. It is hardened as one flat ASAP7
block, `upt`, with one clock `clk` at 1.0625 GHz and ten single-port SRAMs.

![Routed layout of the frozen RTL: symbol buffer north-west, loop state and taps south-east, minislot map south-west, FFT port west, demapper port east](doc/upt_routed.png)

The block is **not signed off**. The RTL is frozen (see below) and passes its
testbench, coverage and mutant checks. The flow runs from a clean checkout to
a detailed-routed database with no routing violation and a GDS, and the whole
sign-off run was made on it. Every sign-off check that does not pass is
listed in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 0289303, with two lanes (L = 2). Its synthesized
netlist has 138,005 cells. The outline that 56% utilization at 3:2 gives for
it is a core of 297.324 by 198.720 um (59,084 um2) and a die of 301.644 by
203.040 um (61,246 um2). Later changes to the logic are ECOs on the routed
database.

Since the routed pass, synthesis keeps the RTL's register names and state
encodings, so that sign-off can pair every register with the RTL. The same
RTL then synthesizes to 136,146 cells, and the floorplan keeps the frozen
outline as a setting. The routed database and figures below were made before
that change (`runs/routed_pass.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) | not met: sign-off gives -60.4 ps at SS on the routed layout (290 endpoints). The flow's report with the platform's extraction gave +16.8 ps; estimated -47.7 ps after the clock tree, -76.2 ps at global route | `runs/routed_pass.rst` |
| hold | met at SS and FF | not met: sign-off gives -0.1 ps at FF on one scan path (13,708 hold buffers); the flow's report with the platform's extraction gave -21.4 ps | `runs/routed_pass.rst` |
| throughput | at most 1,390 cycles a symbol | 1,245 | sign-off bench, `+case=workload` |
| fine phase loop | at most 12 cycles | 10 (lane assertion) | sign-off bench |
| testbench | every run passes | 12 of 12 on the RTL, on the synthesized netlist and on the final netlist from random and all-ones starts | sign-off bench, gatesim |
| coverage | 90% lines and branches | 99.7% and 99.3% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | sign-off mutants |
| size | about 48,000 cells; sign-off bar 144,000 synthesized | 138,005 synthesized, passes the bar, 2.9 times the estimate | sign-off size |
| starting utilization | 56% | 56.03% at the floorplan, 58.89% routed | layout check |
| outline | about 3:2, derived at 56% | die 301.644 by 203.040 um (1.486) | layout check |
| SLVT share | at most 28% of cells | 0.03% (50 cells) routed | layout check |
| sliced registers | within one site of the plan | 2,660 of 2,660 after placement, after the tree, at global route and routed | layout check |
| SRAM clock lead | about 50 ps ahead of the pin registers (design review R10) | not met: 22.4 to 25.2 ps ahead at SS on the routed layout (platform's extraction); the inputs hold by 17.4 ps | clock report |
| detailed routing, DRC, LVS | clean | 0 violations after five router iterations; sign-off's routing, drc and lvs pass | `runs/routed_pass.rst` |
| IR drop | at most 3% per rail | 1.39% on VDD, 2.55% on VSS (estimate: typical-only SRAM views) | sign-off ir |

Detailed routing of the 151,396-cell block finished with no violation after
five iterations, in 1 h 45 min at 14 threads. Its memory peaked at 47.7 GB,
so a machine with 48 GB needs some swap for it (2.5 GB were used). The
whole sign-off run (`--record`, 2 h 9 min at `-j 12`) was made on the routed
database, with fill and a GDS streamed from it by `make final`. It ended in
`SIGNOFF FAIL` only because nine pending rows from the globally routed pass
had nothing left to cover, and those rows are now removed. What stays open is
on the pending list. The run record is `runs/routed_pass.rst`:

| checks | result on the routed database |
|---|---|
| lock, rebuilt, size, design, bench, coverage, mutants, structure, equiv, gatesim (synthesized and final netlist), placement, macros, grid, crossings, goals | pass |
| routing | passes: 0 of 152,593 signal nets open, no short, no rule violation, 806,572 um of wire |
| drc | passes on the windows that the deck ran on; antenna is not applicable, since ASAP7 has no antenna rules |
| lvs | passes: the GDS's metal and vias traced to the cells' pins (ASAP7 has no LVS deck) |
| parasitics, corners, sdc, constrained, exceptions | pass |
| power | passes: 113.4 mW at TT on the workload, an estimate, since the SRAMs' power is only what their typical view gives |
| ir | passes: 1.39% on VDD and 2.55% on VSS, fed at the bump points, against 3% (an estimate, for the same reason) |
| slack | open: setup -60.4 ps at SS (290 of 42,667 endpoints), hold -0.1 ps at FF on one scan path |
| clocks | open: clock slew 67.0 ps against 60 ps at TT on one register clock pin |
| electrical | open: one tie cell drives 804 pins (slew up to 8.36 ns), and 4 ports have no port buffer |
| rtl | open: 3,897 of 20,833 registers differ from the RTL over random cycles; the cause is the synthesis script (see `signoff/pending`) |

The project's own checks on the final database pass: the layout check
(utilization 58.89%, SLVT 0.03%, 2,660 of 2,660 sliced registers in place,
outline 1.486, macros on their edges) and the scan shift simulation (8 chains,
each pattern back after exactly its length). The clock report gives 13,708
hold buffers, register insertion of 220.5 to 251.8 ps at SS, and SRAMs
clocked 22.4 to 25.2 ps ahead of their pin registers. The four-state
simulation of the frozen RTL passes (400 cycles in CI, 2,000 cycles in
`make four-state`).

## Use

The test command, which CI runs:

    make ci

It checks that the generated sine table and test cases match their
generators, runs the sign-off command on the RTL (`lock`, `design`, `bench`,
`coverage`, `mutants`), runs the flow through global placement, runs the early
sign-off on that database, holds it to the floorplan, scan and layout targets,
simulates a scan shift through all eight chains of its netlist and runs the
four-state simulation for 400 cycles. Other targets:

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `droute`, `eco`, `final` | one flow stage each, under `build/upt/`, rerun only when their inputs' content changes; `eco` is the timing ECO on the routed database; `final` writes `build/upt/final/upt.odb` and `upt.gds` |
| `make signoff` | every stage to GDS, then the whole sign-off run and the project's own checks; it takes about five hours at 8 to 14 threads |
| `make check-layout`, `clock-report`, `scan-sim` | the project's layout, clock tree and scan shift checks on `LAYOUT_DB` (default the final database) |
| `make four-state` | the four-state simulation of the control outputs after reset |
| `make check-floorplan`, `make count-vt` | the floorplan, scan and SLVT checks on the placed database |
| `make bump-sources` | writes the bump feed points for IR analysis from the power grid into `signoff/upt.bumps.toml` |
| `python3 model/gen_cases.py` | regenerates the testbench cases from the reference model |

`THREADS` (default 4) pins the thread count of every run. `make ci` took
31 minutes at 8 threads (`.ci/run`'s default) from a fresh clone of commit
374fa3a with an empty `HOME`, against 21.5 minutes before the tie cells,
port buffers and register-keeping synthesis. Most of it is synthesis,
the power grid, global placement and the mutants. The routed pass in `runs/routed_pass.rst` ran every stage to
global route at 8 threads and detailed routing at 14. The timing ECO
(`make eco`, then `make final TIMING_ECO=1`) repairs hold on the extracted
parasitics of the routed database and routes the touched nets again. It is
off by default, since its first run was stopped in its detailed routing to
free memory for the sign-off run, and it has not yet given a database.

## Tools

The sign-off command `signoff` is the project's sign-off, and only its
SIGNOFF PASS counts. The flow needs Yosys (with `read_slang`), OpenROAD,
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
