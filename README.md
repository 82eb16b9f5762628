# Gyrolite-UPT

Gyrolite-UPT is the DOCSIS 3.1 OFDMA upstream pilot tracker and equalizer of a
cable headend receiver. It sits between the shared FFT and the LDPC demapper
and serves 16 OFDMA channels in 2K mode. For every symbol it tracks each
user's phase and delay from the minislot pilots, rotates, equalizes and slices
every subcarrier in two lanes, sends the equalized subcarriers east with a
quality weight, keeps the minislot taps current by LMS, and tells the MAC when
a user's pre-equalizer should be adjusted. It is hardened as one flat ASAP7
block, `upt`, with one clock `clk` at 1.0625 GHz and ten single-port SRAMs.

![Globally routed layout of the frozen RTL (global placement without the timing-driven passes): symbol buffer north-west, loop state and taps south-east, minislot map south-west](doc/upt_groute.png)

The block is **not signed off**. The RTL is frozen (see below) and passes its
testbench, coverage and mutant checks. The flow runs from a clean checkout
through global routing, but detailed routing does not finish on this machine,
so the whole sign-off run was made on the globally routed database and a GDS
streamed from it. Setup timing is not met, and every sign-off check that does
not pass is listed in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 0289303, with two lanes (L = 2). Its synthesized
netlist has 138,005 cells. The outline that 56% utilization at 3:2 gives for
it is a core of 297.324 by 198.720 um (59,084 um2) and a die of 301.644 by
203.040 um (61,246 um2). Later changes to the logic are ECOs on the routed
database.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) | not met. Unplaced SS worst slack -7.3 ps. With timing-driven global placement: -2.0 ps placed, -48.8 ps after the clock tree, -107.3 ps at global route before repair. Without it: -506.4 ps at global route | `runs/first_full_pass.rst` |
| hold | met at SS and FF | +1.6 ps at global route with estimated parasitics (12,882 hold buffers); not yet judged on extracted parasitics | `runs/first_full_pass.rst` |
| throughput | at most 1,390 cycles a symbol | 1,245 | sign-off bench, `+case=workload` |
| fine phase loop | at most 12 cycles | 10 (lane assertion) | sign-off bench |
| testbench | every run passes | 12 of 12 on the RTL, on the synthesized netlist and on the final netlist from random and all-ones starts | sign-off bench, gatesim |
| coverage | 90% lines and branches | 99.7% and 99.3% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | sign-off mutants |
| size | about 48,000 cells; sign-off bar 144,000 synthesized | 138,005 synthesized, passes the bar, 2.9 times the estimate | sign-off size |
| starting utilization | 56% | 56.03% at the floorplan, 59.25% at global route | layout check |
| outline | about 3:2, derived at 56% | die 301.644 by 203.040 um (1.486) | layout check |
| SLVT share | at most 28% of cells | 0.03% (44 cells) at global route | layout check |
| sliced registers | within one site of the plan | 2,660 of 2,660 after placement, after the tree and at global route | layout check |
| SRAM clock lead | about 50 ps ahead of the pin registers (design review R10) | not met: 11 to 38 ps behind at global route; the inputs hold by 9.8 ps through hold buffers | clock report |
| detailed routing, DRC, LVS, IR drop | clean, 3% per rail | not reached: detailed routing ran out of memory (see below) | `signoff/pending` |

Detailed routing of the 155,000-instance block did not finish on this
machine: the router's memory grew by about 1.4 GB for every 1% of its first
iteration and passed 34 GB of the 47 GB at about a fifth of it, with 7 or
12 threads and with two allocators. The whole sign-off run was therefore made
on the globally routed database of the frozen RTL (placed without the
timing-driven passes), with fill and a GDS streamed from it by the finishing
steps of `make final`. It ended in `SIGNOFF OPEN upt (not signed off): 16
passed`, with every miss on the pending list. Its results, with the run record
in `runs/first_full_pass.rst`:

| checks | result on the globally routed database |
|---|---|
| lock, rebuilt, size, design, bench, coverage, mutants, goals | pass (record: figures written to `runs/signoff.csv`) |
| gatesim (synthesized and final netlist), equiv, crossings, placement, macros, grid, drc | pass (the GDS has no signal wires yet); antenna is not applicable, since ASAP7 has no antenna rules |
| structure | passes with the 13 `mac_data` bits that the record format holds at zero listed |
| rtl | open: 3,898 of 20,833 registers differ from the RTL over random cycles where the proof is incomplete, while the final netlist equals the synthesized one; not analysed yet |
| routing, lvs | open: every signal net is open without detailed routing |
| parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power, ir | open: no routed net to extract |

The project's own checks on the same database pass: the layout check
(utilization 59.25%, SLVT 0.03%, 2,660 of 2,660 sliced registers in place,
outline 1.486, macros on their edges), the scan shift simulation (8 chains of
2,588 flops, each pattern back after exactly 2,588 cycles). The four-state
simulation of the frozen RTL passes, both its 400 cycles in CI and the
2,000-cycle run of `make four-state` (1,384 beats and a reset in traffic,
401 s). The clock report gives 12,882 hold buffers and SRAM input hold of
9.8 ps at worst, with estimated parasitics.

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
| `make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `droute`, `final` | one flow stage each, under `build/upt/`, rerun only when their inputs' content changes; `final` writes `build/upt/final/upt.odb` and `upt.gds` |
| `make signoff` | every stage to GDS, then the whole sign-off run and the project's own checks; it takes hours, and stops in detailed routing for now |
| `make check-layout`, `clock-report`, `scan-sim` | the project's layout, clock tree and scan shift checks on `LAYOUT_DB` (default the final database) |
| `make four-state` | the four-state simulation of the control outputs after reset |
| `make check-floorplan`, `make count-vt` | the floorplan, scan and SLVT checks on the placed database |
| `make bump-sources` | writes the bump feed points for IR analysis from the power grid into `signoff/upt.bumps.toml` |
| `python3 model/gen_cases.py` | regenerates the testbench cases from the reference model |

`THREADS` (default 4) pins the thread count of every run. `make ci` took
21.5 minutes at 8 threads (`.ci/run`'s default) from a fresh clone with an
empty `HOME`. `make signoff` currently stops in detailed routing, for the
reason given above. The runs in `runs/first_full_pass.rst` were made with
`GPLACE_TIMING_DRIVEN=0`. The default is now the timing-driven placement,
which reached -48.8 ps after the clock tree against -498.2 ps without it.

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
