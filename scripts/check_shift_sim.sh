#!/usr/bin/env bash
# Scan shift simulation through every chain of the gate-level netlist, in Verilator
# Usage: scripts/check_shift_sim.sh tile TILE_NETLIST
#        scripts/check_shift_sim.sh top TOP_NETLIST TILE_NETLIST
# SHIFT_SIM_WORK sets the work folder and SHIFT_SIM_SEED the random seed.
set -uo pipefail

level=${1:-}
case "$level" in
  tile)
    [ $# -eq 2 ] || { echo "usage: $0 tile TILE_NETLIST"; exit 2; }
    tile_netlist=$2
    netlists=("$tile_netlist")
    chains=4
    bench=shift_sim_tile_tb
    ;;
  top)
    [ $# -eq 3 ] || { echo "usage: $0 top TOP_NETLIST TILE_NETLIST"; exit 2; }
    top_netlist=$2
    tile_netlist=$3
    netlists=("$top_netlist" "$tile_netlist")
    chains=32
    bench=shift_sim_top_tb
    ;;
  *)
    echo "usage: $0 tile|top NETLIST..."
    exit 2
    ;;
esac

work=${SHIFT_SIM_WORK:-build/shift_sim/$level}
seed=${SHIFT_SIM_SEED:-1}
threads=4
mkdir -p "$work"
rm -f "$work"/trace.log "$work"/build.log "$work"/run.log "$work"/$bench

fail() {
  echo "shift_sim $level: FAIL $*"
  exit 1
}

for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# A netlist that a running flow is still writing has no endmodule at its end
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "$netlist is missing or empty"
  tail -n 3 "$netlist" | grep -q '^endmodule' || fail "$netlist does not end with endmodule"
done

# Cell models
# The kit's behavioural models use primitives that Verilator does not take, so the
# cells come from the Liberty functions instead. That import skips the clock gates,
# whose models are in tb/shift_sim_cells.sv.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_commands=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for library in "$liberty_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      [ -e "$library" ] || fail "no $group $vt Liberty in $liberty_dir"
      read_commands+="read_liberty -ignore_miss_func $library; "
    done
  done
done
yosys -q -p "$read_commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "Yosys could not read the Liberty (see $work/cells.log)"

# Netlist trace
python3 scripts/scan_chain_trace.py "$tile_netlist" ${top_netlist:+"$top_netlist"} > "$work/trace.log" 2>&1
trace_status=$?
grep -E 'FAIL|^trace: scan flops' "$work/trace.log" | sed "s/^trace:/shift_sim $level: netlist trace:/"
plusargs=()
for ((chain = 0; chain < chains; chain++)); do
  traced=$(awk -v chain=$chain '$2 == "chain" && $3 == chain && $4 == "length" {print $5, $7}' "$work/trace.log")
  if [ -z "$traced" ]; then
    traced="-1 -1"
  fi
  read -r length inversion <<< "$traced"
  plusargs+=("+length_$chain=$length" "+inversion_$chain=$inversion")
done
scan_flops=$(awk '$2 == "scan" && $3 == "flops" {print $4}' "$work/trace.log")
[ -n "$scan_flops" ] || fail "the trace gave no scan flop count (see $work/trace.log)"

# Build
sources=("$work/cells.v" tb/shift_sim_cells.sv "${netlists[@]}")
if [ "$level" = top ]; then
  sources+=("$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v")
fi
build_start=$(date +%s)
timeout 3600 verilator --binary --timing -j $threads --top-module $bench \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --Mdir "$work/obj" -o "../$bench" \
  "${sources[@]}" tb/$bench.sv > "$work/build.log" 2>&1
build_status=$?
build_seconds=$(( $(date +%s) - build_start ))
[ $build_status -eq 0 ] && [ -x "$work/$bench" ] \
  || fail "Verilator build ended with status $build_status (see $work/build.log)"

# Run from a random start
run_start=$(date +%s)
timeout 3600 "$work/$bench" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
  +scan_flops=$scan_flops "${plusargs[@]}" > "$work/run.log" 2>&1
run_status=$?
run_seconds=$(( $(date +%s) - run_start ))
grep -E 'FAIL|%Error|Assertion' "$work/run.log" | head -40

# Summary by chain group
if [ "$level" = tile ]; then
  groups=("chains 0 to 3:0 1 2 3")
else
  groups=("group 0 (tiles 0 and 6):0 1 2 3 24 25 26 27"
          "group 1 (tiles 1 and 7):4 5 6 7 28 29 30 31"
          "group 2 (tiles 2 and 4):8 9 10 11 16 17 18 19"
          "group 3 (tiles 3 and 5):12 13 14 15 20 21 22 23")
fi
index=0
for entry in "${groups[@]}"; do
  name=${entry%%:*}
  members=${entry#*:}
  awk -v name="$name" -v members="$members" -v group=$index -v level=$level '
    BEGIN { count = split(members, list, " "); for (i = 1; i <= count; i++) wanted[list[i]] = 1 }
    { gsub(",", "") }
    $2 == "chain" && ($3 in wanted) && $4 == "length" {
      seen++
      if (min == "" || $5 < min) min = $5
      if ($5 > max) max = $5
      bits += $9
      misses += $11
    }
    $2 == "FAIL" && $3 == "chain" && ($4 in wanted) { failed[$4] = 1 }
    $2 == "group" && $3 == group && $4 == "pulse" {
      clock_line = 1
      clock_errors = $6 + $9
      clock_text = sprintf(", %d pulse and %d scan_out timing errors, capture changed %d bits", $6, $9, $12)
      if ($12 == 0 || $19 == 0) clock_errors++
    }
    END {
      for (chain in failed) bad++
      ok = seen == count && misses == 0 && bad == 0
      if (level == "top") ok = ok && clock_line && clock_errors == 0
      if (level == "top" && !clock_line) clock_text = ", no pulse or capture result"
      printf "shift_sim %s: %s, %d of %d chains run, lengths %s to %s, %d bits compared, %d mismatches, %d chains failed%s\n",
             name, ok ? "pass" : "FAIL", seen, count, min == "" ? "-" : min, max == "" ? "-" : max,
             bits, misses, bad, clock_text
    }' "$work/run.log"
  index=$((index + 1))
done
chain_lines=$(grep -c '^shift_sim: chain [0-9]* length' "$work/run.log")
grep -E '^shift_sim: [0-9]+ flops|^shift_sim: (capture|top|scan_phase)' "$work/run.log" \
  | sed "s/^shift_sim:/shift_sim $level:/"

echo "shift_sim $level: Verilator build ${build_seconds} s, run ${run_seconds} s, seed $seed"
if [ $trace_status -eq 0 ] && [ $run_status -eq 0 ] && [ "$chain_lines" -eq $chains ] \
   && ! grep -q 'FAIL' "$work/run.log" && [ "$(grep '^shift_sim:' "$work/run.log" | tail -n 1)" = "shift_sim: PASS" ]; then
  echo "shift_sim $level: PASS"
  exit 0
fi
echo "shift_sim $level: FAIL (trace status $trace_status, run status $run_status, $chain_lines of $chains chains reported)"
exit 1
