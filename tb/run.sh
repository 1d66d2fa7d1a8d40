#!/usr/bin/env bash
# Builds the tbr bench with Verilator and runs each bench.plusargs entry of design.json.
set -u
cd "$(dirname "$0")/.."

# The Makefile exports DESIGN as the top name, so the design file has a name of its own.
design=${DESIGN_FILE:-design.json}
jobs=${JOBS:-4}
out=build/tb/sim
mkdir -p "$out"

if [ ! -f "$design" ]; then
  echo "FAIL build: $design not found"
  echo "0 passed, 1 failed"
  exit 1
fi
for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL build: $tool not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Design file fields, one per line: period, then tagged file lists and plusargs
python3 - "$design" >"$out/design.txt" <<'EOF' || { echo "FAIL build: $design unreadable"; echo "0 passed, 1 failed"; exit 1; }
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
clocks = design.get("clocks") or [{}]
print("period", clocks[0].get("period_ns") or 0.90422)
seen = set()
for path in (design.get("files") or []) + sorted(glob.glob("tb/models/*.v")) + (bench.get("files") or ["tb/tbr_tb.sv"]):
    if path not in seen:
        seen.add(path)
        print("file", path)
for path in (design.get("inc") or []) + (bench.get("inc") or []):
    print("inc", path)
for entry in bench.get("plusargs") or []:
    print("run", entry)
EOF

period=$(awk '$1 == "period" {print $2}' "$out/design.txt")
mapfile -t files < <(awk '$1 == "file" {print $2}' "$out/design.txt")
mapfile -t incs < <(awk '$1 == "inc" {print "-I" $2}' "$out/design.txt")
mapfile -t runs < <(sed -n 's/^run //p' "$out/design.txt")

if [ "${#runs[@]}" -eq 0 ]; then
  echo "FAIL build: $design lists no bench.plusargs"
  echo "0 passed, 1 failed"
  exit 1
fi
for path in "${files[@]}"; do
  if [ ! -f "$path" ]; then
    echo "FAIL build: $path not found"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

if ! verilator --binary --timing -j "$jobs" --top-module tbr_tb --timescale 1ns/1ps -Wno-fatal \
    --Mdir "$out/obj" -o tbr_tb "${incs[@]}" "${files[@]}" >"$out/build.log" 2>&1; then
  echo "FAIL build: verilator failed, see $out/build.log"
  grep -m 5 '%Error' "$out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/run.${name//[^A-Za-z0-9=,_-]/_}.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/tbr_tb" $entry "+period_ns=$period" >"$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  figures=$(sed -n 's/^FIGURE \([^ ]*\) \(.*\)$/\1=\2/p' "$log" | tr '\n' ' ')
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-22s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' "$log")
    [ -z "$reason" ] && reason="exit $code, last line: $last"
    printf 'FAIL %-22s %6.1f s  %s\n' "$name" "$seconds" "$reason"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
