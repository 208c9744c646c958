#!/usr/bin/env bash
# =============================================================================
# four_state.sh       Check dwm_top control outputs for unknowns
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "four_state: FLOW_HOME is not set"
  exit 1
fi
for tool in iverilog vvp jq timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "four_state: $tool not found"
    exit 1
  fi
done

# Design files, with any argument standing in for the RTL file of its name
mapfile -t sources < <(jq -r '.files[]' "$root/design.json")
mapfile -t macros < <(jq -r '.macros[]' "$root/design.json")
if (( ${#sources[@]} == 0 || ${#macros[@]} == 0 )); then
  echo "four_state: no design files in design.json"
  exit 1
fi

files=()
for source in "${sources[@]}"; do
  files+=("$root/$source")
done
for replacement in "$@"; do
  name=$(basename "$replacement")
  found=0
  for k in "${!files[@]}"; do
    if [[ $(basename "${files[$k]}") == "$name" ]]; then
      files[$k]=$(realpath "$replacement")
      found=1
    fi
  done
  if (( !found )); then
    echo "four_state: $replacement replaces no design file"
    exit 1
  fi
  echo "four_state: using $replacement"
done
for macro in "${macros[@]}"; do
  files+=("$root/tb/macros/$macro.v")
done

# The RVT library file holds the clock gate model and its latch primitive
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files+=("$root/tests/cases/icg_lvt_model.v" "$stdcell" "$root/tests/cases/four_state_tb.sv")

for file in "${files[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "four_state: $file not found"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "${files[@]}" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "four_state: compile failed"
  exit 1
fi

# A hung simulation counts as a failure
status=0
timeout 900 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if (( status != 0 )); then
  echo "four_state: simulation ended with status $status"
  exit 1
fi

# A run without the closing line, or with a failure in it, fails
grep -Eq '^four_state: [0-9]+ passed, 0 failed$' "$work/run.log"
