# Jigsaw-HJE

Jigsaw-HJE is the hash join engine of a database offload accelerator. It keeps
a chained hash table of 2,048 rows in 2,048 buckets and serves insert, delete
and probe operations from a 128-bit AXI4-Stream, with results on a second
stream and a register ring on its own clock. The block is built flat in ASAP7
(level `hje`) at 800 MHz from SystemVerilog to GDS with the project's own
Yosys and OpenROAD scripts, around 16 SRAM macros.

<img src="runs/hje_routed.png" alt="routed layout" width="480">

## Status

Releases 1.0 and 1.1 are signed off. Release 2.0 is not: its work stands at
run 28's metal ECO stage. Release 1.0 (commit 104c6e5) is the block as first
built. Release 1.1 adds the `MISS_COUNT` register and a new `ID` value as a
functional ECO on release 1.0's routed database, mends the initialize command,
which in release 1.0 can clear the table while result beats still wait on
`res_*`, and times every scan flop in mode `shift` (see "Release 1.1" below).
Release 2.0 is a 900 MHz grade of release 1.1 with the same pins and outline
(see "Release 2.0" below). Run 28 rebuilt release 1.0 from an empty folder
and ended "SIGNOFF PASS hje: 28 passed" with every own check passing and
`runs/signoff.csv` unchanged, and laid out release 1.1's mended ECO to GDS.
Run 29 signed that layout off ("SIGNOFF PASS hje-eco: 30 passed", and 31
with `--release`). `signoff/pending` lists what is not met.

Run 23 is the clean rebuild of release 1.0 from a fresh clone (every stage
from an empty build folder, `env -i` with an empty home, four threads and
seven for routing) of the flow that commit 1e97c78 holds. Later commits
changed release 1.0's stage scripts only in where they take the constraints
and the ABC script from, and runs 25 and 27 rebuilt its databases bit for bit (run records
"Runs 24 and 25", "Runs 26 and 27"). The RTL of release 1.0 is frozen at
commit 90344f0, release 1.1's change is a patch in `eco/` and the grade's a
patch in `g900/`. Figures below name the run that made them; the runs are in
`runs/`, and `runs/signoff.csv` holds the recorded figures of release 1.0
(run 25, equal in run 28) and release 1.1 (run 29). The table gives release 1.0; the others are in
their own sections.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C) | 1.25 ns, no negative slack | setup +9.3 ps at SS, hold +8.0 ps at FF, extracted, met | run 23, `signoff` slack |
| probe latency, one matching row | at most 15 cycles | 13 | run 23, bench `latency` |
| each further chain link | at most 9 cycles | 7 | run 23, bench `latency` |
| throughput, uniform keys, full table | at most 2.0 cycles an operation | 1.156 | run 23, bench `workload` |
| size | about 50,000 cells | 49,185 after synthesis, 55,163 placed cells in the final database | run 23, `signoff` size and placement |
| outline | 2:1 rectangle, at most 41,110 um2 | die 286.74 x 143.37 um (41,110 um2) | run 23, `signoff` goals |
| utilization | 52% at the floorplan | 51.9% at the floorplan (run 3), 58.7% in the final database | run 23, `signoff` placement |
| slew and capacitance | at most 0.32 ns and 23.04 fF | 0.2916 ns and 15.53 fF at worst, 0 pins over; a buffer before every port | run 23, `signoff` electrical |
| SLVT share | at most 32% of cells | 6.72% of 55,163 cells | run 23, `make -C tests vt-mix` |
| scan | 16 chains, no clock mixed | 783 bits through every chain | run 23, `make -C tests scan-shift` |
| core clock insertion delay | at most 350 ps at SS | 276.4 to 309.5 ps (extracted), met | run 23, `make clock-check` |
| core clock skew | at most 80 ps at SS | 33.1 ps (extracted) | run 23, `make clock-check` |
| clock slew at every clock pin | 60 ps at TT | 39.5 ps at most, met | run 23, `signoff` clocks |
| line and branch coverage | 90% | 99.7% and 99.7% | run 23, `signoff` coverage |
| mutants | 85% of all, 70% in control | 28 of 30, 16 of 20 | run 23, `signoff` mutants |
| static IR drop | at most 3% per rail | 1.79% VDD, 1.70% VSS | run 23, `signoff` ir |
| DRC, LVS | clean | 0 markers in 186 sampled windows of 435; LVS clean, 0 of 56,679 nets open | run 23, `signoff` drc (with `--seed` draws) and lvs |
| views | models equal to the block's timing | every port edge within 3 ps of the block at SS, TT and FF, at most 1.11 ps apart | run 23, `make views-check` |
| power | no target | 96.08 mW on the workload at TT | run 23, `signoff` power |

