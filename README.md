# Jigsaw-HJE

Jigsaw-HJE is the hash join engine of a database offload accelerator. It keeps
a chained hash table of 2,048 rows in 2,048 buckets and serves insert, delete
and probe operations from a 128-bit AXI4-Stream, with results on a second
stream and a register ring on its own clock. The block is built flat in ASAP7
(level `hje`) at 800 MHz from SystemVerilog to GDS with the project's own
Yosys and OpenROAD scripts, around 16 SRAM macros.

![placed layout](runs/hje_placed.png)

## Status

The block is signed off: run 14 ended "SIGNOFF PASS hje: 28 passed" in
`signoff run signoff/hje.toml --record`, with an empty pending list. The RTL is
frozen at commit 90344f0. Run 14 is run 13b's routed database (the settings of
commit c467f1f) taken through the metal ECO stage, the swap stage with SLVT
clock gates and the final stages of commit 50c4561. Figures below name the run
that made them; the runs are in `runs/`, and `runs/signoff.csv` holds run 14's
recorded figures.

![routed layout](runs/hje_routed.png)

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C) | 1.25 ns, no negative slack | setup +16.8 ps at SS, hold +7.5 ps at FF, extracted, met | run 14, `signoff` slack |
| probe latency, one matching row | at most 15 cycles | 13 | bench `latency` |
| each further chain link | at most 9 cycles | 7 | bench `latency` |
| throughput, uniform keys, full table | at most 2.0 cycles an operation | 1.156 | bench `workload` |
| size | about 50,000 cells | 49,185 after synthesis, 62,391 standard cells in the final netlist | run 14 |
| utilization at the floorplan | 52% | 51.9% | run 3 |
| outline | 2:1 rectangle | die 286.74 x 143.37 um (41,110 um2) | run 3 |
| SLVT share | at most 32% of cells | 6.8% | run 14, `make -C tests vt-mix` |
| scan | 16 chains, no clock mixed | 783 bits through every chain of the final netlist | run 14, `make -C tests scan-shift` |
| core clock insertion delay | at most 350 ps at SS | 312.4 to 349.0 ps (extracted), met | run 14, `make clock-check` |
| core clock skew | at most 80 ps at SS | 36.7 ps (extracted) | run 14, `make clock-check` |
| clock slew at every clock pin | 60 ps at TT | 59.4 ps at most, met | run 14, `signoff` clocks |
| line and branch coverage | 90% | 99.7% and 99.4% | run 14, `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | run 14, `signoff` mutants |
| static IR drop | at most 3% per rail | 1.94% VDD, 2.42% VSS | run 14, `signoff` ir |
| DRC, LVS | clean | 0 markers in the sampled windows; LVS clean | run 14, `signoff` drc and lvs |
| power | no target | 97.2 mW on the workload at TT | run 14, `signoff` power |

Open items would stand in `signoff/pending`, which is empty since run 14.
What is thin or not yet done is listed in run record "Run 14", section Left open.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model, top-level testbench, SRAM and clock-gate simulation models |
| `model/` | Murphi models of the ordering rules (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per flow stage, settings by stage, floorplan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tests/` | the project's own checks and the bad inputs that show them failing |
| `doc/` | specification, plan, design review, model results |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
the block, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

The kit ships no simulation model of the LVT clock gates `ICGx1_ASAP7_75t_L` and
`ICGx8DC_ASAP7_75t_L`, so `tb/models/` holds behavioural ones, named to
`signoff` under `[sim]`. Icarus
Verilog 13 cannot read several SystemVerilog forms of the RTL, so the
four-state reset check simulates the RTL as elaborated by Yosys's
`read_slang`, with no optimization, rather than the source files.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench and mutants in `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan swap, power grid, placement, scan stitching, repair |
| `make gds` | clock tree with the test-enable trees, global and detailed routing, the ECO stage on the routed database (swaps to SLVT for setup, setup, test-enable and hold repair with a second detailed route, swaps again on its extraction), the metal ECO stage (slew repair of single nets and V1 keep-outs around the clock gates' cuts, routing only the nets it touches), the swap stage (clock gates to SLVT, threshold-voltage swaps for setup, slew and hold, no new wires), final database and netlist, GDS |
| `make signoff` | everything to GDS, then `signoff` in full and the project's own checks |
| `make bus-plan` | the bus plan table, `doc/bus_plan.rst`, from the final database |
| `make clock-check` | insertion delay and skew of `core_clk` on the final database with its extracted parasitics |
| `make picture-route` | the routed layout picture, `build/hje/hje_routed.png` |
| `make sources` | the pads of the drop analysis, `signoff/hje.sources.toml`, from the power grid |
| `make report` | placed timing, area and cell counts |
| `make model` | the Murphi models (outside CI) |
