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

The design is **not signed off**. The lane `sif_lane` passes its whole
sign-off run (SIGNOFF PASS). The top's whole run leaves open items, which
`signoff/pending` lists with their figures: loads over 600 fF and one slew
on nets that run the corridor past the lanes, and lane 0's eight rewired scan
inputs, which the command cannot be told about (a `tool:` row, with the
project's scan shift check standing in), and the top's row in
`runs/signoff.csv`, which needs a whole run with `--record`. The whole run
also had 11 Metal2 fill spacing markers, whose cause is fixed in the fill
script; DRC and LVS on the restreamed GDS pass. The project's
own checks all pass.

The RTL is frozen at commit 74f348c. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline is held
with it: the lane is 1,440.00 x 1,402.38 um (2,019,427 um², core 1,431.36 x
1,394.82 um), which at 54% utilization leaves 475,500 um² for standard cells
beside its four macros, and the top is 7,041.60 x 1,587.60 um (11,179,244 um²).
The derivation is in the specification's physical design section.

## Targets and results

Lane figures are from `signoff run signoff/sif_lane.toml` on the lane built
with the flow of commit 8a41c8e (record in `runs/sif_lane_signoff.rst`), top
figures from `signoff run signoff/sif.toml` on the top built with the flow of
commit a61f0a0 (record in `runs/sif_second_pass.rst`), both on the RTL of
74f348c. Insertion, spread, utilization, decap, spares, TopMetal2 spacing,
flat timing and scan shift are the project's own checks (`make checks`) on
the netlists, parasitics and databases of those two runs. Slack figures are
the worst over the func, shift and bist modes.

| target | specification | lane | top |
|---|---|---|---|
| clock | 115 MHz (8.695 ns), ring 25 MHz | setup +0.142 ns slow | setup +0.138 ns slow; flat, both levels: +0.057 ns |
| hold | slow and fast corners | +0.049 ns fast, +0.190 ns slow | +0.083 ns fast, +0.302 ns slow; flat: +0.049 ns |
| throughput | a full ping in at most 272 cycles | 272 cycles (`FIGURE ping_cycles`, workload run) | |
| insertion delay | at most 3.0 ns in a lane, 5.1 ns from the block clock pin | 2.060 ns | 3.316 ns flat, 1.653 to 1.657 ns inside each lane |
| skew | at most 0.7 ns over every flop and macro | 0.310 ns | 0.671 ns flat |
| utilization | lanes at 54% | 54.75% in 1,440 x 1,402.38 um | |
| channels | at most 40 um | | 39.84 um, die 7,041.60 x 1,587.60 um |
| IR drop | 0.8% per level at the workload power | 0.079% | 0.29% |
| decap | at least 3% of row area | 24.39% | 29.92% |
| spares | at least 1.5% of cell area, every flop within 150 um | 2.01%, 137.1 um | 3.30%, 120.7 um |
| TopMetal2 | 5 um between wide lines side by side | | 5.000 um |
| DRC, LVS, antennas | none | DRC 0, LVS clean, antennas 0 | DRC 0 and LVS clean on the restreamed GDS (the whole run had 11 Metal2 fill spacing markers at the west edge, since fixed), antennas 0 |
| slew, load | Liberty limits | met | 5 loads over 600 fF (681.4 fF), 1 slew 2.597 ns against 2.507 (open) |
| scan | every chain shifts | 8 chains, 3,179 flops | 9 chains, 15,279 flops |
| cells | about 18,000 a lane, 12,500 at the top | 31,504 placed instances (`PHASE_ENTRIES` 256) | 21,375 placed instances |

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
(`scripts/checks.mk`), and fails if any of them fails. It takes hours. The
figures above come from runs started stage by stage with the same make
targets and commands; `make signoff` itself has not run in one piece from a
clean checkout. A stage reruns only when the content of its inputs changes.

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