### Closed and open

Closed for release 1.0 since run 18 (run record "Run 23"):

- The clock tree leaves out two stages that stood within 21 um of the next
  and builds its gates in SLVT: insertion at SS fell from 310.4 to 342.4 ps to
  276.4 to 309.5 ps, and clock slew at TT from 57.0 to 39.5 ps.
- The repair stages keep 20% of margin on slew and capacitance: the worst pin
  is at 0.2916 ns against 0.32 ns, and the metal ECO stage found no pin over.
- The scan re-stitch keeps the port buffers, so every port has one, and the
  views match the block's timing at the `scan_out` ports too.
- The ECO stage reads the SDC after the SPEF, estimates the nets that repair
  changes, and stops when its repair changes nothing while setup is below zero
  (`make eco-check-bad`).
- Two clean builds gave bit-for-bit equal databases: runs 23 and 25 from
  `4_3_dplace.odb` to `6_final.odb`.

Closed for release 1.1 (run records "Runs 24 and 25", "Run 28", "Run 29"):

- Release 1.1 is signed off, built by script on release 1.0's database, with
  no start cell moved and every target of the ECO met.
- The initialize command waits until every earlier result beat has left
  (`init_drain`), and the ECO was laid out again with that mend (run 28).
- Sign-off in mode `shift` times the `SI` pins of all 10,434 scan flops,
  where release 1.0's shift constraints time 2,350 of them on the same
  database, and `scan_en` into every clock gate's test enable (run 29).
- CI runs coverage and mutants on release 1.1's configuration, and the
  four-state reset and core reset stepping checks on its sources.
- The ECO's trials found four faults in their own scripts, each fixed before
  run 25: renamed counter flops, copied reset gates beside the port buffers,
  new nets left without wires by an incremental global route, and repair
  stopped by dont-touch start cells.

Open:

- Release 1.0's setup at SS passes by 9.3 ps, 0.7% of the period; release
  1.1's by 5.5 ps (run 29).
- DRC is sampled. On release 1.0's GDS, 249 of the die's 435 windows have not
  been checked; sign-off's draw and five seeded draws covered 186, all clean.
  On release 1.1's GDS of run 28, the sign-off draw and seeds 1 to 5 drew 87
  windows each, all clean (run 29); how many distinct windows they cover, and
  which of those hold ECO cells, was not counted for this layout. On run
  25's layout the same six draws covered 183 windows.
- The route retry (`make route-retry-bad`) met a real DRT-1231 in three ECO
  trials (run 24a to 24c) and destroyed the named net's wires each time, but
  each trial was stopped during the second route. The first retried route
  seen to finish was the grade's metal ECO stage in run 27, which then stood
  at 27 other violations.
- The `core_clk` trunk takes 216.3 ps to its tap buffer against the plan's
  150 ps share; the whole insertion is within its limit.
- Release 1.1's longest scan chain is 715 flops against 683, so a shift takes
  4.7% longer (plan, section Release 1.1 ECO).

## Release 1.0

