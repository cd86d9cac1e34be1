# Hudson-LSU

Hudson-LSU is the four-port vector load/store unit and 32 KiB four-bank L1 data cache of one vector core, in
ASAP7 at 900 MHz. It accepts four accesses per cycle (1, 2, 4 or 8 bytes at any alignment), holds them in eight
slots, releases clash-free batches of loads or of stores to four banks interleaved on address bits 5:4, and
returns load bytes to four 64-bit result ports. Misses leave as replay requests, lines arrive as fills and dirty
victims leave as evictions. It is built in three levels: the top `hudson_lsu`, the request partition `lsu_req`
and the bank partition `lsu_bank`, placed four times with 10 SRAMs each.

![The routed top level: the L outline with the four banks, the request strip and the top's strips](doc/images/hudson_lsu_final.png)

**State: rebuilt from the repository on a new machine (run 19); the bank is signed off again, the
request partition and the top are not yet.** The bank came out as before and passes its full `signoff run`
(`SIGNOFF PASS`). The request partition no longer routed at its former placement density, and its flow was
changed (review row F10); on its new layout every check of its full run passed but the constraint audit
(`clocks`, `sdc`, `constrained`, `exceptions`), which walks its 5,100 ports in about four hours with this
version of sign-off and was not completed. The top, rebuilt on the request partition's new
views with a narrower repair after its tree (review row F11), routes with no violation and meets flat
timing in both modes at SS and FF; its full run passes every check but `levels`, which asks for the
request partition's own run on its new GDS. The sign-offs of runs 17 and 18 were on a request partition layout that the flow
no longer rebuilds. The RTL is frozen, and the outlines are fixed (see below). Figures come from run 19
(the layouts of commit 7e73aba), unless a row names another run; the runs are recorded in `runs/`.

| target (specification) | measured | source |
| --- | --- | --- |
| `clk` 900 MHz at SS with OCV, uncertainty 30 ps | routed worst setup slack +11.7 ps (bank), +35.2 ps (request), +60.3 ps (top, on the partitions' views); flat across the hierarchy +39.2 ps | sign-off `slack`, run 19; `make flat-timing`, run 19 |
| hold at FF, 8 ps uncertainty | +8.9 ps (bank), +4.9 ps (request), +9.8 ps (top); flat +9.2 ps | sign-off `slack`, run 19; `make flat-timing`, run 19 |
| four accesses per cycle on unit-stride 8-byte streams | 4.000 (aligned and unaligned loads and stores, 16-byte-stride stores), also at 6 and 12 slots | `+test=workload`, `make bench-slots` |
| load latency at most 11 cycles | 10 (8 for an isolated hit) | testbench, every run |
| port budgets 390 / 445 / 610 ps and 4 ns | constrained with `at_mean_arrival`; partition budgets in `constraints/budgets.rst` | sign-off `sdc`, `constrained` |
| utilization 46% bank, 52% request | 52.5% and 51.4% routed | `make layout-figures-LEVEL`, run 19 |
| plain channels at most 12 um | 11.064 to 11.976 um | top outline, `make layout-figures` |
| routing layers M1 to M6 (partitions), M1 to M7 (top), supply M8 and M9 | set in the flow; routed within them | sign-off `routing` |
| static IR drop at most 3% (2.5% top, 0.5% each partition) | bank 0.25%, request 0.15%, top 2.05% (VDD) and 2.18% (VSS) on the bump sources with every partition's power | sign-off `ir`, run 19 |
| SRAM power 1.5 mW each | 15.0 mW of the bank's 20.2 mW; 85.6 mW for the whole design at the workload | sign-off `power`, run 19 |
| SLVT at most 25% of cells | 0.7% bank, 0.8% request, 0.2% top at synthesis; 0.1%, 11.7% and 0.7% in the routed layouts | `scripts/count_cells.py`, `make layout-figures`, run 19 |
| about 104,000 placed cells, 40 SRAMs | 87,070 synthesized with the four banks (11,492 a bank, 34,576 request, 6,526 top), `SLOTS` = 8; 146,709 in the routed layouts (17,580 a bank, 52,716 request, 23,673 top), 40 SRAMs | `make synth`, `make layout-figures`, run 19 |
| scan chains of at most 300 flops, one clock domain each | 12 x 198 and 4 x 197 (bank), 29 x 270, 2 x 269 and 1 x 45 (request), 8 x 279 (top); shift test passes | layouts of run 19; shift test in CI (bank) |
| coverage 90% of lines and branches | 100% and 100% (bank), 99.4% and 98.6% (request), 99.6% and 99.2% (top) | sign-off `coverage`, CI |
| mutants (85% of 30, 70% of 20 control) | bank 90% and 95%, request 93% and 100%, top 97% and 100% | sign-off `mutants`, run 15, CI |

## RTL freeze and outlines

The RTL is frozen at commit c13d530 (`rtl/` has not changed since). The outlines are fixed: `lsu_bank`
134.784 x 60.48 um, `lsu_req` 280.368 x 54.0 um, and the top's L 303.12 x 274.56 um with a notch of
121.68 x 143.04 um (20.9% of the bounding box, a little under the quarter of the requirements, because the
fill strip now runs the whole height at the outer edge).

## Closed

- Specification, interface and review tables (`doc/`), with the sizes and margins derived, including the
  cases of the second review (S1 to S5) and of the floorplan and closure rework (F1 to F11).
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
  `signoff run` passes every check (runs 14, 16, 17 and 19, on the same layout, which the new machine
  rebuilt exactly).
- The request partition routes with no violation on this machine at a placement density of 0.58, with its
  drivers sized again on the global routes (review row F10): setup +33.4 ps and hold +14.0 ps in the flow,
  and every check of its full `signoff run` but the constraint audit passed (run 19). The slot bus budgets
  are split for the mirrored `u_bank0` (review row F6), its input buffers are kept at placement, the repair
  after the clock tree keeps 80 ps of setup in hand and its ECO keeps 14 ps of hold and a second slew round.
  Its routed utilization is 51.4% against 52%.
- The top routes with no violation on the request partition's new views (run 19). Its clock stage delays
  each partition's pin until the partition's flops, by the mean that the latency stage measures inside it,
  meet the top's own registers (review row F8), and its setup repair after the tree works on the failing
  paths alone (review row F11). A last ECO stage (`flow/eco_fix.tcl`) keeps 45 ps of setup on the hit
  exchange between banks, which the banks' views read better than flat timing (review row F9), and moves
  the buffers beside the router's last violations at the notch corner (review row F7). Its full
  `signoff run` passes every check but `levels` (run 19); its static drop is 2.18% against its 2.5%, with
  M8 and M9 straps at 10.8 um and every partition counted with its own run's power.
- Flat timing across the hierarchy in both modes at SS and FF (`make flat-timing`): setup +39.2 ps (the hit
  exchange from `u_bank3` into `u_bank0`), hold +9.2 ps (run 19). A negative worst slack fails it.
- `rumur` is installed by `make model` where it is missing (Debian package), and the models ran in run 17.

## Open

- The request partition's constraint audit on the layout of run 19 (`clocks`, `sdc`, `constrained`,
  `exceptions`): two full runs passed every other check, and the audit, about four hours long, was stopped
  both times before its end. Until it passes, the partition and the top, whose `levels` check asks for
  it, are not signed off.
- The top's clock stage adds a first delay buffer whenever a partition's flops are early, and keeps it even
  where it takes them further from the top's registers: in run 19 `u_bank3`'s flops lie 27.4 ps (SS) after
  them, where the specification asks for half a buffer.
- The bank's routed utilization is 52.5% against the specification's 46% (hold and port buffers; its placed
  48.0% is a listed miss of the floorplan check, `signoff/pending`).
- The notch takes 20.9% of the bounding box, against "about a quarter" in the requirements.
- The routed layouts hold 146,709 cells, 41% over the requirements' 104,000: most of the difference is
  buffers (port buffers at every partition port, hold buffers on the slot bus inputs and at the L2 inputs,
  and the top's long wires).
- Sign-off's DRC deck samples the top: each run reads 174 of its 868 windows. The full run of run 18 and
  two more draws on its layout (`--only drc --seed 2` and `--seed 3`) found no judged marker; the router
  reports no violation over the whole die. The full run of run 19 and two more draws (seeds 2 and 3) read
  the new layout and found none either. No run covers every window.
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
