# Hudson-LSU

Hudson-LSU is the four-port vector load/store unit and 32 KiB four-bank L1 data cache of one vector core, in
ASAP7 at 900 MHz. It accepts four accesses per cycle (1, 2, 4 or 8 bytes at any alignment), holds them in eight
slots, releases clash-free batches of loads or of stores to four banks interleaved on address bits 5:4, and
returns load bytes to four 64-bit result ports. Misses leave as replay requests, lines arrive as fills and dirty
victims leave as evictions. It is built in three levels: the top `hudson_lsu`, the request partition `lsu_req`
and the bank partition `lsu_bank`, placed four times with 10 SRAMs each.

![Placement of the top level: the L outline with the four banks, the request strip and the top's channels](doc/images/hudson_lsu_place.png)

**State: trial netlist, placed at every level. Not signed off.** The figures below come from commit b9b2063
(RTL) with the flow of commit 396a886, recorded in `runs/07-trial-netlist-placement.rst`, unless a row names
another run. No level has a clock tree, routing or GDS yet, so the full `signoff run` has not been made.

| target (specification) | measured | source |
| --- | --- | --- |
| `clk` 900 MHz at SS with OCV, uncertainty 30 ps | placed worst slack +67.2 ps (bank), +46.6 ps (request), -13.8 ps (top), ideal clocks | runs 07 |
| hold at FF, 8 ps | not measured (no clock tree yet) | - |
| four accesses per cycle on unit-stride 8-byte streams | 4.000 (aligned and unaligned loads and stores, 16-byte-stride stores), also at 6 and 12 slots | testbench `+test=workload`, `make bench-slots` |
| load latency at most 11 cycles | 10 (8 for an isolated hit) | testbench, every run |
| port budgets 390 / 445 / 610 ps and 4 ns | constrained with `at_mean_arrival`; `signoff --early` passes the sdc, constrained and exceptions checks at every level | CI |
| utilization 46% bank, 52% request | 45.2%, 53.9% | `scripts/check_floorplan.tcl`, run 07 |
| plain channels at most 12 um | 7 to 11 um, checked | `scripts/check_floorplan.tcl` |
| routing layers M1 to M6 (partitions), M1 to M7 (top) | set in the flow, checked | `scripts/check_floorplan.tcl` |
| SLVT at most 25% of cells | 0.7% bank, 3.4% request, 0.2% top (synthesis) | `scripts/count_cells.py` |
| about 104,000 placed cells, 40 SRAMs | 117,270 placed cells (86,832 synthesized) and 40 SRAMs, `SLOTS` = 8 | run 07, `doc/specification.rst` |
| scan chains of at most 300 flops, one clock domain each | 16 x 198 (bank), 31 x 268 and 1 x 45 (request), 8 x 272 (top); shift test passes | run 05 |
| static IR drop at most 3% (2.5% top, 0.5% each partition) | not measured | - |
| mutants (26 of 30, 14 of 20 control) | bank 27 and 19, request 28 and 20, top passed | run 06 |
| equivalence of the placed bank netlist with its RTL | equivalent | CI |

## Closed

- Specification, interface and review table (`doc/`), with the sizes and margins derived.
- Two Murphi protocol models (`protocol/`, `make model`), which pass; each finding is a rule of the
  specification and a testbench case.
- Full RTL at all three levels, and a self-checking testbench written from the interface document, with a
  reference model. All twelve runs pass in Verilator.
- Constraints for `func` and `shift` at each level, synthesis at each level, the designed floorplan, power
  grids, scan swap and stitching, and global placement with timing at SS.

## Open

- The top misses by 13.8 ps at placement on the slot bus copy to `u_bank3`, and the request partition's timing
  view gives that bus a second arc of 780 to 1,200 ps that is not yet explained (run 07).
- The request partition's placed slack depends on the placement seed (+10.8 and -21.5 ps at seeds 2 and 3).
- Clock trees, routing, GDS, IR drop, hold, the partitions' final views and the full `signoff run` at each level.
- Four mutant survivors at the top and six at the partitions have no test that reaches them (run 06).
- The top's 20,000-cell ceiling counts the synthesized netlist (6,205 cells); the placed top holds 22,569,
  most of them repair buffers on long wires.

## Using the repository

The test command, which `.ci/run` calls, is

    make -k ci

It runs the lock, design, bench and mutant checks at every level, synthesis and placement of the bank,
equivalence of the placed bank netlist with its RTL, `signoff run --early` at every level, the floorplan check
with its bad case, and the scan shift test. Other targets:

| target | what it does |
| --- | --- |
| `make bench`, `make bench-slots` | the twelve testbench runs; the workload at 6 and 12 slots |
| `make model`, `make model-faults` | the two protocol models; every deliberately broken rule (outside CI) |
| `make synth` | synthesis of every level, with cell and SLVT counts |
| `make place`, `make images`, `make check-floorplan` | floorplan and placement of every level, pictures, floorplan check |
| `make equiv-LEVEL`, `make scan-shift-LEVEL` | equivalence with the RTL, scan shift test |

Required tools: the installed `signoff` command (the project's sign-off, configured in `signoff/`), the team's
synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for versions and which runs each
step), OpenROAD for pictures, Verilator for the testbench, and rumur for the protocol models. Build products go
to `build/`, which may be a link to a cache folder.

| folder | contents |
| --- | --- |
| `rtl/` | the design, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros and the clock gate cell |
| `tb/` | testbench and reference model |
| `protocol/` | Murphi models |
| `constraints/` | SDC of each level, and the derivation of the partitions' port budgets |
| `flow/` | floorplan, power grid, scan and placement stages |
| `tools/` | tool commands, synthesis script and equivalence job |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks: floorplan, cell count, scan shift |
| `doc/` | specification, interface, review table, pictures |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project's own checks must reject |