Release 1.0 is commit 104c6e5, run 23's layout, with the views above. Its
runs are in the run record "Run 23": `make signoff` and `signoff run
signoff/hje.toml --release` from a clean checkout at commit 65df8da, both
SIGNOFF PASS, and the same two runs from a clean checkout of 104c6e5. Every
later commit leaves release 1.0's stage inputs unchanged, so `make signoff`
on a later checkout builds the same database. Built from an empty folder on
run 23's machine (15 cores, the pinned thread counts), it took about 2 h 36
min to GDS and 35 minutes more for the views, sign-off and own checks. These
times hold for that machine only: another machine took 5 h 29 min for the
same clean `make signoff` of commit f36939c, with 4,343 s in detailed routing
and 5,963 s in the ECO stage, and gave the same figures. Every figure in the
table above is the release's. What the release does not cover is listed under
"Open" above, and two faults of release 1.0 are mended only in release 1.1
and the grade, since its RTL and stage inputs are frozen:

- The initialize command starts clearing the table while up to five result
  beats of earlier operations still wait on `res_*` with `res_tready` at 0:
  `op_tready` rises and `CONTROL` reads 0 before those beats have left
  (Jigsaw-HJE interface, section Initialize command). The beats leave later
  with their values from before the command.
- Its shift mode (`constraints/hje_shift.sdc`) holds `scan_en` at 1 on the
  port, and with it every clock gate's test enable, so OpenSTA passes no
  rising edge through the gates. Sign-off in mode `shift` therefore times the
  `SI` pins of 2,348 of the 10,400 scan flops (run 28, `make shift-paths` on
  the final database); the others are timed only by their `SI` checks in
  mode `func`.

## Release 1.1

Release 1.1 is release 1.0 with `MISS_COUNT` at ring address 0x15 and `ID`
reading 0x484A4502 (Jigsaw-HJE interface, section Registers). It is a
functional ECO on release 1.0's final database: `make eco` applies the RTL and
testbench patches in `eco/` to a copy of the sources, synthesizes the copy
with release 1.0's settings and runs the ECO stages (`eco/2_patch.tcl`,
`eco/3_route.tcl`, then release 1.0's final stage) into `build/hje_eco`. Its
configuration is `signoff/hje_eco.toml`, with the same limits, a `[frozen]`
table against release 1.0's database and the ECO's own targets (plan, section
Release 1.1 ECO). Its views are in `views/eco`, written from run 28's ECO
database. The picture `runs/hje_eco.png` shows run 28's placement with the
cells that the patch added highlighted, most of them in the registers unit
at the south-east corner.

The patch also mends the initialize command: the drain moves to the clear
only once the result egress is empty, so `op_tready` stays 0 and `CONTROL`
reads 1 until every earlier result beat has left (testbench run
`init_drain`, from `eco/tb_init.patch`).

Its shift constraints (`constraints/hje_eco_shift.sdc`) hold `scan_en` at
the scan flops' `SE` pins, so that every scan flop is timed in mode `shift`,
and `scan_en` is timed into every clock gate's test enable. In `shift` the
tester drives both clock ports with its shift clock, and no path between the
clocks carries data while it shifts, so the two clocks are timed as related,
in one 10 ns period, without the 1.25 ns bound of the register handshake
(Jigsaw-HJE integration notes, section Test).

Release 1.1 is signed off: run 28 laid the mended ECO out on run 28's release
1.0 database, and run 29 signed that layout off with these constraints,
"SIGNOFF PASS hje-eco: 30 passed" and, with `--release`, "31 passed" (run
record "Run 29"). Every row below is of that layout.

