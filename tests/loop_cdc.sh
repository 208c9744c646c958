#!/usr/bin/env bash
# =============================================================================
# loop_cdc.sh         Crossing loop under core and APB resets
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cfg_sync=${1:-${LOOP_CDC_CFG_SYNC:-$root/rtl/cfg_sync.sv}}
work=${LOOP_CDC_WORK:-$root/build/loop_cdc}

if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "loop_cdc: FLOW_HOME is not set"
  exit 1
fi
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "loop_cdc: $tool not found"
    exit 1
  fi
done

# The RVT library file holds the clock gate model and its latch primitive
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=(
  "$root/rtl/sync_cell.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/clock_gate.sv"
  "$cfg_sync"
  "$root/rtl/apb_regs.sv"
  "$root/tests/cases/icg_lvt_model.v"
  "$stdcell"
  "$root/tests/cases/loop_tb.sv"
)
for file in "${files[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "loop_cdc: $file not found"
    exit 1
  fi
done
echo "loop_cdc: using $(realpath "$cfg_sync")"

# Old results are removed first, so that a stale log never passes
mkdir -p "$work"
rm -f "$work/loop_tb.vvp" "$work/compile.log" "$work/run.log"

if ! iverilog -g2012 -s loop_tb -o "$work/loop_tb.vvp" "${files[@]}" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "loop_cdc: compile failed"
  exit 1
fi

plusargs=()
if [[ -n "${LOOP_CDC_SEED:-}" ]]; then
  plusargs+=("+seed=$LOOP_CDC_SEED")
fi
if [[ -n "${LOOP_CDC_APB_PHASE:-}" ]]; then
  plusargs+=("+apb_phase=$LOOP_CDC_APB_PHASE")
fi

# A hung simulation counts as a failure
status=0
timeout 300 vvp -n "$work/loop_tb.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if (( status != 0 )); then
  echo "loop_cdc: simulation ended with status $status"
  exit 1
fi

# A run without the closing line, or with a failure in it, fails
grep -Eq '^loop_cdc: [0-9]+ passed, 0 failed$' "$work/run.log"
