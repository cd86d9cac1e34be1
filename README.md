# Hudson-LSU

Hudson-LSU is the four-port vector load/store unit and 32 KiB four-bank L1 data cache of one vector core, in
ASAP7 at 900 MHz. It accepts four accesses per cycle (1, 2, 4 or 8 bytes at any alignment), holds them in eight
slots, releases clash-free batches of loads or of stores to four banks interleaved on address bits 5:4, and
returns load bytes to four 64-bit result ports. Misses leave as replay requests, lines arrive as fills and dirty
victims leave as evictions. It is built in three levels: the top `hudson_lsu`, the request partition `lsu_req`
and the bank partition `lsu_bank`, placed four times with 10 SRAMs each.

![The routed top level: the L outline with the four banks, the request strip and the top's strips](doc/images/hudson_lsu_final.png)

**State: the bank and request partitions sign off (`SIGNOFF PASS`; the bank on its layout of run 14, which
every later commit rebuilds unchanged, and the request partition on the layout of commit d9aebb6, run 16).
The top, rebuilt at commit b3b2416 on the partitions' final views, meets setup (+16.9 ps) and hold (+1.7 ps),
LVS, static drop and power at sign-off, but keeps one router violation (3 DRC markers) at the notch corner
and one pin over the slew limit, and its `levels` check waits for new runs of the partitions, whose GDS files
were written anew; so the design is not signed off.** The RTL is frozen, and the outlines are fixed (see below). Figures come from the runs of
record 16 (commit b3b2416 for the top, d9aebb6 for the request partition) unless a row names another run;
the runs are recorded in `runs/`.

| target (specification) | measured | source |
| --- | --- | --- |
| `clk` 900 MHz at SS with OCV, uncertainty 30 ps | routed worst setup slack +11.7 ps (bank), +11.4 ps (request), +16.9 ps (top, on the partitions' views) | sign-off `slack`, runs 14 and 16 |
| hold at FF, 8 ps uncertainty | +8.9 ps (bank), +3.9 ps (request), +1.7 ps (top) | sign-off `slack`, runs 14 and 16 |
| four accesses per cycle on unit-stride 8-byte streams | 4.000 (aligned and unaligned loads and stores, 16-byte-stride stores), also at 6 and 12 slots | `+test=workload`, `make bench-slots` |
| load latency at most 11 cycles | 10 (8 for an isolated hit) | testbench, every run |
| port budgets 390 / 445 / 610 ps and 4 ns | constrained with `at_mean_arrival`; partition budgets in `constraints/budgets.rst` | sign-off `sdc`, `constrained` |
| utilization 46% bank, 52% request | 52.5% and 51.6% routed | `make layout-figures-LEVEL`, run 16 |
| plain channels at most 12 um | 11.064 to 11.976 um | top outline, `make layout-figures` |
| routing layers M1 to M6 (partitions), M1 to M7 (top), supply M8 and M9 | set in the flow; routed within them | sign-off `routing` |
| static IR drop at most 3% (2.5% top, 0.5% each partition) | bank 0.25%, request 0.10%, top 0.86% (VDD) and 0.72% (VSS) on the bump sources | sign-off `ir`, runs 14 and 16 |
| SRAM power 1.5 mW each | 15.0 mW of the bank's 20.2 mW | sign-off `power`, run 14 |
| SLVT at most 25% of cells | 0.7% bank, 1.4% request, 0.2% top at synthesis | `scripts/count_cells.py` |
| about 104,000 placed cells, 40 SRAMs | 87,255 synthesized with the four banks (11,492 a bank, 34,761 request, 6,526 top), `SLOTS` = 8; placed counts in the sign-off records | `make synth`, run 13 |
| scan chains of at most 300 flops, one clock domain each | 16 x 198 (bank), 31 x 268 and 1 x 45 (request), 8 x 272 (top); shift test passes | run 05, CI |
| coverage 90% of lines and branches | 100% and 100% (bank), 99.4% and 98.6% (request), 99.6% and 99.2% (top) | sign-off `coverage`, CI |
| mutants (85% of 30, 70% of 20 control) | bank 90% and 95%, request 93% and 100%, top 97% and 100% | sign-off `mutants`, run 15, CI |

## RTL freeze and outlines

The RTL is frozen at commit c13d530 (`rtl/` has not changed since). The outlines are fixed: `lsu_bank`
134.784 x 60.48 um, `lsu_req` 280.368 x 54.0 um, and the top's L 303.12 x 274.56 um with a notch of
121.68 x 143.04 um (20.9% of the bounding box, a little under the quarter of the requirements, because the
fill strip now runs the whole height at the outer edge).

## Closed

- Specification, interface and review tables (`doc/`), with the sizes and margins derived, including the
  cases of the second review (S1 to S5) and of the floorplan rework (F1 to F7; F7 partly open).
- Two Murphi protocol models (`protocol/`, `make model`), which pass with the miss port's rules; each finding
  is a rule of the specification and a testbench case.
- Full RTL at all three levels, and a self-checking testbench written from the interface document, with a
  reference model. All twelve runs pass in Verilator, with coverage, from random and all-ones starts, and at
  gate level. Every mutant that a port can see is caught; the seven left are explained in run 15.
- The miss port offers one replay request at a time and none while the evict buffer holds its line, so a
  handler may read memory when it takes a request.
- The project's own checks: four-state reset simulation in the team's simulator at every level (`make reset-check-LEVEL`),
  gate simulation from all ones (`make gatesim-ones`), flat timing across the hierarchy, clock figures at the
  port registers, utilization, channels and SLVT share (`make figures`), each seen to fail on a bad input.
- SRAM power views with the kit's placeholder energies removed (`make power-views`), and the top's supply
  sources on the strap segments under 16 um bumps on a 50 um pitch.
- The bank partition: its bus pins span its whole edge, it routes with no violations, and its full
  `signoff run` passes every check (run 14, and again on the same layout in run 16).
- The request partition: its full `signoff run` passes every check (run 16), after the slot bus budgets were
  split again for the mirrored `u_bank0` (review row F6), its input buffers are kept at placement, the repair
  after the clock tree keeps 80 ps of setup in hand and its ECO keeps 14 ps of hold and a second slew round.
  Its routed utilization is 51.6% against 52%.
- The top's floorplan: its global route closes (runs 14 and 16), and the top meets setup and hold at
  sign-off on the partitions' final views (run 16).
- The top's static drop: 2.18% against its 2.5%, with M8 and M9 straps at 10.8 um (run 14).

## Open

- The top (commit b3b2416, run 16): its full `signoff run` passes 25 checks and fails or leaves open four.
  One router violation remains at the notch corner, (122.03, 146.38) um just below `u_req`, between two of
  the ECO's buffers on `u_bank0`'s fill-stage wires, after both detailed-route calls of its ECO; the DRC deck
  reads it as 3 markers (M6.S.2, V6.S.1-2-3). One pin, `u_bank0/fill_set[6]`, reads 334 ps of slew against
  the bank view's 314 ps. Both come from the fill stage's wires to `u_bank0`, which find their shortest way
  through the rows along the notch and up the first M7 track beside the blockage over `u_req`. The `levels`
  check finds no run of the partitions' own that judged their GDS files, which a rerun of their unchanged
  stages wrote anew after those runs (run 16); both partitions need a new full run. Listed in
  `signoff/pending`.
- The bank's routed utilization is 52.5% against the specification's 46% (hold and port buffers; its placed
  48.0% is a listed miss of the floorplan check).
- Flat timing across the hierarchy (`make flat-timing`) and the top's clock figures were not run on this
  session's layouts; the partitions' clock figures were (`build/flat/clock_*.txt`, run 16).
- The notch takes 20.9% of the bounding box, against "about a quarter" in the requirements.
- The routed total was 148,495 cells at run 13, 43% over the requirements' 104,000: about 52,600 are buffers
  (port buffers at every partition port, hold buffers on the slot bus inputs, and the top's long wires).
- `rumur` is not installed on this machine, so `make model` was not run in this session (it stays outside
  CI).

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
