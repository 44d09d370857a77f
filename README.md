# Corncrake-SIF

Corncrake-SIF is the circular-SAS backprojection image former of a seabed
target-classification sonar processor. It takes range-compressed echo windows
on a 128-bit AXI4-Stream, backprojects every ping onto a 32 x 32-pixel image
with four identical lanes of one pixel-ping update a cycle, and streams the
finished images out on a 32-bit AXI4-Stream. It is built in IHP SG13G2 at
115 MHz as two hardened levels: `sif_lane` (four instances) and the top `sif`
with the distributor, combiner, two image SRAMs, configuration ring and memory
BIST. The design holds 18 SRAM macros.

<img src="runs/sif_units.png" width="640" alt="The routed top by unit: west strip, four lanes, east strip with the two image SRAMs, clock trunk">

Release 1.0 is commit 131d827. On a fresh clone of that commit with an
empty build folder, `make -j 2 signoff SIGNOFF_ARGS=--release` built both
levels and gave SIGNOFF PASS for `sif_lane` and for `sif` with the release
bars and nothing in `signoff/pending`, and every one of the project's own
checks passed, the memory BIST on both final netlists included. The record
of that run, with what it did not run, is `runs/release_1.0.rst`.

Release 1.1 is commit 0e06658. It adds response bit 5, stream throttled, by a
metal-only ECO on release 1.0's routed top (`eco/`, level `sif_eco1` in
sign-off). Release 1.0's RTL, constraints and scripts are unchanged, `make`
still rebuilds its databases, and 1.0's commit stays buildable. On a fresh
clone of 0e06658 with an empty build folder, one invocation of
`make -j 2 signoff SIGNOFF_ARGS=--release` built the lane, release 1.0's top
and the ECO, and gave SIGNOFF PASS for `sif_lane`, `sif` and `sif_eco1` with
the release bars and nothing in `signoff/pending`; every own check of both
releases passed. The record of that run is `runs/release_1.1.rst`.

Release 1.2 fixes the status read cut by `rst_n`, which release 1.1's
testbench found in both earlier releases, by a metal-only ECO on release
1.1's routed top (level `sif_eco2`). After `rst_n` the core serves no ring
request until the distributor's clear has finished. A status read that the
ring has already answered keeps its held response, and one still waiting at
the reset is answered after the clear (about 550 cycles after the release)
with a new capture, whole on all 96 bits. Release 1.2 is commit e7d9c7a. On
a fresh clone of that commit with an empty build folder, one invocation of
`make -j 2 signoff SIGNOFF_ARGS=--release` built the lane, release 1.0's top
and both ECOs, and gave SIGNOFF PASS for `sif_lane`, `sif`, `sif_eco1` and
`sif_eco2` with the release bars and nothing in `signoff/pending`; every own
check of the three releases passed, release 1.0's and 1.1's files against
release 1.1's recorded digests among them. The record of that run, and of
the first release run of 48c251a, whose digest check found a file that the
run did not make, is `runs/release_1.2.rst`.

The RTL was frozen at commit 74f348c with the outline held below. One change
came after the freeze, in commit 0df42d9: the top's scan ports widened to
`scan_in[9:0]` and `scan_out[9:0]` so that chains 0 to 7 enter lane 0
straight from their ports, because sign-off's equivalence check could not be
told about lane scan inputs that the west strip's flops rewired (its record is
in the design review). The lane is 1,440.00 x 1,402.38 um (2,019,427 um²,
core 1,431.36 x 1,394.82 um) and the top 7,041.60 x 1,587.60 um
(11,179,244 um²). The derivation is in the specification's physical design
section.

## Targets and results

Figures are from the release run of commit 131d827 (`runs/release_1.0.rst`):
`signoff run --release` at each level, and the project's own checks
(`make checks`: insertion, spread, utilization, decap, spares, TopMetal2
spacing, flat timing, scan shift, the netlist BIST and the X check) on those
runs' outputs. The release build's databases, netlists, LEF and Liberty views are byte
for byte those of the earlier whole runs that wrote `runs/signoff.csv`.
Slack figures are the worst over the func, shift and bist modes, and TNS is
0 in every mode and corner at both levels.

