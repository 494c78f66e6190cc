#!/usr/bin/env bash
# Reset X check on a netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: run_xcheck.sh group|top NETLIST [GROUP_NETLIST]"
level=$1
netlist=$2
group_netlist=${3:-}
out=${XCHECK_OUT:-build/sims/xcheck_$level}
cells=${CELL_MODELS:-}
timeout_s=${XCHECK_TIMEOUT:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Collect the sources of the level
sources=("$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
case "$level" in
  group)
    sources+=("$netlist" tb/xcheck/xcheck_group_tb.sv)
    ;;
  top)
    [ -n "$group_netlist" ] || fail "the top needs the group's netlist"
    sources+=("$group_netlist" "$netlist" tb/thermal_sensor_model.sv tb/xcheck/xcheck_top_tb.sv)
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for file in "${sources[@]}"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "missing input '${file}'"
done

# Take the pattern clock's period from the level's functional SDC in the grade of GRADE_SUFFIX
sdc=constraints/pgc_${level}${GRADE_SUFFIX:-}_func.sdc
[ -f "$sdc" ] || fail "missing input '$sdc'"
period=$(sed -n 's/^create_clock -name pat_clk -period \([0-9.]*\) .*/\1/p' "$sdc")
[[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no single pat_clk period in $sdc"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

# Compile with the functional SRAM model
echo "xcheck: $level netlist $netlist${group_netlist:+, group netlist $group_netlist}"
start=$(date +%s.%N)
timeout "$timeout_s" iverilog -g2012 -DFUNCTIONAL -s "xcheck_${level}_tb" -P "xcheck_${level}_tb.PAT_PERIOD_NS=$period" \
  -o "$out/xcheck.vvp" "${sources[@]}" \
  > "$out/compile.log" 2>&1 || { grep -v '^.*: sorry: ifnone' "$out/compile.log" | tail -20; fail "compile failed"; }
compiled=$(date +%s.%N)
printf 'xcheck: compiled in %.1f s\n' "$(echo "$compiled - $start" | bc)"

# Simulate, keeping the log
status=0
timeout "$timeout_s" vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
finished=$(date +%s.%N)
grep -v '\$finish called' "$out/sim.log" | grep -v '^XCHECK ' || true
printf 'xcheck: simulated in %.1f s\n' "$(echo "$finished - $compiled" | bc)"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
last=$(grep -E '^XCHECK (PASS|FAIL)$' "$out/sim.log" | tail -1 || true)
[ -n "$last" ] || fail "no verdict in $out/sim.log"
echo "$last"
[ "$last" = "XCHECK PASS" ]
