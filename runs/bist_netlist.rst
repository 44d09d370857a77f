Memory BIST on the final netlists of both levels
================================================

The BIST controller in the top runs March C− on all 18 macros at once, and it
is started and read over the configuration ring. Sign-off's own gate-level
runs simulate one level's netlist with the other level as RTL. This run puts
both final netlists together: the top's
``build/signoff/sif/layout/final.v`` (sha256 0b40143bce25985b, written
2026-12-25 02:20) with four instances of the lane's
``build/signoff/sif_lane/layout/final.v`` (sha256 0c8ab9205eda2c3f, written
2026-12-25 00:48). ``build/sif/final.v`` and ``build/sif_lane/final.v`` are
byte for byte the same files. The netlists carry no commit in their headers.
By the table of runs they are the top built with the flow of commit a61f0a0
and the lane built with the flow of 8a41c8e, both on the RTL of 74f348c. The
checkout stood at c95ad3f.

``scripts/bist_netlist`` builds the two netlists with Verilator 5.046 from the
cell functions of the kit's slow Liberty (read by Yosys, with no delays) and
the bench's SRAM models. These models have the kit's pins and functional
behaviour, and their fault hook can plant a stuck cell. The kit's own models
have no such hook. Every macro model also gets a monitor at its BIST pins. A
run holds both resets, releases them, reads the status, sends a BIST start
over the ring (``ring_clk`` at 40 ns, ``clk`` at 8.695 ns) and polls the
status until done is set. The run passes only if the fail bits are exactly
the expected ones. At every macro the monitor must also see the March C−
sequence of the specification (Memory BIST), with one operation a cycle on
the right port, address and background, and all 18 macros must start in the
same cycle. The specification gives 5,120 operations plus two cycles on each
side of them while ``BIST_EN`` is high, so 5,124 cycles. The check holds
every macro to exactly these counts. The first run has no fault. Each of the
other 18 plants one stuck cell in one macro, named by its fail bit (status
bit 16 + 4L + m, then 32 and 33 for the images).

All 19 runs pass. The Verilator build took 97 s on three cores. The runs
took 0.6 to 1.1 s each, three at a time, and the whole check took 103 s.

::

    PASS bist_netlist: 19 runs, no fail bit without a fault, each stuck cell reported in its macro alone, BIST_EN 5,124 cycles with 5,120 operations at every macro

The counts of ``BIST_EN`` cycles and operations were the same at all 18
macros in every run. The mismatches column counts the reads at the faulty
macro's pins that returned a word other than the background. A stuck-at-1
cell is read wrong by the three r0 elements and a stuck-at-0 cell by the two
r1 elements.

==== ==================== ================= ================= ============== ============== ========== ================== ============
run  stuck cell in        word, bit, value  fail bit expected fail bits read BIST_EN cycles operations mismatches at pins run time (s)
==== ==================== ================= ================= ============== ============== ========== ================== ============
none none                 none              none              none           5124           5120       0 at every macro   1.1
0    lane 0 even bank     005, bit 3, at 1  16                16             5124           5120       3                  0.6
1    lane 0 odd bank      02a, bit 10, at 0 17                17             5124           5120       2                  1.1
2    lane 0 I accumulator 04f, bit 17, at 1 18                18             5124           5120       3                  0.6
3    lane 0 Q accumulator 074, bit 24, at 0 19                19             5124           5120       2                  0.6
4    lane 1 even bank     099, bit 31, at 1 20                20             5124           5120       3                  0.9
5    lane 1 odd bank      0be, bit 6, at 0  21                21             5124           5120       2                  1.1
6    lane 1 I accumulator 0e3, bit 13, at 1 22                22             5124           5120       3                  1.1
7    lane 1 Q accumulator 108, bit 20, at 0 23                23             5124           5120       2                  1.0
8    lane 2 even bank     12d, bit 27, at 1 24                24             5124           5120       3                  1.1
9    lane 2 odd bank      152, bit 2, at 0  25                25             5124           5120       2                  1.0
10   lane 2 I accumulator 177, bit 9, at 1  26                26             5124           5120       3                  1.0
11   lane 2 Q accumulator 19c, bit 16, at 0 27                27             5124           5120       2                  1.1
12   lane 3 even bank     1c1, bit 23, at 1 28                28             5124           5120       3                  1.0
13   lane 3 odd bank      1e6, bit 30, at 0 29                29             5124           5120       2                  0.8
14   lane 3 I accumulator 00b, bit 5, at 1  30                30             5124           5120       3                  0.8
15   lane 3 Q accumulator 030, bit 12, at 0 31                31             5124           5120       2                  0.6
16   image 0              055, bit 51, at 1 32                32             5124           5120       3                  0.8
17   image 1              07a, bit 58, at 0 33                33             5124           5120       2                  0.6
==== ==================== ================= ================= ============== ============== ========== ================== ============

In the first attempt, five of the 19 runs hung with ``ring_dout`` high. The
cell models take an asynchronous reset only at an edge of the reset net. A
net whose random start value was already low gave no edge, and flops behind a
closed clock gate (the ring's shift register) kept their random start state.
The bench therefore starts both resets with ``scan_mode`` high for ten ring
cycles, which opens every clock gate and bypasses the reset synchronizers,
and then lowers it ten ring cycles before the resets end. The logic under
test is not changed by this.

The check was seen to fail on three bad inputs, each of which gave a FAIL
line and exit 1. In one scratch copy of the top's netlist the BIST done flop
drove a net of its own and ``bist_done`` was tied low. All 19 runs then
failed with "BIST never set done in 60 status reads". In a second copy lane
0's I and Q fail bits were swapped at the lane's ``bist_fail`` pins. Runs 2
and 3 then failed with "fail bits 00008, expected 00004" and the reverse,
and the other 17 runs passed. A missing netlist path failed before the build.

Not covered here: the simulation has no delays, so timing is left to the
static timing checks. Only single stuck cells were planted, since the bench's
coupling and decoder faults run in its own ``bist_fault`` run. Each run uses
one random start state. The monitor samples port B's pins at port A's BIST
clock edge, which in the lane's odd bank is a different clock net from port
B's (``delaynet_6`` and ``delaynet_15``). Without delays the two edges fall
together, and the odd banks' faults were read wrong at the pins as expected.
