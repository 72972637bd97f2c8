#!/usr/bin/env bash
# =============================================================================
# same_netlist.sh  two synthesized netlists must be byte for byte equal
# =============================================================================
# Usage: scripts/same_netlist.sh REFERENCE REPEAT
# Exit 0 when equal, 1 when they differ, 2 when a file is missing or empty.
set -u
if [ $# -ne 2 ]; then
    echo "usage: $0 REFERENCE REPEAT" >&2
    exit 2
fi
for file in "$1" "$2"; do
    if [ ! -s "$file" ]; then
        echo "same_netlist: FAIL, $file is missing or empty" >&2
        exit 2
    fi
done
reference=$(md5sum < "$1" | cut -d' ' -f1)
repeat=$(md5sum < "$2" | cut -d' ' -f1)
cells() { grep -c '^ *sg13g2_\|^ *RM_IHPSG13_' "$1"; }
echo "same_netlist: $1 md5 $reference, $(cells "$1") cell lines"
echo "same_netlist: $2 md5 $repeat, $(cells "$2") cell lines"
if [ "$reference" != "$repeat" ]; then
    echo "same_netlist: FAIL, the netlists differ; first difference:" >&2
    cmp "$1" "$2" >&2
    diff "$1" "$2" | head -n 6 >&2
    exit 1
fi
echo "same_netlist: PASS, the netlists are equal"
