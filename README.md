# Corncrake-SIF

Corncrake-SIF is the circular-SAS backprojection image former of a seabed
target-classification sonar processor. It takes range-compressed echo windows
on a 128-bit AXI4-Stream, backprojects every ping onto a 32 x 32-pixel image
with four identical lanes of one pixel-ping update a cycle, and streams the
finished images out on a 32-bit AXI4-Stream. It is built in IHP SG13G2 as two
hardened levels: `sif_lane` (four instances) and the top `sif` with the
distributor, combiner, two image SRAMs, configuration ring and memory BIST.
The design holds 18 SRAM macros.

Release 2.0 is a 125 MHz speed grade (`clk` at 8.000 ns in `func` and
`bist`) of release 1.2's function, built again at both levels in release
1.0's outline. Every mask changes. The specification bounds the period at
8.695 ns (115 MHz), and a part signed off at 8.000 ns also runs at 115 MHz,
since setup only gains and hold does not move.

<img src="runs/sif_units.png" width="640" alt="The routed top by unit: west strip, four lanes, east strip with the two image SRAMs, clock trunk">

Release 2.0 is signed off. It is commit dccbc4d: one `make -j 2 signoff
SIGNOFF_ARGS=--release` on a fresh clone with an empty build folder gave
SIGNOFF PASS at both levels with the release bars, `signoff/pending` empty,
and every one of the project's own checks passed (2 h 15 min;
`runs/release_2.0.rst`). `make handoff` read every view of its hand-off set
back, and `make handoff-antenna` (from commit 1d19cb9, which changes no
stage of the flow) made the set with the annotated abstracts.
Its figures equal those of its second pass (`runs/second_pass_2.0.rst`),
which met the first pass's three misses (slew, utilization and the flat
clock spread). The RTL is frozen at commit bc61098 (one simulation-only
change to an assertion came after, in 583f27c), the trial that set the grade
is `runs/trial_2.0.rst`, and the first pass is `runs/first_pass_2.0.rst`.
Release 1.2 (commit e7d9c7a) is the earlier signed-off release, at 115 MHz.

The outline is release 1.0's. The lane is 1,440.00 x 1,402.38 um (core
1,431.36 x 1,394.82 um) and the top 7,041.60 x 1,587.60 um. The derivation
is in the specification's physical design section, and the grade's budgets
are in its release 2.0 section.

## Targets and results

Figures are from release 2.0's release run of commit dccbc4d
(`runs/release_2.0.rst`): `signoff run --release` at each level and the
project's own checks (`make -k checks`) on those runs' outputs. They equal
the second pass's, whose `--record` runs wrote `runs/signoff.csv`. Slack
figures are slow / typical / fast, and TNS is 0 in every mode and corner at
both levels.

