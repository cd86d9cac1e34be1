# Hudson-LSU

Hudson-LSU is the four-port vector load/store unit and 32 KiB four-bank L1 data cache of one vector core, in
ASAP7 at 900 MHz. It accepts four accesses per cycle (1, 2, 4 or 8 bytes at any alignment), holds them in eight
slots, releases clash-free batches of loads or of stores to four banks interleaved on address bits 5:4, and
returns load bytes to four 64-bit result ports. Misses leave as replay requests, lines arrive as fills and dirty
victims leave as evictions. It is built in three levels: the top `hudson_lsu`, the request partition `lsu_req`
and the bank partition `lsu_bank`, placed four times with 10 SRAMs each.

![The routed top level: the L outline with the four banks, the request strip and the top's strips](doc/images/hudson_lsu_final.png)

**State: signed off. All three levels pass their full `signoff run` (`SIGNOFF PASS`): the bank on its
layout of run 14 and the request partition on the layout of commit d9aebb6, both judged again in run 17 on
the GDS files that the top merges, and the top on the layout of commit 3520c7e (run 18), with every
partition counted by its own run.** Flat timing across the hierarchy meets in both modes at SS and FF
(run 18). The RTL is frozen, and the outlines are fixed (see below). Figures come from run 18 (commit
3520c7e) for the top and flat timing, and from run 17 for the partitions, unless a row names another run;
the runs are recorded in `runs/`.

| target (specification) | measured | source |
| --- | --- | --- |
| `clk` 900 MHz at SS with OCV, uncertainty 30 ps | routed worst setup slack +11.7 ps (bank), +11.4 ps (request), +53.1 ps (top, on the partitions' views); flat across the hierarchy +7.1 ps | sign-off `slack`, runs 17 and 18; `make flat-timing`, run 18 |
| hold at FF, 8 ps uncertainty | +8.9 ps (bank), +3.9 ps (request), +5.0 ps (top); flat +7.5 ps | sign-off `slack`, runs 17 and 18; `make flat-timing`, run 18 |
| four accesses per cycle on unit-stride 8-byte streams | 4.000 (aligned and unaligned loads and stores, 16-byte-stride stores), also at 6 and 12 slots | `+test=workload`, `make bench-slots` |
| load latency at most 11 cycles | 10 (8 for an isolated hit) | testbench, every run |
| port budgets 390 / 445 / 610 ps and 4 ns | constrained with `at_mean_arrival`; partition budgets in `constraints/budgets.rst` | sign-off `sdc`, `constrained` |
| utilization 46% bank, 52% request | 52.5% and 51.6% routed | `make layout-figures-LEVEL`, runs 16 and 17 |
| plain channels at most 12 um | 11.064 to 11.976 um | top outline, `make layout-figures` |
| routing layers M1 to M6 (partitions), M1 to M7 (top), supply M8 and M9 | set in the flow; routed within them | sign-off `routing` |
| static IR drop at most 3% (2.5% top, 0.5% each partition) | bank 0.25%, request 0.10%, top 2.06% (VDD) and 2.18% (VSS) on the bump sources with every partition's power | sign-off `ir`, runs 14, 16 and 18 |
| SRAM power 1.5 mW each | 15.0 mW of the bank's 20.2 mW; 92.4 mW for the whole design at the workload | sign-off `power`, runs 14 and 18 |
| SLVT at most 25% of cells | 0.7% bank, 1.4% request, 0.2% top at synthesis; 0.1%, 12.0% and 0.1% in the routed layouts | `scripts/count_cells.py`, `make layout-figures`, runs 17 and 18 |
| about 104,000 placed cells, 40 SRAMs | 87,255 synthesized with the four banks (11,492 a bank, 34,761 request, 6,526 top), `SLOTS` = 8; 149,333 in the routed layouts (17,580 a bank, 55,278 request, 23,735 top), 40 SRAMs | `make synth`, run 13; `make layout-figures`, runs 17 and 18 |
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
  cases of the second review (S1 to S5) and of the floorplan and closure rework (F1 to F9).
- Two Murphi protocol models (`protocol/`, `make model`), which pass with the miss port's rules (run 17:
  121,967 and 5,328,766 states, in 11 s and 126 s); each deliberately broken rule ends in an error trace
  (`make model-faults`); each finding is a rule of the specification and a testbench case.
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
  `signoff run` passes every check (runs 14, 16 and 17, on the same layout).
- The request partition: its full `signoff run` passes every check (runs 16 and 17), after the slot bus
  budgets were split again for the mirrored `u_bank0` (review row F6), its input buffers are kept at
  placement, the repair after the clock tree keeps 80 ps of setup in hand and its ECO keeps 14 ps of hold
  and a second slew round. Its routed utilization is 51.6% against 52%.
- The top: its full `signoff run` passes every check (run 18). Its clock stage delays each partition's pin
  until the partition's flops, by the mean that the latency stage measures inside it, meet the top's own
  registers within 8.2 ps at SS and FF (review row F8). A last ECO stage (`flow/eco_fix.tcl`) buffers the
  one pin still over the slew limit, keeps 45 ps of setup on the hit exchange between banks, which the
  banks' views read 29 ps better than flat timing (review row F9), and moves the buffers beside the
  router's last violations at the notch corner (review row F7).
- Flat timing across the hierarchy in both modes at SS and FF (`make flat-timing`): setup +7.1 ps (inside
  `u_req`), hold +7.5 ps (run 18). A negative worst slack fails it.
- The top's static drop: 2.18% against its 2.5%, with M8 and M9 straps at 10.8 um, every partition counted
  with its own run's power (runs 17 and 18).
- `rumur` is installed by `make model` where it is missing (Debian package), and the models ran in run 17.

## Open

- The bank's routed utilization is 52.5% against the specification's 46% (hold and port buffers; its placed
  48.0% is a listed miss of the floorplan check, `signoff/pending`).
- The notch takes 20.9% of the bounding box, against "about a quarter" in the requirements.
- The routed layouts hold 149,333 cells, 44% over the requirements' 104,000: most of the difference is
  buffers (port buffers at every partition port, hold buffers on the slot bus inputs and at the L2 inputs,
  and the top's long wires).
- Sign-off's DRC deck samples the top: each run reads 174 of its 868 windows. The full run of run 18 and
  two more draws on its layout (`--only drc --seed 2` and `--seed 3`) found no judged marker; the router
  reports no violation over the whole die. No run covers every window.
- The partitions' timing views carry no derate on their inner paths, so the top alone reads paths that end
  inside a partition better than flat timing does (29 ps on the hit exchange into `u_bank3`). The top keeps
  a margin for it, and flat timing is the check (review row F9).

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
