# Jigsaw-HJE

Jigsaw-HJE is the hash join engine of a database offload accelerator. It keeps
a chained hash table of 2,048 rows in 2,048 buckets and serves insert, delete
and probe operations from a 128-bit AXI4-Stream, with results on a second
stream and a register ring on its own clock. The block is built flat in ASAP7
(level `hje`) at 800 MHz from SystemVerilog to GDS with the project's own
Yosys and OpenROAD scripts, around 16 SRAM macros.

<img src="runs/hje_routed.png" alt="routed layout" width="480">

## Status

The block is signed off. On run 23's database at commit 65df8da, `make
signoff` from a clean checkout ended "SIGNOFF PASS hje: 29 passed; not
applicable: lock, frozen, antenna, levels, faults" with every own check
passing ("signoff: 8 passed, 0 failed"), and `signoff run signoff/hje.toml
--release` ended "SIGNOFF PASS hje: 29 passed". `signoff/pending` is empty.

Run 23 is a clean rebuild from a fresh clone (every stage from an empty build
folder, `env -i` with an empty home, four threads and seven for routing) of
the flow that commit 1e97c78 holds; every later commit leaves the stage inputs
unchanged (run record "Run 23"). The RTL is frozen at commit 90344f0. Figures
below name the run that made them; the runs are in `runs/`, and
`runs/signoff.csv` holds run 23's recorded figures.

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

Closed since run 18 (run record "Run 23"):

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
- An ECO's detailed route that stops at DRT-1231 destroys the wires of the
  named pins' nets and routes again (`make route-retry-bad`). Run 23's routes
  did not stop there, so the retry has only been run with a stand-in router.
- Two clean builds of the same commit gave bit-for-bit equal databases up to
  global route.

Open:

- Setup at SS passes by 9.3 ps, 0.7% of the period (run 18: 13.5 ps).
- 249 of the die's 435 DRC windows have not been checked on run 23's GDS;
  sign-off's draw and five seeded draws covered 186, all clean.
- The route retry has run only against a stand-in router.
- The `core_clk` trunk takes 216.3 ps to its tap buffer against the plan's
  150 ps share; the whole insertion is within its limit.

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
"Open" above.

## Views

`make views` writes the hand-off views of the final database into
`build/hje/views`, and `make signoff` builds them before sign-off. The abstract
and the timing models are also committed in `views/`, and sign-off holds them
to the ones just built. The integration notes (doc/integration.rst) give the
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
| `tests/` | the project's own checks and the bad inputs that show them failing |
| `views/` | the committed abstract and timing models, generated by `make views` |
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
| `make ci` | the test command: lock, design, bench and mutants in `signoff`, the flow through detailed placement with its checks and the route retry's bad case, `signoff --early` on the placed database, and the project's own checks on it |
| `make place` | synthesis, floorplan, scan swap, power grid, placement, scan stitching by location, repair |
| `make gds` | clock tree (with the scan chains stitched again in clock-tree order and the test-enable trees), global and detailed routing, the ECO stage on the routed database, the metal ECO stage, the swap stage, final database and netlist, GDS |
| `make signoff` | everything to GDS, the views, then `signoff` in full and the project's own checks (clock check, ECO stage's repair check, scan shift, four-state reset, Vt mix, views check, each with its bad case) |
| `make views` | the hand-off views from the final database |
| `make bus-plan` | the bus plan table, `doc/bus_plan.rst`, from the final database |
| `make pin-table` | the pin table, `doc/pins.rst`, from the final database |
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