| target | specification | lane | top |
|---|---|---|---|
| clock | 125 MHz grade (8.000 ns) within the 8.695 ns bound, ring 25 MHz | setup func and bist +0.191 / +1.360 / +1.911 ns; shift +16.531 / +17.788 / +18.496 ns | setup func and bist +0.120 / +1.607 / +2.463 ns; shift +2.877 / +4.703 / +5.746 ns |
| hold | slow and fast corners | +0.244 / +0.146 / +0.056 ns | +0.246 / +0.128 / +0.067 ns |
| flat timing, both levels | every mode and corner | | setup +0.120 ns and hold +0.246 ns at slow, hold +0.056 ns at fast (func and bist); shift setup +1.935 ns |
| throughput | a full ping in at most 272 cycles | 272 cycles (`workload`) | 272 cycles |
| insertion delay | at most 3.0 ns in a lane, 5.1 ns from the block clock pin | 2.146 ns | 3.528 ns flat, 1.758 to 1.761 ns inside each lane |
| skew | at most 0.7 ns over every flop and macro | 0.393 ns | 0.696 ns flat |
| utilization | lanes at 54% ± 1 | 54.93% in 1,440 x 1,402.38 um | |
| IR drop | 0.8% per level at the workload power | 0.089% | 0.306% |
| power | workload at typical | 51.58 mW | 216.35 mW (four lanes included) |
| decap | at least 3% of row area, beside SRAM supply pins and clock trunks | 24.37%, every SRAM and 321 of 321 trunk buffers with decap within 25 um | 29.77%, every SRAM and 235 of 235 trunk buffers |
| spares | at least 1.5% of cell area, every flop within 150 um | 2.00%, 139.5 um | 3.49%, 121.1 um |
| TopMetal2 | 5 um between wide lines side by side | | 5.000 um |
| DRC, LVS, antennas | none | DRC 0, LVS clean, antennas 0 | DRC 0, LVS clean, antennas 0 |
| slew, load, fanout | Liberty limits | met | met |
| read registers | at the memory's pins, clocked no earlier than its read port | 128 within 34.2 um, +0.116 ns | 128 within 24.5 um, +0.168 ns |
| scan | every chain shifts | 8 chains, 3,196 flops | 10 chains, 15,344 flops |
| testbench at other periods | unchanged testbench at 8.695 and 8.04 ns on the RTL, 8.695 ns on the netlists | 12 of 12 at each | 12 of 12 on both final netlists at 8.695 ns |
| memory BIST | March C− on all 18 macros, netlist simulation | | passes on both final netlists (19 runs), each stuck cell reported in its macro alone |
| cells | about 18,000 a lane, 12,500 at the top | 31,569 placed instances | 22,075 placed instances |

## Path classes at the grade

The specification's release 2.0 section names four classes of path that
decide the grade. `scripts/path_classes.tcl` reports the worst setup slack of
each at the slow corner on sign-off's extraction: release 1.0's signed-off
levels at their own 8.695 ns (build of release 1.2's release run), and
release 2.0's first and second passes at 8.000 ns.

| class | release 1.0 at 8.695 ns | release 2.0, first pass | release 2.0, second pass |
|---|---|---|---|
| accumulate step (lane) | +0.142 ns | +0.165 ns | +0.716 ns |
| lane memory read | +0.251 ns | +0.328 ns | +0.544 ns |
| lane ports in, out | +0.986, +1.095 ns | +0.165, +0.276 ns | +0.645, +0.406 ns |
| echo handshake (top) | +0.285 ns | +0.427 ns | +0.388 ns |
| image loop (top) | +0.410 ns | +0.532 ns | +0.650 ns |
| combiner (top) | +0.250 ns | +0.450 ns | +0.570 ns |
| top memory read | +0.942 ns | +0.532 ns | +0.650 ns |
| corridor into, out of the lanes | +3.085, +3.413 ns | +2.596, +2.383 ns | +2.649, +1.997 ns |
| hops into, out of the lanes | +2.394, +3.295 ns | +1.554, +2.819 ns | +1.681, +2.996 ns |
| worst path of the top | +0.127 ns (`img_tready`) | +0.427 ns (`echo_tvalid`) | +0.180 ns (`img_tready`) |

The image loop's figure is set by the image read in both passes; the loop's
own paths have more.

## Release 2.0: closed and open items

Done for release 2.0: release 1.2 rolled into the sources (its RTL, the
model, the held testbench), the ECO levels out of `make signoff` and CI, the
grade's section in the specification with the ceiling, the path classes and
the cell budget, design review rows G1 to G5, the trial
(`runs/trial_2.0.rst`), the RTL changes that the grade took (accumulate
step, echo handshake, image loop, combiner, image output) and the RTL freeze,
the top's Liberty clock tree paths, flat timing at the typical corner, the
testbench on the RTL at 8.695 and 8.04 ns and on the final netlists at
8.695 ns, a first pass of both levels with `--record`
(`runs/first_pass_2.0.rst`), and a second pass that met the first pass's
slew, utilization and flat spread and placed decap beside every clock trunk
buffer (`runs/second_pass_2.0.rst`). The read register check now times each
register against the clock of the port that it reads (`B_CLK` for a
two-port memory's `B_DOUT`), and fails on a timed clock path with a driver
that the SPEF leaves without parasitics. The release run
(`runs/release_2.0.rst`) signed release 2.0 off, and both hand-off sets were
made and read back.

Open:

- The flat spread of `clk` is 0.696 ns against 0.7, 4 ps to spare. Its
  earliest sink is a flop of the top's combiner and its latest a lane flop.
- A mutant survives in the new prefix carry of the accumulate step (bit 10
  of the middle block's propagate stuck at 1, on the ahead sum, which only a
  hazard on that carry reaches). The held testbench cannot be changed in
  this release, so it stays listed; the bars allow it. The lane's three
  earlier survivors (in `sif_lane_index`, `sif_lane_drain` and
  `sif_lane_sequencer` in the top's draw) stand as before.
- Synthesis gives ABC the whole period as its delay target, with no allowance
  for clock to output, setup and uncertainty, so deep cones come out slower
  than they need to; the RTL changes of release 2.0 work around it.
- The top's views give the latest clock tree path up to 0.020 ns below the
  flat design, from the lane's one-value view (integration notes).
- The kit's antenna deck made stricter (`scripts/antenna_strict.sh`, no part
  of sign-off) lists 8 items on release 2.0's lane and top GDS (344 s and
  1,312 s), all one net of the lane, in each of the four lanes: the input
  `B_BIST_ADDR[1]` of the accumulate stage's `q_bank` memory
  (`accumulate/net2546`, which also drives `A_BIST_ADDR[1]`) reaches a
  cumulative ratio of 203.04 against 200 at Metal4, at a flop inside the
  memory behind that pin. The memory's own Metal2 gives 62.11 of it, the lane's
  130 um Metal3 run along the memory's pin edge 130.21 and Metal4 9.81; the
  driver joins only on Metal5. The flow's `check_antennas` reads 141.32
  there, since it leaves out the memory's internal metal (12.15 um² of
  partial Metal2 in its LEF), so its repair never saw the net. Sign-off's
  antenna check and the kit's deck pass. A diode beside the pin, or antenna
  repair that counts a macro pin's partial metal, would clear it; both change
  the lane's layout, so release 2.0 keeps it.
