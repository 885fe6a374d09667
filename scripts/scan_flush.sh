#!/usr/bin/env bash
# Scan shift simulation of one level through every chain, in Icarus
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

level=${1:-}
stage=${2:-4_dft}
[ -n "$level" ] || fail "usage: scripts/scan_flush.sh LEVEL [4_dft or 6_final]"
builds=${FLOW_BUILDS:-build}
work=${SCAN_DIR:-build/checks/scan_flush/$level}
# After the tree the chains are reordered by clock arrival.
chains=$builds/$level/4_dft.chains
if [ "$stage" != 4_dft ] && [ -f "$builds/$level/5_cts.chains" ]; then
  chains=$builds/$level/5_cts.chains
fi
chains=${CHAINS:-$chains}
mkdir -p "$work"
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v openroad >/dev/null || fail "openroad is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$chains" ] || fail "no chain description $chains"
start=$(date +%s)

# Netlists from the databases, or as given in NETLIST
# The top needs the partitions too, since its first chains pass through
# them: their netlists, or for the models only their ports.
levels=("$level")
if [ "$level" = lmu_top ]; then
  levels+=(lmu_out_lane lmu_inbound)
fi
netlists=()
for name in "${levels[@]}"; do
  netlist=$work/$name.v
  if [ "$name" = "$level" ] && [ -n "${NETLIST:-}" ]; then
    netlist=$NETLIST
  else
    odb=$builds/$name/$stage.odb
    [ -f "$odb" ] || fail "no database $odb"
    printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" >"$work/write_$name.tcl"
    openroad -no_init -exit "$work/write_$name.tcl" >"$work/write_$name.log" 2>&1 ||
      fail "cannot write the netlist of $odb (see $work/write_$name.log)"
  fi
  [ -f "$netlist" ] || fail "no netlist $netlist"
  netlists+=("$netlist")
done

# Testbench
# At the top, each partition is a model of its own chains, unless
# PARTITIONS=netlist shifts through the partitions' netlists as well, which
# takes about six times longer.
partitions=()
sources=("${netlists[@]}")
if [ "$level" = lmu_top ]; then
  for name in lmu_out_lane lmu_inbound; do
    inner=$builds/$name/4_dft.chains
    if [ "$stage" != 4_dft ] && [ -f "$builds/$name/5_cts.chains" ]; then
      inner=$builds/$name/5_cts.chains
    fi
    [ -f "$inner" ] || fail "no chain description $inner"
    partitions+=(--partition "$name=$inner")
    if [ "${PARTITIONS:-model}" != netlist ]; then
      partitions+=(--model "$name=$work/$name.v")
    fi
  done
  if [ "${PARTITIONS:-model}" != netlist ]; then
    sources=("${netlists[0]}" "$work/partition_models.v")
  fi
fi
python3 scripts/scan_flush.py --netlist "${netlists[0]}" --top "$level" --chains "$chains" \
  "${partitions[@]}" --out "$work" || exit 1

# Cell models
# The kit ships RVT models only, so the LVT and SLVT ones are made by
# renaming. Two changes make the run about five times faster: the timing
# checks and the gates that serve only them are cut, and each flop's pair of
# table primitives becomes one edge-triggered process. X still passes
# through D, SI and SE. The flops' outputs also get 20 ps of delay, so that
# no flop behind a clock gate or a tree buffer takes its neighbour's new
# value.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/cells"
cells=()
for model in "$models"/asap7sc7p5t_*.v "$models/empty.v"; do
  [ -f "$model" ] || fail "no cell models under $models"
  for flavor in R L SL; do
    copy=$work/cells/$(basename "$model" .v)_$flavor.v
    perl -0pe "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g; s{\n\s*// Timing.*?endspecify\n}{\n}gs; s/\bdelayed_(\w+)/\1/g;
      s/\taltos_dff_err \(xcr_0, CLK, int_fwire_d\);\n\taltos_dff \(int_fwire_IQN, notifier, CLK, int_fwire_d, xcr_0\);/\treg state;\n\talways @(posedge CLK) state <= int_fwire_d;\n\tassign int_fwire_IQN = state;/g;
      s/^(\s*)buf \((Q|QN), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/mg" "$model" >"$copy"
    cells+=("$copy")
  done
done
flop=$(sed -n '/^module SDFHx1_ASAP7_75t_L/,/^endmodule/p' "$work/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v")
echo "$flop" | grep -q 'buf #0.02 (QN' && echo "$flop" | grep -q 'always @(posedge CLK)' ||
  fail "the flop models were not rewritten (see $work/cells)"

# Compile and run
iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb "$work/scan_flush_tb.v" "${sources[@]}" \
  rtl/models/fakeregfile_64x64.sv "${cells[@]}" >"$work/compile.log" 2>&1 ||
  { grep -E 'error|Unable' "$work/compile.log" | head -10; fail "Icarus cannot compile the bench (see $work/compile.log)"; }
(cd "$work" && timeout 1800 vvp -n scan_flush.vvp >run.log 2>&1)
status=$?
[ $status -eq 0 ] || fail "vvp stopped with status $status (see $work/run.log)"

# Verdict
# Flop messages give an index into flops.txt, which holds the chain and name.
grep '^scan_flush: \(flop\|scan_out\)' "$work/run.log" | head -20 | while read -r line; do
  index=$(echo "$line" | sed -n 's/^scan_flush: flop \([0-9]*\) .*/\1/p')
  if [ -n "$index" ]; then
    echo "$line ($(sed -n "$((index + 1))p" "$work/flops.txt"))"
  else
    echo "$line"
  fi
done
summary=$(grep '^scan_flush: chains' "$work/run.log")
[ -n "$summary" ] || fail "no summary in $work/run.log"
read -r chain_count flop_count cycles checked errors unknown <<<"$(echo "$summary" |
  sed 's/^scan_flush: chains \([0-9]*\) flops \([0-9]*\) cycles \([0-9]*\) checked \([0-9]*\) errors \([0-9]*\) unknown \([0-9]*\)$/\1 \2 \3 \4 \5 \6/')"
figures="$chain_count chains, $flop_count flops checked one by one, $cycles shift cycles, $checked checks, $((($(date +%s) - start))) s"
[ "$checked" -gt 0 ] 2>/dev/null || fail "$level $stage: nothing was checked"
[ "$errors" -eq 0 ] || fail "$level $stage: $errors miscompares, $unknown of them unknown ($figures)"
echo "SCAN FLUSH PASS: $level $stage ($figures)"
