# Hudson-LSU

Hudson-LSU is the four-port vector load/store unit and 32 KiB four-bank L1 data cache of one vector core, in
ASAP7 at 900 MHz. It accepts four accesses per cycle (1, 2, 4 or 8 bytes at any alignment), holds them in eight
slots, releases clash-free batches of loads or of stores to four banks interleaved on address bits 5:4, and
returns load bytes to four 64-bit result ports. Misses leave as replay requests, lines arrive as fills and dirty
victims leave as evictions. It is built in three levels: the top `hudson_lsu`, the request partition `lsu_req`
and the bank partition `lsu_bank`, placed four times with 10 SRAMs each.

![The routed top level: the L outline with the four banks, the request strip and the top's strips](doc/images/hudson_lsu_final.png)

**State: every level taken to GDS and through the full `signoff run` once. The bank partition passes every
check. The request partition routes clean but misses setup by 1.0 ps and the slew limit on 17 pins. The top
does not route yet, so its layout is a first pass with router violations, and the design is not signed
off.** The RTL is frozen (see below). Figures come from commit 9053239 (layouts and sign-off runs) unless a
row names a run; the runs are recorded in `runs/` (records 10 to 13).

| target (specification) | measured | source |
| --- | --- | --- |
| `clk` 900 MHz at SS with OCV, uncertainty 30 ps | routed worst setup slack +24.1 ps (bank), -1.0 ps (request), top not measured by sign-off (its extraction stops on an open net), -229.3 ps at global route | sign-off `slack`, run 13 |
| hold at FF, 8 ps uncertainty | +7.6 ps (bank), +1.1 ps (request), top -28.4 ps at global route | sign-off `slack`, run 13 |
| four accesses per cycle on unit-stride 8-byte streams | 4.000 (aligned and unaligned loads and stores, 16-byte-stride stores), also at 6 and 12 slots | `+test=workload`, `make bench-slots` |
| load latency at most 11 cycles | 10 (8 for an isolated hit) | testbench, every run |
| port budgets 390 / 445 / 610 ps and 4 ns | constrained with `at_mean_arrival`; partition budgets in `constraints/budgets.rst` | sign-off `sdc`, `constrained` |
| utilization 46% bank, 52% request | 54.1% and 49.3% routed (47.9% and about 46% placed) | `make layout-figures`, run 13 |
| plain channels at most 12 um | 11.064 to 11.976 um | `make layout-figures` |
| routing layers M1 to M6 (partitions), M1 to M7 (top), supply M8 and M9 | set in the flow; routed within them | sign-off `routing` |
| SLVT at most 25% of cells | 0.1% bank, 9.7% request, 0.2% top (routed) | `scripts/count_cells.py` |
| about 104,000 placed cells, 40 SRAMs | 148,495 routed cells (18,541 a bank, 50,852 request, 23,479 top), of them about 52,600 buffers, and 40 SRAMs; 87,146 synthesized, `SLOTS` = 8 | run 13 |
| scan chains of at most 300 flops, one clock domain each | 16 x 198 (bank), 31 x 268 and 1 x 45 (request), 8 x 272 (top); shift test passes | run 05, CI |
| static IR drop at most 3% (2.5% top, 0.5% each partition) | bank 0.25%, request 0.11%, top not measured | sign-off `ir`, run 13 |
| SRAM power 1.5 mW each | 15.0 mW of the bank's 20.3 mW | sign-off `power`, run 11 |
| coverage 90% of lines and branches | 100% and 100% (bank), 99.4% and 98.6% (request), 99.6% and 99.2% (top) | sign-off `coverage`, CI |
| mutants (85% of 30, 70% of 20 control) | bank 90% and 95%, request 90% and 85%, top 87% and 90% | sign-off `mutants`, run 13, CI |

## RTL freeze

The RTL is frozen at commit c13d530 (`rtl/` has not changed since). The partitions' outlines are fixed:
`lsu_bank` 134.784 x 60.48 um and `lsu_req` 280.368 x 54.0 um. The top's L (287.568 x 274.56 um, notch
119.952 x 144.768 um) is not fixed, because the top does not yet route on it (run 12).

## Closed