- Standing items from release 1.x: the corridor repeater pitch rests on a
  capacitance fit (494 fF of 600 in release 1.0), the netlist BIST holds both
  resets with `scan_mode` high for ten ring cycles, CI does not place the
  top, and `repair_timing -hold` cannot put a hold cell on a repeater's net
  (RSZ-3017).

## Releases

The branch now builds release 2.0, a 125 MHz speed grade, from release 1.2's
function: the RTL holds releases 1.1's and 1.2's changes (response bit 5 and
the qualified serve after `rst_n`, with the ring's assertion), the reference
model holds release 1.1's change, and `tb/` and `tests/cases/` hold release
1.2's testbench and vectors. The ECO levels `sif_eco1` and `sif_eco2`, their
patches, checks and hand-off rules have left the branch. Each release is
rebuilt from its own commit, on a fresh clone with `build/`
linked to an empty folder:

| release | commit | what it is | rebuild | record |
|---|---|---|---|---|
| 1.0 | 131d827 | both levels at 115 MHz | `make -j 2 signoff SIGNOFF_ARGS=--release`, then `make handoff` | `runs/release_1.0.rst` |
| 1.1 | 0e06658 | response bit 5, metal-only ECO on 1.0's top (`sif_eco1`) | `make -j 2 signoff SIGNOFF_ARGS=--release`, then `make eco1-views build/sif_eco1/sif_antenna.lef handoff-1.1` | `runs/release_1.1.rst`, `runs/sif_eco1.rst` |
| 1.2 | e7d9c7a | serve qualified after `rst_n`, metal-only ECO on 1.1's top (`sif_eco2`) | `make -j 2 signoff SIGNOFF_ARGS=--release`, then `make eco2-views build/sif_eco2/sif_antenna.lef handoff-1.2` | `runs/release_1.2.rst`, `runs/sif_eco2.rst` |
| 2.0 | dccbc4d | 125 MHz grade of 1.2's function, both levels built again | `make -j 2 signoff SIGNOFF_ARGS=--release`, then `make handoff` (and `make handoff-antenna` from 1d19cb9 on) | `runs/release_2.0.rst`, `runs/second_pass_2.0.rst` |

The release runs took 2 h 53 min (1.1), 3 h 57 min (1.2) and 2 h 15 min
(2.0) on this machine.

## Records and items of releases 1.0 to 1.2

Release 1.0 (commit 131d827) ran, from a clean checkout, both levels' flows
from synthesis to filled GDS and views, `signoff run --release` on the lane
and then on the top, and the project's own checks. Its first invocation
asked for `--release` and `--record` together, which the command refuses;
both runs stopped at once and were made again with `--release` alone on the
same build, where no flow stage had to run again.

Release 1.1 (commit 0e06658) ran all of it in one invocation from an empty
build folder in 2 h 53 min: the lane's flow, release 1.0's top, the ECO, the
three `signoff run --release` and both releases' own checks. That run closes
release 1.0's open item, since it builds release 1.0's top from nothing into
the same databases as release 1.0's record and signs it off with the release
bars. No `--record` run was made on either release build: their figures
equal the rows in `runs/signoff.csv`, against which each release run's record
check passes. CI does not run the release flow.

Release 1.2 (commit e7d9c7a) ran the lane's flow, release 1.0's top, both
ECOs, the four `signoff run --release` and the three releases' own checks in
one invocation from an empty build folder in 3 h 57 min, and every sign-off
run and every own check passed. Its release 1.0 and 1.1 databases and
netlists are those of release 1.1's record, and its release 1.2 files those
of the `--record` run that wrote the `sif_eco2` rows. The first release run,
of 48c251a, passed every sign-off run but failed the digest check on release
1.1's abstract with antenna data, which only `make handoff-1.1` made; the
check's rule now makes it first.

Every target was met at every level and flat in releases 1.0 to 1.2 (their
records in `runs/`). Release 1.2 also closes the status read cut by
`rst_n` that release 1.1's testbench found (`reset_core` read 0x24 in place of 0x10, because the core served a
request again that the ring had already answered). Releases 1.0 and 1.1 keep
that fault, because they stay as they were built. These items stayed open
or weak in release 1.2:

- The thinnest margins in the design are release 1.1's paths: setup +0.025 ns
  and hold +0.006 ns in release 1.1, +0.032 ns and +0.010 ns in release 1.2.
- Release 1.1's ECO rerouted the held nets in its way that keep to Metal1 to
  Metal4, the clock leaf `clknet_4_7__leaf_u_config/config_clk` among them,
  and no own check looks at that leaf alone in release 1.1. Release 1.2
  keeps release 1.1's thin-margin nets and the whole `config_clk` and
  `status_clk` trees out of that reroute. It rerouted one signal net in its
  way (`net4148`) and the `clk` leaf that its new flop shares with release
  1.1's flag, which release 1.2's `scripts/clock_nets.tcl` timed against
  release 1.1.
- The assertion in release 1.2's ring guards a case that the testbench
  cannot reach at the specified clocks. With a 4-cycle `rst_n`, release
  1.1's second capture comes no sooner than about 7 ns after the ring's load
  in the testbench's runs, and the assertion fires on release 1.1's RTL only
  with a 1-cycle `rst_n`.
- The testbench of a patched copy reads the vectors of the project's root,
  not the copy's, so a release patch can add no vectors; release 1.2's checks
  cut and reuse existing streams. Ring edges meet `clk` at about five phases
  only, and the write served before the first ping is seen at the ports only
  through the image's grid and the answer time.
- The corridor repeaters stand 1,650 um apart, derived from a capacitance fit
  that reads low for the densest buses. The worst segment carries 494 fF
  against the 600 fF limit and the 480 fF that the derivation aims at
  (`scripts/repeater_loads.tcl` on the signed-off top).
