#!/bin/bash
# Dump rewrite for OpenSTA

raw=$1
dump=$2
here=$(dirname "$0")

# Rewrite the codes and drop the reals
rm -f "$dump"
if ! awk -f "$here/vcd_rewrite.awk" "$raw" > "$dump"; then
    rm -f "$dump"
    echo "vcd rewrite: FAIL, $raw"
    exit 1
fi

# Check the result on its own before read_vcd sees it
if ! "$here/vcd_audit.sh" "$dump"; then
    rm -f "$dump"
    exit 1
fi
