#!/bin/bash
# Two faulty copies of a scan-stitched netlist: scan_faults.sh NETLIST FOLDER
# enable.v holds the first scan flop's SCE low, which only the shift simulation
# sees; cut.v ties the first SCD low, which breaks a chain for the tracer.
mkdir -p "$2"
sed '0,/\.SCE([^)]*)/s//.SCE(1'"'"'b0)/' "$1" > "$2/enable.v"
sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' "$1" > "$2/cut.v"
