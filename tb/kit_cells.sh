#!/bin/sh
# Writes a simulation copy of the kit's clock gate cell to $1
set -eu

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The kit model takes its inputs through the delayed wires of its timing
# checks, which only a simulator with specify support drives, so the copy
# joins those wires to the pins.
{
  sed -n '/^primitive ihp_latch (/,/^endprimitive/p' "$cells/sg13g2_udp.v"
  sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v" |
    sed -e '/specify/,/endspecify/d' -e '/wire delayed_/d' -e 's/delayed_\(GATE\|SCE\|CLK\)/\1/g'
} > "$1"