| target | specification or aim | measured | run, check |
| --- | --- | --- | --- |
| initialize command | waits for every earlier result beat | `init_drain` passes, on the RTL and on the final netlist; it fails in each of its ten cases on the RTL before the mend | run 29, `signoff` bench and gatesim; run 28's sources |
| cells added by the ECO | at most 1,230, twice the plan's estimate | 645 (234 removed, 56 resized) | run 29, `signoff` frozen and goals |
| start cells moved | 0 | 0 | run 29, `signoff` frozen |
| nets rerouted | at most 2,530, the trial's figure and 10% | 2,295 | run 29, `signoff` frozen |
| placement, pins, outline, clock tree of release 1.0 | unchanged but for the listed cells and sinks | unchanged | run 29, `signoff` frozen |
| core clock at SS | 1.25 ns, no negative slack | setup +5.5 ps at SS, hold +11.6 ps at FF, extracted, met | run 29, `signoff` slack |
| shift | 10 ns, every scan flop timed | setup +5.28 ns at SS, hold +11.6 ps at FF; the `SI` pins of all 10,434 scan flops timed | run 29, `signoff` slack and `make shift-paths` |
| probe latency, chain link, throughput | 15 and 9 cycles, 2.0 cycles an operation | 13, 7, 1.156 | run 29, bench |
| core clock insertion and skew | at most 350 ps and 80 ps at SS | 277.3 to 309.9 ps, 32.6 ps (release 1.0: 276.4 to 309.5 ps, 33.1 ps) | run 28, `make eco-clock-check` |
| clock slew | 60 ps | 39.5 ps at most | run 29, `signoff` clocks |
| slew and capacitance | at most 0.32 ns and 23.04 fF | 0 pins over; 0.3186 ns and 15.54 fF at worst | run 29, `signoff` electrical |
| SLVT share | at most 32% of cells | 6.79% of 55,574 cells | run 28, `make eco-own-checks` |
| scan | 16 chains, no clock mixed | 815 bits through every chain; chains 4, 7 and 14 at 684, 683 and 715 flops | run 28, `make eco-own-checks` |
| line and branch coverage | 90% | 99.72% and 99.71% | run 29, `signoff` coverage |
| mutants | 85% of all, 70% in control | 29 of 30, 16 of 20 | run 29, `signoff` mutants |
| equivalence | the patched RTL's netlist | 10,438 of 10,438 registers, every output | run 29, `signoff` equiv |
| static IR drop | at most 3% per rail | 1.78% VDD, 1.70% VSS | run 29, `signoff` ir |
| DRC, LVS | clean | 0 markers outside the rules that stock blocks break, in sign-off's draw and five seeded draws of 87 of the 435 windows each; LVS clean, 0 of 57,090 nets open | run 29, `signoff` drc (with `--seed` 1 to 5) and lvs |
| views | models equal to the block's timing | every port edge within 3 ps at SS, TT and FF | run 29, `make eco-views-check` |
| power | no target | 95.94 mW on the workload at TT | run 29, `signoff` power |

The own checks, the clock check and the views check's bad case ran on the
same database in run 28 and were not run again, since the layout is the
same.

From a clean checkout, `make signoff` took 2 h 3 min to release 1.0's GDS and
1 h 39 min more for release 1.0's views, sign-off and own checks, the ECO
(45 min), and the ECO's views, sign-off and own checks, on run 25's machine.

## Release 2.0

Release 2.0 is the 900 MHz grade of release 1.1: `core_clk` at 1.111 ns at SS,
with release 1.1's function, registers (`ID` reads 0x484A4502), outline and
pins (plan, section 900 MHz grade). Its RTL is release 1.1's with
`g900/rtl.patch`, which changes two enables: the lane gate opens on any request
of its lane, and the ingress main entry loads whenever it is free. It is built
from synthesis by the release's stage scripts with the settings in
`g900/settings.mk`, into `build/hje_900` (`make g900-gds`). Synthesis maps with
the flow scripts' speed script for ABC, the global route stage ends with a
second, full global route, and the metal ECO stage (`g900/6_2_metal.tcl`)
retries a route that stalls on violations. Its configuration is
`signoff/hje_900.toml`, which includes the locked
`signoff/hje_900.limits.toml` and holds the ports, pins, pin order and outline
to release 1.1's final database (`[frozen]`). The top level changes the clock
period and takes the grade's scan data (Jigsaw-HJE integration notes, section
Release 2.0).

The grade is not signed off. Run 28 built it from synthesis with release
1.1's mend of the initialize command: its routed database meets setup and
hold after the ECO stage on the flow's extraction, +8.8 ps at SS and +7.3 ps
at FF. Its metal ECO stage then stood at 27 routing violations, and again
after a retry that destroyed every signal wire and routed the block again on
the same guides, with the same 27 markers in the same places (run record
"Run 28"). Run 27's third grade had stood at 27 other violations in the
same stage. No final database, GDS or views of the grade exist yet, so
sign-off and the own checks on its layout have not run.