| target | specification | lane | top |
|---|---|---|---|
| clock | 115 MHz (8.695 ns), ring 25 MHz | setup +0.142 ns slow | setup +0.194 ns slow; flat, both levels: +0.144 ns |
| hold | slow and fast corners | +0.049 ns fast, +0.190 ns slow | +0.071 ns fast, +0.276 ns slow; flat: +0.049 ns |
| throughput | a full ping in at most 272 cycles | 272 cycles (`FIGURE ping_cycles`, workload run) | 272 cycles |
| insertion delay | at most 3.0 ns in a lane, 5.1 ns from the block clock pin | 2.060 ns | 3.518 ns flat, 1.653 to 1.654 ns inside each lane |
| skew | at most 0.7 ns over every flop and macro | 0.310 ns | 0.664 ns flat |
| utilization | lanes at 54% | 54.75% in 1,440 x 1,402.38 um | |
| channels | at most 40 um | | 39.84 um, die 7,041.60 x 1,587.60 um |
| IR drop | 0.8% per level at the workload power | 0.079% | 0.30% |
| power | workload at typical | 47.19 mW | 198.15 mW (four lanes included) |
| decap | at least 3% of row area | 24.39% | 29.85% |
| spares | at least 1.5% of cell area, every flop within 150 um | 2.01%, 137.1 um | 3.18%, 120.8 um |
| TopMetal2 | 5 um between wide lines side by side | | 5.000 um |
| DRC, LVS, antennas | none | DRC 0, LVS clean, antennas 0 | DRC 0, LVS clean, antennas 0 |
| slew, load, fanout | Liberty limits | met | met at every corner (worst corridor segment 494 fF of 600 at slow) |
| scan | every chain shifts | 8 chains of 397 or 398 flops | 10 chains: 0 to 7 of 1,808 to 1,812, 8 of 197 (`ring_clk`), 9 of 608 |
| memory BIST | March C− on all 18 macros, netlist simulation | | passes on both final netlists, each of 18 stuck cells found in its own macro |
| cells | about 18,000 a lane, 12,500 at the top | 31,504 placed instances | 21,796 placed instances |

The margins that are left are small in three places. Flat setup (+0.144 ns)
is set inside each lane, on the accumulator's carry from `sum_i[0]` to
`sum_i[26]` at slow. Flat hold (+0.049 ns) is also inside each lane, from
`ingress/second_samples[0]` to the even echo bank's `A_DIN[0]` at fast. The
flat spread (0.664 ns against 0.7) runs from the image store's BIST flops at
2.854 ns to lane 0's ingress flops at 3.518 ns.

## Releases 1.0 to 1.2

The branch now builds release 2.0, a 125 MHz speed grade, from release 1.2's
function: the RTL holds releases 1.1's and 1.2's changes (response bit 5 and
the qualified serve after `rst_n`, with the ring's assertion), the reference
model holds release 1.1's change, and `tb/` and `tests/cases/` hold release
1.2's testbench and vectors. The ECO levels `sif_eco1` and `sif_eco2`, their
patches, checks and hand-off rules have left the branch. Each earlier
release is rebuilt from its own commit, on a fresh clone with `build/`
linked to an empty folder:

| release | commit | what it is | rebuild | record |
|---|---|---|---|---|
| 1.0 | 131d827 | both levels at 115 MHz | `make -j 2 signoff SIGNOFF_ARGS=--release`, then `make handoff` | `runs/release_1.0.rst` |
| 1.1 | 0e06658 | response bit 5, metal-only ECO on 1.0's top (`sif_eco1`) | `make -j 2 signoff SIGNOFF_ARGS=--release`, then `make eco1-views build/sif_eco1/sif_antenna.lef handoff-1.1` | `runs/release_1.1.rst`, `runs/sif_eco1.rst` |
| 1.2 | e7d9c7a | serve qualified after `rst_n`, metal-only ECO on 1.1's top (`sif_eco2`) | `make -j 2 signoff SIGNOFF_ARGS=--release`, then `make eco2-views build/sif_eco2/sif_antenna.lef handoff-1.2` | `runs/release_1.2.rst`, `runs/sif_eco2.rst` |

The release runs took 2 h 53 min (1.1) and 3 h 57 min (1.2) on this
machine.

## Release, closed and open items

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

Every target in the tables above is met at every level and flat. Release
1.2 also closes the status read cut by `rst_n` that release 1.1's testbench
found (`reset_core` read 0x24 in place of 0x10, because the core served a
request again that the ring had already answered). Releases 1.0 and 1.1 keep
that fault, because they stay as they were built. These items are still open
or weak:

- The thinnest margins in the design are release 1.1's paths: setup +0.025 ns
  and hold +0.006 ns in release 1.1, +0.032 ns and +0.010 ns in release 1.2.
- Release 1.1's ECO rerouted the held nets in its way that keep to Metal1 to
  Metal4, the clock leaf `clknet_4_7__leaf_u_config/config_clk` among them,
  and no own check looks at that leaf alone in release 1.1. Release 1.2
  keeps release 1.1's thin-margin nets and the whole `config_clk` and
  `status_clk` trees out of that reroute. It rerouted one signal net in its
  way (`net4148`) and the `clk` leaf that its new flop shares with release
  1.1's flag, which `scripts/clock_nets.tcl` times against release 1.1.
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
and then the project's own checks (`scripts/checks.mk`: flat timing, clock
trees, utilization, decap, spares, TopMetal2 spacing, scan shift, the memory
BIST on both final netlists and the X check). Every part runs whatever
another gave, and the target fails if any of them fails.
`SIGNOFF_ARGS=--record` or `--release` is passed to every run (the command
takes the two only in separate runs), and
`SIGNOFF_JOBS` (default 4) gives each run its cores.

`make handoff` collects the set that the chip receives into `build/handoff/`
(filled GDS, LEF, Liberty and SPEF of each corner, netlists of both levels,
the top's SDC by mode) with a manifest of digests, the commit and the
sign-off runs, and reads each view back with the tool that uses it. It stops
if a view differs from what sign-off read. `doc/integration.rst` describes
the block for the chip.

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
