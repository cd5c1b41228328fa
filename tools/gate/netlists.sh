#!/usr/bin/env bash
# Netlist of one level for the gate-level checks
set -uo pipefail

level=$1
final=$2
database=$3
output=$4
shift 4
mkdir -p "$(dirname "$output")"

# Take the final netlist, else write one from the placed database with the command given
if [ -f "$final" ]; then
    origin="final netlist $final"
    cmp -s "$final" "$output" || cp "$final" "$output"

    # Flag a final netlist left behind by a newer placement, which a rerun of routing replaces
    if [ -f "$database" ] && [ "$database" -nt "$final" ]; then
        echo "$level: note: $database is newer than $final"
    fi
elif [ -f "$database" ]; then
    origin="placed database $database"
    if [ ! -f "$output" ] || [ "$database" -nt "$output" ] || ! grep -qxF "$origin" "$output.origin" 2>/dev/null; then
        echo "$level: writing $output from $database"
        if ! GATE_DB=$database GATE_NETLIST=$output "$@" tools/gate/write_netlist.tcl > "$output.log" 2>&1; then
            tail -5 "$output.log"
            rm -f "$output"
            echo "$level: FAIL (no netlist written from $database)"
            exit 1
        fi
    fi
else
    echo "$level: FAIL (neither $final nor $database exists)"
    exit 1
fi
echo "$origin" > "$output.origin"
echo "$level: $origin, md5 $(md5sum < "$output" | cut -c1-12)"
