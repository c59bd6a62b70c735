#!/usr/bin/env bash
# Prints the cell count of a synthesis statistics report, SRAM macros left
# out, and the flop count. Fails when the report has no cell count.
# usage: synth_cells.sh synth_stat.txt
set -euo pipefail
awk '
    $3 == "cells" && $1 ~ /^[0-9]+$/ { total = $1 }
    $3 == "fakeram_256x64"           { macros += $1 }
    $3 ~ /^(DFF|SDF)/                { flops += $1 }
    END {
        if (total == "") { print "no cell count in the report" > "/dev/stderr"; exit 1 }
        printf "synth: %d cells excluding fakeram (%d macros, %d flops)\n", total - macros, macros, flops
    }' "$1"