| target | specification | measured | run, check |
| --- | --- | --- | --- |
| core clock at SS | 1.111 ns, no negative slack | setup +8.8 ps, hold +7.3 ps after the ECO stage (the flow's extraction, not sign-off) | run 28, `6_2_eco` log |
| probe latency, chain link, throughput | 15 and 9 cycles, 2.0 cycles an operation | 13, 7, 1.167 | bench at commit 4372a78 |
| line and branch coverage | 90% | 99.72% and 99.70% | `signoff --only coverage` at 4372a78 |
| mutants | 85% of all, 70% in control | 29 of 30, 16 of 20 | `signoff --only mutants` at 4372a78 |
| function at the ports | release 1.1's | every output equal in every cycle of 110,000 core cycles of random traffic with resets | run 28, `make -C tests grade-equal` at d2698ba |
| core reset against a pending ring read | fails within the interface's window | every core cycle of the crossing hit at lags 1 to 3, 66 steps a lag | `make -C tests reset-step DESIGN_JSON=g900/design.json` at 4372a78 |
| size | about 50,000 cells | 47,648 after synthesis | run 28, synthesis |
| outline and pins | release 1.1's | not yet checked (`[frozen]`) | |

Where each check runs: `make ci` runs the grade's lock, design, bench and
mutants, its flow through detailed placement and `signoff --early` on that
database. `make signoff` runs the rest: the grade's flow to GDS, its views,
`signoff` on its configuration, the own checks on its database
(`make g900-own-checks`, with `grade-equal`) and the views check.

Open for the grade:

- Sign-off of the final database, with the views in `views/g900`, which are
  not committed yet, and the own checks on it.
- The metal ECO stage does not end clean on the grade: 27 violations on M2
  to M6 stood in run 27 after the nets on both sides were routed afresh, and
  27 others in run 28 after every signal net was routed again on the same
  guides. Its retry now routes the block globally from scratch first.
- The global router's two estimates after repair differed by 108 and 134 ps
  in opposite directions on two grades, so neither is a good guide to the
  detailed route.

## Views

`make views` writes the hand-off views of the final database into
`build/hje/views`, and `make signoff` builds them before sign-off. The abstract
and the timing models are also committed in `views/`, and sign-off holds them
to the ones just built. The integration notes give the
pins, clocks, budgets, resets, scan chains and power that the top level needs.

| view | file | committed |
| --- | --- | --- |
| abstract | `hje.lef` | yes |
| timing, mode `func`, SS, TT and FF | `hje_ss.lib`, `hje_tt.lib`, `hje_ff.lib` | yes |
| layout, SRAMs as black boxes | `hje.gds` | no |
| netlist without and with supply pins | `hje.v`, `hje_pg.v` | no |
| parasitics at each corner | `hje_ss.spef`, `hje_tt.spef`, `hje_ff.spef` | no |
| constraints of each mode | `hje_func.sdc`, `hje_shift.sdc` | no |

`make views-check` reads the abstract and each model around one instance of
the block and holds every port's slack to the block's own at the same corner,
within 3 ps. `make views-check-bad` shows two spoiled models failing it.
`make pin-table` writes the pin table of the integration notes.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model, top-level testbench, SRAM and clock-gate simulation models |
| `model/` | Murphi models of the ordering rules (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per flow stage, settings by stage, checks, views and generated tables |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `eco/` | release 1.1: the RTL and testbench patches, the cone copy, the ECO stages and their make rules |
| `g900/` | release 2.0, the 900 MHz grade: its RTL patch, settings, global route addition, endpoint report and make rules |
| `tests/` | the project's own checks and the bad inputs that show them failing |
| `views/` | the committed abstract and timing models, generated by `make views`, release 1.1's in `views/eco`, and the grade's to go in `views/g900` |
| `doc/` | specification, plan, integration notes, bus plan, design review, verification |
| `runs/` | table of runs, a record of each run that decided something, the sign-off record and the layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
the block, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

The kit ships no simulation model of the clock gates `ICGx1_ASAP7_75t_L`,
`ICGx8DC_ASAP7_75t_L` and `ICGx8DC_ASAP7_75t_SL`, so `tb/models/` holds
behavioural ones, named to `signoff` under `[sim]`. Icarus Verilog 13 cannot
read several SystemVerilog forms of the RTL, so the four-state reset check
simulates the RTL as elaborated by Yosys's `read_slang`, with no
optimization, rather than the source files.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command (`scripts/ci.sh`; `.ci/run` installs the tools first). From the sources, at once: `signoff` lock, design, bench, coverage and mutants on release 1.0 and on release 1.1, and lock, design, bench and mutants on the 900 MHz grade; the four-state reset and core reset stepping checks on the sources of both releases, with their bad cases on release 1.0's. Beside them, release 1.0 and the grade through detailed placement. Once a database is placed: `signoff --early` on it; for release 1.0 also the flow's checks with their bad case, the route retry's bad case, scan shift and the Vt mix with their bad cases, and the cone copy's bad inputs. The function checks run at nice 10 beside the flows, which set CI's time: 1,011 and 1,092 s in two runs from clean clones on the build machine, within the 20-minute aim (run record "CI time") |
| `make place` | synthesis, floorplan, scan swap, power grid, placement, scan stitching by location, repair |
| `make gds` | clock tree (with the scan chains stitched again in clock-tree order and the test-enable trees), global and detailed routing, the ECO stage on the routed database, the metal ECO stage, the swap stage, final database and netlist, GDS |
| `make signoff` | release 1.0 and the 900 MHz grade to GDS side by side, release 1.0's views, then `signoff` in full and the project's own checks (clock check, ECO stage's repair check, scan shift, four-state reset, core reset stepping, Vt mix, views check, each with its bad case); then release 1.1's ECO, its views, `signoff` on its configuration and the same own checks on its database; then the grade's views, `signoff` on its configuration, the same own checks and `grade-equal` |
| `make eco` | release 1.1: patched sources (`make eco-source`), their synthesis, the cone copy, the patch and route stages, final database and GDS in `build/hje_eco` |
| `make eco-views`, `eco-clock-check`, `eco-own-checks`, `eco-views-check` | release 1.0's targets on the ECO's database |
| `make eco-frozen` | the `[frozen]` table of the ECO's configuration, `signoff/hje_eco.frozen.toml`, from the patch stage's reports |
| `make eco-picture` | the ECO's cells on the final placement, `build/hje_eco/hje_eco.png` |
| `make g900-TARGET` | any target of the flow for the 900 MHz grade in `build/hje_900`, from freshly patched sources (`make g900-source`): `g900-place`, `g900-gds`, `g900-views`, `g900-clock-check`, `g900-views-check` |
| `make g900-own-checks` | the own checks on the grade's final database and sources, and `grade-equal`, which holds the grade's RTL to release 1.1's at every port |
| `make g900-endpoints` | every setup endpoint of release 1.1's final database below 0 ps at 1.111 ns, by unit and by stream port |
| `make views` | the hand-off views from the final database |
| `make bus-plan` | the bus plan table, `doc/bus_plan.rst`, from the final database |
| `make pin-table` | the pin table, `doc/pins.rst`, from the final database |
| `make shift-paths` | the scan flops whose `SI` pin is timed in mode `shift`, under release 1.0's and release 1.1's shift constraints (`SHIFT_DB`, the final database by default) |
| `make clock-check` | insertion delay and skew of `core_clk` on the final database with its extracted parasitics |
| `make scan-report` | each scan hop with its clock leaves, arrivals and hold buffers |
| `make picture-route` | the routed layout picture, `build/hje/hje_routed.png` |
| `make sources` | the pads of the drop analysis, `signoff/hje.sources.toml`, from the power grid |
| `make report` | placed timing, area and cell counts |
| `make model` | the Murphi models (outside CI) |

Stages are skipped when the digest of their inputs and settings matches the
one stored beside their output, so `make signoff` on a build folder that
already holds the stages of the same inputs runs only the views and the
checks. Routing stages run at seven threads and the others at four, and the
thread count is part of every digest, so a target that reaches the final
database through make (`make clock-check`, `make bus-plan`) rebuilds the
stages when it is given another `THREADS`.