- Specification, interface and review tables (`doc/`), with the sizes and margins derived, including the
  cases of the second review (S1 to S5).
- Two Murphi protocol models (`protocol/`, `make model`), which pass with the miss port's rules; each finding
  is a rule of the specification and a testbench case.
- Full RTL at all three levels, and a self-checking testbench written from the interface document, with a
  reference model. All twelve runs pass in Verilator, with coverage, from random and all-ones starts, and at
  gate level.
- The miss port offers one replay request at a time and none while the evict buffer holds its line, so a
  handler may read memory when it takes a request.
- The project's own checks: four-state reset simulation in Poppy at every level (`make reset-check-LEVEL`),
  gate simulation from all ones (`make gatesim-ones`), flat timing across the hierarchy, clock figures at the
  port registers, utilization, channels and SLVT share (`make figures`), each seen to fail on a bad input.
- SRAM power views with the kit's placeholder energies removed (`make power-views`), and the top's supply
  sources on the strap segments under 16 um bumps on a 50 um pitch.
- The bank partition: routed with no violations, and its full `signoff run` passes every check (run 13;
  the recorded run failed only on a pending row that was removed while it ran).
- The request partition routed with no router or DRC violations.

## Open

- The top's global route overflows by 13,949 tracks and its detailed route leaves 95,627 violations, 68
  open nets and 8,651 DRC markers, where the slot bus crosses `u_bank2` to `u_bank3`, in the `res` strip, at
  the notch corner and in the channel above `u_req` (run 12). The fixes are floorplan work: the bank's bus pins spread over its
  whole edge, and room for the results of the upper banks at the notch corner. Sign-off's extraction of
  this layout writes a net with no connection, so its timing, power and IR checks could not run (run 13).
- The request partition misses setup at SS by 1.0 ps after its ECO, and 17 slot bus output pins exceed the
  320 ps slew limit and 7 request address ports lost their port buffer, because the strip is routed without
  repair at global route (runs 10 and 13). Both are in `signoff/pending`.
- Utilization: the routed bank reads 54.1% against the specification's 46% (hold and port buffers), and
  the request strip 49.3% against 52%, because its height is set by the slot bus crossing (run 10).
- Flat timing (`make flat-timing`) reads the top's unclosed layout, so its top-level figures are not
  meaningful yet; inside the partitions it comes within a few ps of their own sign-off.
- Four mutant survivors at the top and six at the partitions have no test that reaches them (run 06).
- The routed total of 148,495 cells is 43% over the requirements' 104,000: about 52,600 are buffers
  (port buffers at every partition port, hold buffers on the slot bus inputs, and the top's long wires).

## Using the repository

The test command, which `.ci/run` calls, is

    make -k ci

It runs the lock, design, bench, mutant and coverage checks at every level, synthesis and placement of the
bank, equivalence of the placed bank netlist with its RTL, `signoff run --early` at every level, the floorplan
check with its bad case, the bad cases of the figure scripts, the scan shift test and the check of the top's
supply sources against its outline. Other targets:

| target | what it does |
| --- | --- |
| `make bench`, `make bench-slots` | the twelve testbench runs; the workload at 6 and 12 slots |
| `make model`, `make model-faults` | the two protocol models; every deliberately broken rule (outside CI) |
| `make synth` | synthesis of every level, with cell and SLVT counts |
| `make place`, `make images`, `make check-floorplan` | floorplan and placement of every level, pictures, floorplan check |
| `make equiv-LEVEL`, `make scan-shift-LEVEL` | equivalence with the RTL, scan shift test |
| `make finish-LEVEL`, `make final-images` | clock tree, routing, ECO, fill and GDS of a level (the top merges the partitions' GDS); pictures |
| `make reset-check-LEVEL`, `make gatesim-ones` | four-state reset simulation, gate simulation from all ones |
| `make figures` | flat timing, clock figures at the port registers, utilization, channels, SLVT share |
| `make power-views`, `make check-power-sources` | SRAM power views; the top's bump sources against its outline |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finish stages |
| `tools/` | tool commands, synthesis script and equivalence job |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and figures: floorplan, cell count, scan shift, reset, flat timing, clocks, power sources |
| `doc/` | specification, interface, review table, pictures |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project's own checks must reject |
