#!/usr/bin/env bash
# Writes two bad inputs for the scan shift simulation: a chain description with two neighbours swapped, and a netlist with one shift input left open
set -eu
cd "$(dirname "$0")/../.."
chains=${1:?usage: tests/cases/scan_flush_broken.sh CHAINS NETLIST OUTPUT_DIR}
netlist=${2:?usage: tests/cases/scan_flush_broken.sh CHAINS NETLIST OUTPUT_DIR}
out=${3:?usage: tests/cases/scan_flush_broken.sh CHAINS NETLIST OUTPUT_DIR}
mkdir -p "$out"

# Positions 100 and 101 of the first chain change places
awk '
  /^chain/ { chain++; position = -1 }
  /^  / && chain == 1 { position++ }
  chain == 1 && position == 100 { held = $0; next }
  { print }
  chain == 1 && position == 101 { print held }
' "$chains" >"$out/swapped.chains"

# The flop in the middle of the first chain loses its shift input
middle=$(awk '/^chain/ { chain++; next } /^end/ { if (chain == 1) { print names[int(count / 2)]; exit } } chain == 1 { names[count++] = $1 }' "$chains")
[ -n "$middle" ] || { echo "no chain in $chains" >&2; exit 1; }
MIDDLE="$middle" perl -0pe 's/((?:\\|\s)\Q$ENV{MIDDLE}\E\s*\([^;]*?\.SI\()[^)]*\)/$1)/s or die "no flop $ENV{MIDDLE}\n"' \
  "$netlist" >"$out/broken.v"
echo "$middle" >"$out/broken.flop"
