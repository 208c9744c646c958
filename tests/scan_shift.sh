#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh       Shift simulation of every scan chain in a database
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-$root/build/flow/place.odb}")
work=$(realpath -m "${SCAN_WORK:-$root/build/scan}")
threads=${SCAN_THREADS:-3}

fail() {
  echo "scan_shift: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -f "$database" ]] || fail "database $database not found"

stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
              SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  models+=("$stdcell/asap7sc7p5t_$family.v")
done
macros=("$root"/tb/macros/*.v)
for file in "${models[@]}" "${macros[@]}" "$root/tests/cases/scan_chains.tcl" \
            "$root/tests/cases/scan_shift_tb.sv"; do
  [[ -f "$file" ]] || fail "$file not found"
done

mkdir -p "$work"
rm -f "$work"/{netlist.v,lvt_cells.v,chains.txt,order.txt,scan_shift.vvp}

# ---------------------------------------------------------------------------
# Netlist and chain order
# ---------------------------------------------------------------------------

status=0
SCAN_DATABASE=$database SCAN_WORK=$work \
  timeout 600 openroad -no_init -no_splash -exit -threads "$threads" \
  "$root/tests/cases/scan_chains.tcl" > "$work/chains.log" 2>&1 || status=$?
grep '^scan_chains:' "$work/chains.log" || true
if (( status != 0 )); then
  tail -20 "$work/chains.log"
  fail "chain extraction ended with status $status"
fi
for file in netlist.v lvt_cells.v chains.txt; do
  [[ -s "$work/$file" ]] || fail "chain extraction wrote no $file"
done

# SCAN_NETLIST simulates another netlist against the chains of the database
netlist=$work/netlist.v
if [[ -n "${SCAN_NETLIST:-}" ]]; then
  netlist=$(realpath -m "$SCAN_NETLIST")
  [[ -f "$netlist" ]] || fail "netlist $netlist not found"
  echo "scan_shift: simulating $netlist"
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

status=0
timeout 900 iverilog -g2012 -Wno-timescale -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$root/tests/cases/scan_shift_tb.sv" "$netlist" "$work/lvt_cells.v" \
  "${models[@]}" "${macros[@]}" > "$work/compile.log" 2>&1 || status=$?
if (( status != 0 )); then
  tail -40 "$work/compile.log"
  fail "compile failed with status $status"
fi

status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" "+chains=$work/chains.txt" \
  > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
(( status == 0 )) || fail "simulation ended with status $status"

# A run without the closing line, or with a failure in it, fails
grep -Eq '^scan_shift: [0-9]+ passed, 0 failed$' "$work/run.log"
