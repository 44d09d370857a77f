# Corncrake-SIF

Corncrake-SIF is the circular-SAS backprojection image former of a seabed
target-classification sonar processor. It takes range-compressed echo windows
on a 128-bit AXI4-Stream, backprojects every ping onto a 32 x 32-pixel image
with four identical lanes of one pixel-ping update a cycle, and streams the
finished images out on a 32-bit AXI4-Stream. It is built in IHP SG13G2 at
115 MHz as two hardened levels: `sif_lane` (four instances) and the top `sif`
with the distributor, combiner, two image SRAMs, configuration ring and memory
BIST. The design holds 18 SRAM macros.

![The routed top, sif: west strip, four lanes, east strip with the two image SRAMs](runs/sif_layout.png)

The design is **not signed off**. Both levels have a filled GDS. The lane's
whole sign-off run after its hold and load ECO leaves two open items, and the top's first whole run was
stopped by the machine's memory limit while DRC and LVS ran, after timing, IR
and the function checks had been judged. Every open item is listed in
`signoff/pending` with its figure.

The RTL is frozen at commit 74f348c. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline is held
with it: the lane is 1,440.00 x 1,402.38 um (2,019,427 um², core 1,431.36 x
1,394.82 um), which at 54% utilization leaves 475,500 um² for standard cells
beside its four macros, and the top is 7,041.60 x 1,587.60 um (11,179,244 um²).
The derivation is in the specification's physical design section.

## Targets and results

Lane figures are from `signoff run signoff/sif_lane.toml --record` on the ECO
database of commit 52bc6ea (record in `runs/sif_lane_eco.rst`), except the lane's insertion, spread,
decap and spare figures, which come from its run at 0d694e9 before the ECO, top figures from
`signoff run signoff/sif.toml` on the top of commit 50081d3 with the RTL of
74f348c (record in `runs/sif_first_pass.rst`), except where a stage is named.

| target | specification | lane | top |
|---|---|---|---|
| clock | 115 MHz (8.695 ns), ring 25 MHz | setup +0.134 ns slow | setup -0.437 ns slow, 3 endpoints on the image read path (open) |
| hold | 50 ps uncertainty, slow and fast | +0.004 ns fast, +0.185 ns slow | -0.042 ns fast, 6 endpoints at image 1's BIST pins (open) |
| throughput | a full ping in at most 272 cycles | 272 cycles (`FIGURE ping_cycles`, workload run) | |
| insertion delay | at most 3.0 ns in a lane, 5.1 ns from the block clock pin | 2.048 ns | about 3.7 ns at global route (estimate; flat check not run) |
| skew | at most 0.7 ns | 0.333 ns | flat spread not measured |
| utilization | lanes at 54% | 55.2% in 1,440 x 1,402.38 um | |
| channels | at most 40 um | | 39.84 um, die 7,041.60 x 1,587.60 um |
| IR drop | 0.8% per level at the workload power | VDD 0.08%, VSS 0.07% | VDD 0.18%, VSS 0.28% |
| decap | at least 3% of row area | 24.4% | 29.98% |
| spares | at least 1.5% of cell area, every flop within 150 um | 2.04%, 137 um | 3.32%, 120.7 um |
| DRC, LVS, antennas | none | DRC 1 (TM2.c density, judged at the top), LVS clean, antennas 0; 2 SRAM read pins at 70 fF against 64 fF (open) | router clean; DRC and LVS not judged (run stopped) |
| BIST | March C- on all 18 macros, passes on the final netlist | gate simulation passes on the synthesized lane | gate simulation passes; final-netlist BIST to be rerun after the scan fix |
| cells | about 18,000 a lane, 12,500 at the top | 30,169 placed instances (`PHASE_ENTRIES` 256) | 17,890 placed instances |

## Tools

The project needs the installed `signoff` command (the project's sign-off,
configured in `signoff/`), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, and Python 3 with NumPy. The IHP SG13G2
kit is read where it lies under `$PDK_ROOT/ihp-sg13g2`.

## Building and testing

The test command is

    make ci

(`.ci/run` calls it after checking the tools). It runs the function checks of
both levels (`signoff run --only lock,design,bench,coverage,mutants`), the
lane through placement with its constraint, macro, supply, floorplan and scan
checks, `signoff run --early` on the placed lane and on the synthesized top,
and the four-state X check.

`make lane-gds`, `make lane-views`, `make sif-gds` and `make sif-views` build
each level's filled GDS and its hand-off views (LEF, Liberty for slow, typical and fast, netlist, SPEF, SDC by
mode) under `build/sif_lane/` and `build/sif/`. `make signoff` rebuilds both levels, runs
`signoff run` on the lane and then the top, and then the project's own checks
(`scripts/checks.mk`). It takes hours and has not yet been run end to end: the
whole runs so far were started stage by stage. A stage reruns only when the content of its
inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its SRAM models |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
