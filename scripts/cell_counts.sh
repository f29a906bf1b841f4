#!/bin/sh
set -eu

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "cell_counts.sh: usage: cell_counts.sh NETLIST" >&2
    exit 2
fi

# Instances of a flat netlist, by kind and by threshold voltage (suffix _L,
# _R or _SL of the ASAP7 cell names).
awk '
/^[ \t]*(module|input|output|inout|wire|assign|endmodule)[ \t]/ { next }
/^[ \t]*[A-Za-z][A-Za-z0-9_]*[ \t]+[^ \t(]+[ \t]*\($/ || /^[ \t]*[A-Za-z][A-Za-z0-9_]*[ \t]+\\[^ \t]+[ \t]+\($/ {
    cell = $1
    total++
    if (cell ~ /^fakeregfile_/) { macros++; next }
    standard++
    if (cell ~ /_ASAP7_75t_SL$/) slvt++
    else if (cell ~ /_ASAP7_75t_L$/) lvt++
    else if (cell ~ /_ASAP7_75t_R$/) rvt++
    else other++
    if (cell ~ /^(DFF|SDF)/) flops++
    else if (cell ~ /^(DHL|DLL)/) latches++
    else if (cell ~ /^ICG/) gates++
    else if (cell ~ /^(BUF|INV|HB)/) buffers++
    else if (cell ~ /^TIE/) ties++
}
END {
    if (total == 0) { print "cell_counts.sh: no instances found" > "/dev/stderr"; exit 1 }
    printf "instances          %7d\n", total
    printf "macros             %7d\n", macros
    printf "standard cells     %7d\n", standard
    printf "  flip-flops       %7d\n", flops
    printf "  latches          %7d\n", latches
    printf "  clock gates      %7d\n", gates
    printf "  buffers, inverters %5d\n", buffers
    printf "  tie cells        %7d\n", ties
    printf "  LVT              %7d  %5.1f%%\n", lvt, 100 * lvt / standard
    printf "  RVT              %7d  %5.1f%%\n", rvt, 100 * rvt / standard
    printf "  SLVT             %7d  %5.1f%%\n", slvt, 100 * slvt / standard
    if (other) printf "  unknown Vt       %7d\n", other
}' "$1"
