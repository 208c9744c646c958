#!/usr/bin/env bash
# =============================================================================
# crc_kat.sh          Run the CRC known-answer test with Icarus
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
test_file=${1:-$root/tests/cases/crc_kat.sv}

if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "crc_kat: FLOW_HOME is not set"
  exit 1
fi
for tool in iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "crc_kat: $tool not found"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The RVT library file holds the clock gate model and its latch primitive
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! iverilog -g2012 -s crc_kat -o "$work/crc_kat.vvp" \
    "$root/rtl/dwm_crc_pkg.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_seg.sv" \
    "$root/rtl/seg_buffer.sv" \
    "$root/rtl/fp_hash.sv" \
    "$root/rtl/ingest_lane.sv" \
    "$root/tb/macros/fakeregfile_128x64.v" \
    "$root/tests/cases/icg_lvt_model.v" \
    "$stdcell" \
    "$test_file" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "crc_kat: compile failed"
  exit 1
fi

vvp -n "$work/crc_kat.vvp" | tee "$work/run.log"

# A run without the closing line, or with a failure in it, fails
grep -Eq '^crc_kat: [0-9]+ passed, 0 failed$' "$work/run.log"
