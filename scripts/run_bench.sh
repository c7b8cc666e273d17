#!/usr/bin/env bash
# Build the slice testbench with Verilator and run every bench run, printing each run's last line
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/h_tb
obj=$build/obj
mkdir -p "$build/logs"

# packages first, then the rest of the RTL, the memory and cell models, and the bench
rtl=(rtl/llc_pkg.sv rtl/llc_dected_pkg.sv)
for f in rtl/*.sv; do
  case "$f" in
    rtl/llc_pkg.sv|rtl/llc_dected_pkg.sv) ;;
    *) rtl+=("$f") ;;
  esac
done
models=(tb/models/llc_mem_fault_pkg.sv)
for f in tb/models/*.sv; do
  [ "$f" = tb/models/llc_mem_fault_pkg.sv ] || models+=("$f")
done
bench=(tb/llc_tb_pkg.sv tb/llc_slice_tb.sv)

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
  --top-module llc_slice_tb -Mdir "$obj" -o Vllc_slice_tb \
  "${rtl[@]}" "${models[@]}" tb/cells/*.sv "${bench[@]}" > "$build/logs/build.log" 2>&1 \
  || { tail -n 30 "$build/logs/build.log"; exit 1; }

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2 +fwd=0"
  "+test=tag_errors"
  "+test=data_errors"
  "+test=config"
  "+test=core_reset"
  "+test=ras_reset"
  "+test=credits"
  "+test=review"
  "+test=write_buffer"
)

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$obj/Vllc_slice_tb" $run +period_ns=1.111 > "$log" 2>&1 || true
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$((total + ms))
  last=$(grep -v '^- ' "$log" | grep -v '^%Error: .*Verilog \$stop' | grep -v '^Aborting' | tail -n 1)
  grep -h '^FIGURE' "$log" || true
  printf '%-28s %6d ms  %s\n' "$name" "$ms" "$last"
  case "$last" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
echo "total ${total} ms"
exit $status
