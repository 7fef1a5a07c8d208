#!/bin/bash
# Usage: run_bench.sh MAX_INNER_OFFSET (CASES SEED | STREAM_FILE)
set -euo pipefail

max_offset=${1:-128}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

if [[ ${2:-} == *.beats ]]; then
  name=$(basename "$2" .beats)
  work=${FRONT_BUILD:-$root/build/front}/bench_${max_offset}_$name
  mkdir -p "$work"
  python3 "$here/make_cases.py" --max-offset "$max_offset" --beats "$2" --seed 1 --out "$work"
  seed=1
else
  seed=${3:-1}
  work=${FRONT_BUILD:-$root/build/front}/bench_${max_offset}_$seed
  mkdir -p "$work"
  python3 "$here/make_cases.py" --max-offset "$max_offset" --count "${2:-1500}" --seed "$seed" --out "$work"
fi
cases=$(wc -l < "$work/packets.hex")

verilator --binary --timing --assert -Wno-fatal -j 4 \
  --top-module tb_front -Mdir "$work/obj" \
  -GMAX_INNER_OFFSET="$max_offset" -GCASES="$cases" -GSEED="$seed" -GCASE_DIR="\"$work\"" \
  "$here/pim_clock_gate.sv" \
  "$root/rtl/pim_ingress.sv" "$root/rtl/pim_parser.sv" "$root/rtl/pim_aligner.sv" \
  "$root/rtl/pim_normalizer.sv" "$root/rtl/pim_front.sv" "$here/tb_front.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "FAIL bench did not build"; exit 1; }

"$work/obj/Vtb_front" | tee "$work/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$work/run.log"
