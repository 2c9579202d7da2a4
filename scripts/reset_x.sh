#!/usr/bin/env bash
set -euo pipefail

fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  shift
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/reset_x}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"
design=${DESIGN:-design.json}

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_x FAIL: $tool not found" >&2
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "reset_x FAIL: PDK_ROOT is not set" >&2
  exit 1
fi

# sram models
# The kit models use mem before declaring it, which Icarus rejects, so the
# declaration is moved up. Their per-access messages are turned off.
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out/kit"
rm -f "$out"/kit/*.v
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["macros"]))'); do
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/^ *output \[DATA_WIDTH-1:0\] dout1;/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      "$sram_dir/$macro.v" > "$out/kit/$macro.v"
done

# rtl list
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))')

# The fault run takes the reset away from dec_valid in a copy of the output
# stage and must fail.
if [ "$fault" = 1 ]; then
  mkdir -p "$out/rtl"
  sed "/^ *dec_valid <= 1'b0;$/d" rtl/ptrk_output.v > "$out/rtl/ptrk_output.v"
  if cmp -s rtl/ptrk_output.v "$out/rtl/ptrk_output.v"; then
    echo "reset_x FAIL: fault not inserted" >&2
    exit 1
  fi
  rtl=("${rtl[@]/#rtl\/ptrk_output.v/$out/rtl/ptrk_output.v}")
fi

# compile, with the kit's own cell models for the clock gate and mux2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_x_tb -o "$out/reset_x.vvp" \
  tb/reset_x_tb.v "${rtl[@]}" "$out"/kit/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$out/compile.log" 2>&1 || {
    cat "$out/compile.log" >&2
    echo "reset_x FAIL: compile" >&2
    exit 1
  }

# run
timeout 900 vvp -n "$out/reset_x.vvp" 2>&1 | tee "$out/run.log"
grep -q '^reset_x PASS' "$out/run.log"
