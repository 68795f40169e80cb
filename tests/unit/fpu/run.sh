#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
out=build/fpu
jobs=${JOBS:-2}
seed=${SEED:-1}
status=0

command -v verilator > /dev/null || { echo "FAIL verilator not found"; exit 1; }
python3 tests/unit/fpu/gen_vectors.py --out "$out/vectors" --seed "$seed" || { echo "FAIL vector generation"; exit 1; }

declare -A sources=(
  [fmul]="rtl/oei_fmul.sv"
  [fadd]="rtl/oei_fadd.sv rtl/oei_fadd_lzc.sv"
  [acc]="rtl/oei_pkg.sv rtl/oei_acc_bank.sv"
)
declare -A benches=([fmul]=oei_fmul_tb [fadd]=oei_fadd_tb [acc]=oei_acc_bank_tb)

for unit in fmul fadd acc; do
  bench=${benches[$unit]}
  log="$out/$unit.sim.log"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal --top-module "$bench" --Mdir "$out/obj_$unit" -o "$bench" \
       ${sources[$unit]} "tests/unit/fpu/$bench.sv" > "$out/$unit.build.log" 2>&1; then
    echo "FAIL $unit: build, see $out/$unit.build.log"
    status=1
    continue
  fi
  timeout 300 "$out/obj_$unit/$bench" "+vectors=$out/vectors/$unit.txt" > "$log" 2>&1
  code=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [[ "$last" == "BENCH PASS"* ]] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $unit: ${last#BENCH PASS }"
  else
    echo "FAIL $unit: exit $code, ${last:-no verdict}, see $log"
    status=1
  fi
done
exit $status