- `repair_antennas` cannot put a diode on a repeater's net (ODB-0373), and the
  post-route ECO cannot put a hold cell on one (RSZ-3017). Neither was needed
  in this layout.
- The netlist BIST simulation holds both resets with `scan_mode` high for ten
  ring cycles, because the kit's cell models reset only on an edge in the
  simulator (`runs/bist_netlist.rst`).
- The top's slow Liberty view gives a maximum clock-tree path below its
  minimum (as `write_timing_model` writes it); the integration notes tell the
  chip to balance on the flat figures.
- CI does not place the top, since that needs the routed lane's views.
- Three mutants of the lane survive in the top's draw at every release and
  cannot be caught at the ports (`tb/README.rst`, Limits); the bars allow
  them.
- The kit's antenna deck made stricter (a driver counts as a diode only on
  the layers that join it), run by hand on the release top's GDS and no part
  of sign-off, flags one net in release 1.0: the input of the image store's
  hold delay cell `u_image_out/memory_hold_49246`, cumulative ratio 200.6 to
  Metal3 against 200. Sign-off's antenna and DRC checks pass. Release 1.1
  cuts that net's Metal3 run 0.96 um from the gate and bridges it on Metal4;
  the same stricter deck, run by hand on release 1.1's GDS, flags nothing
  (1,070 s on the ECO's first build, 1,141 s on the release run's build), and
  on release 1.2's GDS it flags nothing either (1,393 s).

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
each level's filled GDS and its views (LEF, Liberty and SPEF for slow,
typical and fast, netlist, SDC by mode) under `build/sif_lane/` and
`build/sif/`. A stage reruns only when the content of its inputs changes.

`make -j 2 signoff` rebuilds both levels, runs `signoff run` on the lane
(beside the top's flow, once the lane's views exist) and then on the top,
and then the project's own checks (`scripts/checks.mk`: flat timing in every
mode at the slow, typical and fast corners, clock trees, utilization, decap,
spares, TopMetal2 spacing, scan shift, the memory BIST on both final
netlists, the X check, the read registers at the memory pins, and the
testbench on the RTL at 8.695 and 8.04 ns and on both final netlists at
8.695 ns). Every part runs whatever
another gave, and the target fails if any of them fails.
`SIGNOFF_ARGS=--record` or `--release` is passed to every run (the command
takes the two only in separate runs), and
`SIGNOFF_JOBS` (default 4) gives each run its cores.

`make sif_lane_accumulate-place` places the lane's accumulate slice alone,
the trial level of release 2.0 (its stage hashes cover the lane's clock
and function constraints and power grid script, which it sources), and
`scripts/path_classes.tcl` reports the worst setup slack of each path class of the specification's release 2.0
section on a placed or routed database of any level, for example

    LEVEL=sif_lane OUT=build/sif_lane INPUT=build/sif_lane/4_place.odb \
      SDC="constraints/sif_lane/func.sdc constraints/sif_lane/clocks.sdc constraints/sif_lane/io.sdc" \
      openroad -no_init -no_splash -exit scripts/path_classes.tcl

`scripts/antenna_strict.sh GDS TOP_CELL OUT_DIR` runs the kit's antenna
deck made stricter (a gate's diffusion counts only on the layers that join
it) from a run-time copy in `OUT_DIR`, and traces each item to its net with
`scripts/antenna_strict.py`; it is a report, no part of sign-off or of `make
checks`, and takes about 6 minutes on the lane and 22 on the top.

`make handoff` collects the set that the chip receives into `build/handoff/`
(filled GDS, LEF, Liberty and SPEF of each corner, netlists of both levels,
the top's SDC by mode) with a manifest of digests, the commit and the
sign-off runs, and reads each view back with the tool that uses it. It stops
if a view differs from what sign-off read. `make handoff-antenna` makes the
same set with each level's abstract carrying antenna data
(`scripts/antenna_lef.py`, from the level's final database) under the plain
names, and checks each against the plain abstract; that is the set that the
chip's antenna check reads. `doc/integration.rst` describes the block for the
chip.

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
