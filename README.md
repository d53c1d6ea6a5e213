# Jigsaw-HJE

Jigsaw-HJE is the hash join engine of a database offload accelerator. It keeps
a chained hash table of 2,048 rows in 2,048 buckets and serves insert, delete
and probe operations from a 128-bit AXI4-Stream, with results on a second
stream and a register ring on its own clock. The block is built flat in ASAP7
(level `hje`) at 800 MHz from SystemVerilog to GDS with the project's own
Yosys and OpenROAD scripts, around 16 SRAM macros.

<img src="runs/hje_routed.png" alt="routed layout" width="480">

## Status

The block is not signed off at this commit. Run 18 is a clean rebuild of
commit cb5f737 from a fresh clone (flow of that commit, every stage from an
empty build folder at the pinned thread counts), and every later commit
leaves its stage inputs unchanged. Its sign-off,
`signoff run signoff/hje.toml --record`, ended "SIGNOFF FAIL hje (not signed
off): 27 passed; failed: electrical". With that miss in `signoff/pending`,
the same database reads "SIGNOFF OPEN hje (not signed off): 28 passed; open: electrical" (`signoff run signoff/hje.toml -j 8` at commit 505848e). Nothing is signed off while that row stands. The RTL is frozen at commit 90344f0.

Run 14, the previous signed-off database, was chained from earlier runs, and
a clean rebuild of its flow did not repeat it (run record "Clean rebuilds").
Figures below name the run that made them; the runs are in `runs/`, and
`runs/signoff.csv` holds run 18's recorded figures.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C) | 1.25 ns, no negative slack | setup +13.5 ps at SS, hold +8.2 ps at FF, extracted, met | run 18, `signoff` slack |
| probe latency, one matching row | at most 15 cycles | 13 | run 18, bench `latency` |
| each further chain link | at most 9 cycles | 7 | run 18, bench `latency` |
| throughput, uniform keys, full table | at most 2.0 cycles an operation | 1.156 | run 18, bench `workload` |
| size | about 50,000 cells | 49,185 after synthesis, 55,571 placed cells in the final database | run 18, `signoff` size and placement |
| outline | 2:1 rectangle, at most 41,110 um2 | die 286.74 x 143.37 um (41,110 um2) | run 18, `signoff` goals |
| utilization | 52% at the floorplan | 51.9% at the floorplan (run 3), 58.9% in the final database | run 18, `signoff` placement |
| slew and capacitance | at most 0.32 ns and 23.04 fF | 1 pin over at SS, 0.3245 ns; 16 `scan_out` ports without a port buffer; **not met** | run 18, `signoff` electrical |
| SLVT share | at most 32% of cells | 7.36% of 55,571 cells | run 18, `make -C tests vt-mix` |
| scan | 16 chains, no clock mixed | 783 bits through every chain (682 or 683 flops, 161 on the `ring_clk` chain) | run 18, `make -C tests scan-shift` |
| core clock insertion delay | at most 350 ps at SS | 310.4 to 342.4 ps (extracted), met | run 18, `make clock-check` |
| core clock skew | at most 80 ps at SS | 32.0 ps (extracted) | run 18, `make clock-check` |
| clock slew at every clock pin | 60 ps at TT | 57.0 ps at most, met | run 18, `signoff` clocks |
| line and branch coverage | 90% | 99.7% and 99.7% | run 18, `signoff` coverage |
| mutants | 85% of all, 70% in control | 28 of 30, 16 of 20 | run 18, `signoff` mutants |
| static IR drop | at most 3% per rail | 1.95% VDD, 2.23% VSS | run 18, `signoff` ir |
| DRC, LVS | clean | 0 markers in the sampled windows (155); LVS clean, 0 of 57,086 nets open | run 18, `signoff` drc and lvs |
| views | models equal to the block's timing | inputs equal, outputs within 3 ps but for the 16 `scan_out` ports, up to 5.4 ps apart at SS; **not met** | run 18, `make views-check` |
| power | no target | 96.85 mW on the workload at TT | run 18, `signoff` power |

### Closed and open

Closed since run 14:

- The clock-tree stage took its macros in the order of their object handles,
  so a clean rebuild of run 14's flow gave another tree (run 15). It now takes
  them by name, and two clean builds of the same commit give identical
  databases.
- The scan chains are stitched again in clock-tree order in the clock-tree
  stage. At global route that removed 5,960 of 6,219 hold buffers on scan
  paths (run 17), and run 18's final database has 9,295 um2 of cells against
  run 14's 9,818.
- Mutant 22 (`core_reset.scan_mode` stuck at 0) is caught by the bench run
  `reset_scan`, against the interface's statement of each reset in scan mode.
- The return stations are placed for timing, as the plan now says, because the
  bank side of their path has more than 800 ps of slack and the station side
  as little as 309 ps (run 19).
- The hand-off views, their check and the pin table are built from the final
  database.

Open, each with its run record:

- Electrical (in `signoff/pending`): one pin at 0.3245 ns of slew at SS, and
  16 `scan_out` ports without a buffer, since the re-stitch removes the
  buffers that the stitch after placement put before the ports.
- `make views-check` fails on those 16 ports: their model arcs are up to
  5.4 ps from the block's timing at SS, against 3 ps.
- The metal ECO stage stopped at DRT-1231 (a clock gate's SE pin without an
  access point) in run 16; run 18 did not meet it (run record "Clean
  rebuilds").
- Clock margin: run 20's change (two stages fewer, SLVT gates at the tree)
  reads the latest register 40 to 47 ps earlier at global route, but is kept
  as a patch in `runs/` until it is routed (run record "Runs 20 and 22").
- The ECO stage's blind spot (new nets without parasitics) and a repair slew
  margin of 20% are kept as a patch in `runs/` with their bad case (run
  record "Run 21").
- DRC has been run on 155 of the die's 435 windows of run 18's GDS.
- Release 1.0 is not made.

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
| `runs/` | table of runs, a record of each run that decided something, and the patches of trials that are not yet in the flow |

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
| `make ci` | the test command: lock, design, bench and mutants in `signoff`, the flow through detailed placement with its checks, `signoff --early` on the placed database, and the project's own checks on it |
| `make place` | synthesis, floorplan, scan swap, power grid, placement, scan stitching by location, repair |
| `make gds` | clock tree (with the scan chains stitched again in clock-tree order and the test-enable trees), global and detailed routing, the ECO stage on the routed database, the metal ECO stage, the swap stage, final database and netlist, GDS |
| `make signoff` | everything to GDS, the views, then `signoff` in full and the project's own checks (clock check, scan shift, four-state reset, Vt mix, views check, each with its bad case) |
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
