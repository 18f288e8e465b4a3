# Magpie-PDR

Magpie-PDR is the iSCSI PDU reassembler and task tracker of an IP-SAN
analyzer's capture chip. It takes in-order TCP payload from four full-duplex
1 GbE taps as a 64-bit AXI4-Stream, finds the iSCSI PDUs in 256 streams,
checks their digests, sequence numbers and tasks, and sends one 128-bit
descriptor for each PDU. It is one flat block, `magpie_pdr`, in IHP SG13G2 at
137.5 MHz, with about 28,600 standard cells and 15 SRAM macros.

![Placed block](runs/place.png)

The block is not signed off. It has been taken through detailed placement
and timing repair with ideal clocks; the clock tree and global route stages
exist and have run once, and detailed routing, GDS and the full `signoff`
run come next. `make signoff` does not exist yet.

## Targets and results

Every figure below names the run that made it; run records are in `runs/`.
Timing figures are placed, with ideal clocks and placement parasitics, and
are not sign-off figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV, func | 7.27 ns, slack >= 0 | -0.017 ns WNS, -0.017 ns TNS (placed) | place-06, 2addb89 |
| Core clock, setup at slow, mbist | 7.27 ns, slack >= 0 | -0.017 ns WNS (placed) | place-06, 2addb89 |
| Setup after clock tree and global route, func | slack >= 0 | -3.180 ns (development stages; TopMetal1 limit over the stacks) | route-03, e0e0f72 |
| Hold at slow and fast | slack >= 0 | -0.143 / -0.133 ns at global route | route-03, e0e0f72 |
| TopMetal1 over the stacks (review R9) | grid, clock, BIST broadcast, addresses only | 132 other nets still cross | route-03, e0e0f72 |
| Shift mode timing | 40 ns, slack >= 0 | not reported yet | - |
| Standard cells | about 32,000 (limit 64,000) | 28,582 without buffers and ties; plan corrected to 28,600 | place-06, 2addb89 |
| Write-back entries | 3 to 6 | 4 | 2addb89 |
| Beat rate | one beat a cycle | beat_cycles_x1000 = 1000 | bench workload, 2addb89 |
| Segment rate | every 2 cycles at 4 or more entries | segment_cycles_x1000 = 2000 | bench workload, 2addb89 |
| Starting utilization, 3:2 | 53% | 53.0%, die 2,428.80 x 1,629.18 um | place-06, 2addb89 |
| Flops behind clock gates | at least 90% | 98.8% of 8,144 | place-06, 2addb89 |
| Bench runs | all pass | 12 of 12 | place-06, 2addb89 |
| Line and branch coverage | at least 90% | 99.76% and 99.40% | place-06, 2addb89 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | place-06, 2addb89 |
| Static IR drop per rail | 1.6% at workload power | not measured yet | - |
| Idle power against full load | at most 15% | not measured yet | - |
| Antenna, fill density, DRC, LVS | clean | not run yet | - |
| Decap and spare groups | every free site; within 200 um | not built yet | - |
| Memory BIST | passes on the final netlist | passes on the RTL (bench mbist) | 2addb89 |

This block has one level, so flat timing across a hierarchy does not apply.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | Design plan: pipeline, memories, context loop, clocks, floorplan, grid |
| `doc/interface.rst` | Interface datasheet: ports, registers, behaviour to verify against |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/integration.rst` | Integration notes for the chip level |
| `tb/README.rst` | Testbench runs and what each covers |
| `model/README.rst` | Murphi models of the context loop and the stream protocol |
| `runs/runs.rst` | Table of flow runs, with a record of each run that decided something |

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit under `$PDK_ROOT`, and `signoff`, which is the project's sign-off command
and is not part of this repository. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench and mutant checks, the flow through global placement with its constraint, macro, supply and floorplan checks, and `signoff --early` on the placed database |
| `make bench` | The twelve testbench runs through `signoff` |
| `make place` | Synthesis through detailed placement and timing repair, with placed timing reports in `build/flow/reports` |
| `make model` | Both Murphi models (outside CI, about ten minutes) |

`build/` holds every generated file and is never committed.
