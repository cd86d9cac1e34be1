# Hudson-LSU

Hudson-LSU is the four-port vector load/store unit and 32 KiB four-bank L1 data cache of one vector core, in
ASAP7 at 900 MHz. It accepts four accesses per cycle (1, 2, 4 or 8 bytes at any alignment), holds them in eight
slots, releases clash-free batches of loads or of stores to four banks interleaved on address bits 5:4, and
returns load bytes to four 64-bit result ports. Misses leave as replay requests, lines arrive as fills and dirty
victims leave as evictions. It is built in three levels: the top `hudson_lsu`, the request partition `lsu_req`
and the bank partition `lsu_bank`, placed four times with 10 SRAMs each.

![Placement of the top level: the L outline with the four banks, the request strip and the top's channels](doc/images/hudson_lsu_place.png)

**State: trial netlist, placed at every level; the bank partition also routed to GDS. Not signed off.** The
figures below come from commit c8bc937, recorded in `runs/09-placement-with-port-buffers.rst`, unless a row
names another run. The bank's routed figures come from its first full `signoff run` (run 08, commit
40aa18b), which passed 26 checks and failed `coverage` and `record`. The request partition and the top have
no clock tree, routing or GDS yet.

| target (specification) | measured | source |
| --- | --- | --- |
| `clk` 900 MHz at SS with OCV, uncertainty 30 ps | placed worst slack +60.8 ps (bank), +47.4 ps (request), +100.1 ps (top), ideal clocks; routed bank +1.3 ps | runs 09 and 08 |
| hold at FF, 8 ps uncertainty | routed bank +7.7 ps; not measured at the other levels | run 08 |
| four accesses per cycle on unit-stride 8-byte streams | 4.000 (aligned and unaligned loads and stores, 16-byte-stride stores), also at 6 and 12 slots | testbench `+test=workload`, `make bench-slots` |
| load latency at most 11 cycles | 10 (8 for an isolated hit) | testbench, every run |
| port budgets 390 / 445 / 610 ps and 4 ns | constrained with `at_mean_arrival`; `signoff --early` passes the sdc, constrained and exceptions checks at every level | CI |
| utilization 46% bank, 52% request | 47.9%, 51.7% | `scripts/check_floorplan.tcl`, run 09 |
| plain channels at most 12 um | checked, at most 12 um | `scripts/check_floorplan.tcl`, run 09 |
| routing layers M1 to M6 (partitions), M1 to M7 (top) | set in the flow, checked | `scripts/check_floorplan.tcl` |
| SLVT at most 25% of cells | 0.7% bank, 3.4% request, 0.2% top (synthesis) | `scripts/count_cells.py` |
| about 104,000 placed cells, 40 SRAMs | 129,172 placed cells (86,832 synthesized) and 40 SRAMs, `SLOTS` = 8 | run 09, `doc/specification.rst` |
| scan chains of at most 300 flops, one clock domain each | 16 x 198 (bank), 31 x 268 and 1 x 45 (request), 8 x 272 (top); shift test passes | run 05 |
| static IR drop at most 3% (2.5% top, 0.5% each partition) | bank 0.29%; request and top not measured | run 08 |
| mutants (26 of 30, 14 of 20 control) | bank 27 and 19, request 28 and 20, top passed | run 06, CI |
| equivalence of the placed bank netlist with its RTL | equivalent | CI |

## Closed

- Specification, interface and review table (`doc/`), with the sizes and margins derived.
- Two Murphi protocol models (`protocol/`, `make model`), which pass; each finding is a rule of the
  specification and a testbench case.
- Full RTL at all three levels, and a self-checking testbench written from the interface document, with a
  reference model. All twelve runs pass in Verilator.
- Constraints for `func` and `shift` at each level, synthesis at each level, the designed floorplan, power
  grids, scan swap and stitching, and global placement meeting 1.111 ns at SS at every level.
- The bank partition's clock tree, routing and GDS, with no router or DRC violations.

## Open

- The bank's `coverage` check fails: built with random initial values, the `+test=clash` run sees one load
  return a cycle earlier than the testbench expects, right after the slot 0 probes (run 08). Not yet
  explained. The same run passes in the plain build and in the gate-level runs from random starts.
- The bank's `record` check: `runs/signoff.csv` has no row yet.
- The bank's setup slack at SS after routing is only +1.3 ps, because the mirror's gated clock branches arrive
  26 ps early (run 08).
- The SRAM views used for power still carry the kit's placeholder energies (6 mW each against the 1.5 mW that
  the specification takes).
- The request partition's timing view gives each slot bus pin a second arc of 780 to 1,200 ps that its own
  timing does not show (runs 07 and 09), and its placed slack depends on the placement seed (run 04).
- Clock trees, routing, GDS, IR drop and the full `signoff run` of the request partition and the top; flat
  timing across the hierarchy.
- Four mutant survivors at the top and six at the partitions have no test that reaches them (run 06).
- The placed total is 24% over the requirements' 104,000 cells, since every partition port has a buffer.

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
