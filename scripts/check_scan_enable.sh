#!/usr/bin/env bash
# scan_en arrivals at the tile, the top and the flat design, at both corners
# Usage: scripts/check_scan_enable.sh [tile|top|flat slow|fast]
set -uo pipefail

setups=(tile top flat)
corners=(slow fast)
if [ $# -eq 2 ]; then
  setups=("$1")
  corners=("$2")
elif [ $# -ne 0 ]; then
  echo "usage: $0 [tile|top|flat slow|fast]"
  exit 2
fi

work=${ESE_SCAN_ENABLE_DIR:-build/scan_enable}
export ESE_SCAN_ENABLE_DIR=$work
export ESE_TOP_NETLIST=${ESE_TOP_NETLIST:-build/ese_top/6_final.v}
export ESE_TOP_SPEF=${ESE_TOP_SPEF:-build/ese_top/6_final.spef}
export ESE_TILE_NETLIST=${ESE_TILE_NETLIST:-build/ese_tile/6_final.v}
export ESE_TILE_SPEF=${ESE_TILE_SPEF:-build/ese_tile/6_final.spef}
export ESE_TILE_VIEWS=${ESE_TILE_VIEWS:-${TOP_TILE_ABSTRACT:-build/ese_tile/views}}
export ASAP7_USE_VT=${ASAP7_USE_VT:-RVT LVT}
session_limit=${ESE_SCAN_ENABLE_TIMEOUT:-3600}

fail() {
  echo "scan_enable: FAIL $*"
  exit 1
}

command -v sta > /dev/null || fail "sta is not installed"
command -v timeout > /dev/null || fail "timeout is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$work" || fail "cannot write $work"

# Sessions
for setup in "${setups[@]}"; do
  for corner in "${corners[@]}"; do
    echo "scan_enable: $setup $corner started"
    rm -f "$work/scan_enable_${setup}_$corner".{rpt,log,time}
    start=$(date +%s)
    ESE_SETUP=$setup ESE_CORNER=$corner timeout "$session_limit" \
      sta -no_init -no_splash -threads 2 -exit scripts/report_scan_enable.tcl \
      > "$work/scan_enable_${setup}_$corner.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$work/scan_enable_${setup}_$corner.time"
  done
done

# Summary
# A session passes only with exit status 0, a result line, a report that
# ends in PASS, and no tool error or unmatched name in its log. Taps and
# fill have no Liberty view and become black boxes, which is expected.
summary=$work/summary.rpt
failed=0
{
  echo "scan_en from the port to every SE pin, ps"
  echo
  printf '%-5s %-5s %6s %8s %8s %8s %8s %7s  %s\n' setup corner pins max min lead lag time_s result
} > "$summary"

for setup in "${setups[@]}"; do
  for corner in "${corners[@]}"; do
    report=$work/scan_enable_${setup}_$corner.rpt
    log=$work/scan_enable_${setup}_$corner.log
    read -r status seconds < "$work/scan_enable_${setup}_$corner.time" || { status=missing; seconds=0; }
    problems=()
    [ "$status" = 0 ] || problems+=("exit status $status")
    row=$(grep -E "^result $setup $corner " "$report" 2> /dev/null)
    [ -n "$row" ] || problems+=("no result line")
    if ! tail -n 1 "$report" 2> /dev/null | grep -qx PASS; then
      verdict=$(grep -E '^FAIL' "$report" 2> /dev/null | tail -n 1)
      [ -n "$verdict" ] || verdict=$(grep -E '^Error' "$log" 2> /dev/null | head -n 1)
      problems+=("${verdict:-no verdict in $report}")
    fi
    if grep -v 'Creating black box for' "$log" 2> /dev/null | grep -qE '^Error|^\[ERROR|^Warning.* not found'; then
      problems+=("tool errors or unmatched names in $log")
    fi
    read -r _ _ _ _ pins _ latest _ earliest _ lead _ lag <<< "${row:-- - - - - - - - - - - - -}"
    result=PASS
    if [ ${#problems[@]} -gt 0 ]; then
      result=FAIL
      for problem in "${problems[@]}"; do
        result="$result, $problem"
      done
      failed=1
    fi
    printf '%-5s %-5s %6s %8s %8s %8s %8s %7s  %s\n' "$setup" "$corner" \
      "$pins" "$latest" "$earliest" "$lead" "$lag" "$seconds" "$result" >> "$summary"
  done
done

cat "$summary"
if [ $failed -ne 0 ]; then
  echo "scan_enable: FAIL (reports in $work)"
  exit 1
fi
echo "scan_enable: PASS"
