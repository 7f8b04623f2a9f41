#!/bin/bash
# Dump audit for OpenSTA

# Look for what read_vcd misreads: a code that begins with '#' in a variable or
# a scalar or vector value, and any real variable or value. Exit 0 on a clean
# dump, 1 on the first such line and 2 when the dump cannot be read.
dump=$1
if [ ! -s "$dump" ]; then
    echo "vcd audit: FAIL, $dump is missing or empty"
    exit 2
fi

line=$(grep -m1 -nE '^\$var +real |^\$var +[^ ]+ +[0-9]+ +#|^[01xXzZuU]#|^[bB][^ ]* +#|^[rR]' "$dump")
status=$?
if [ $status -eq 0 ]; then
    echo "vcd audit: FAIL, $dump line $line"
    exit 1
fi
if [ $status -ne 1 ]; then
    echo "vcd audit: FAIL, grep could not read $dump"
    exit 2
fi
echo "vcd audit: $dump holds no '#' code and no real value"
