#!/bin/bash
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 NETLIST OUT_DIR \"FIRST-LAST ...\" [PLUSARG ...]"
  exit 2
fi
netlist=$1
out=$2
runs=$3
shift 3
jobs=${BIST_JOBS:-4}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
started=$(date +%s)

finish() {
  echo "bist netlist: wall time $(( $(date +%s) - started )) s"
  echo "$1"
  [ "${1%%:*}" = "BIST NETLIST PASS" ]
  exit $?
}

mkdir -p "$out"
[ -f "$netlist" ] || finish "BIST NETLIST FAIL: no netlist $netlist"

# FLIP-FLOP DELAYS
python3 scripts/flop_delay_sdf.py "$netlist" "$out/flops.sdf" || finish "BIST NETLIST FAIL: no flip-flop delays"

# COMPILE
# The memory model's timing branch takes its inputs from $setuphold's delayed
# signals, which Icarus leaves undriven, so its functional branch is used.
# Specify paths must be on for the flip-flop delays to be annotated.
compile_start=$(date +%s)
iverilog -g2012 -gspecify -DFUNCTIONAL -s bist_netlist_tb -o "$out/bist.vvp" tb/bist_netlist_tb.sv "$netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/iverilog.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -qi "error" "$out/iverilog.log"; then
  grep -i "error" "$out/iverilog.log" | head -5
  finish "BIST NETLIST FAIL: iverilog exit $status, see $out/iverilog.log"
fi
echo "compile: $(( $(date +%s) - compile_start )) s"

# SIMULATIONS
# Each run resets the chip and tests its range of macros one at a time. The
# runs are independent, so up to BIST_JOBS of them go side by side.
rm -f "$out"/macros_*.log "$out"/macros_*.rc
simulation_start=$(date +%s)
for range in $runs; do
  (
    vvp -n "$out/bist.vvp" +sdf="$out/flops.sdf" +first_macro="${range%-*}" +last_macro="${range#*-}" "$@" \
      > "$out/macros_$range.log" 2>&1
    echo $? > "$out/macros_$range.rc"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# RESULTS
# Icarus splits the escaped flop names at their dots, warns that it cannot
# find u_core, and then finds the whole name. Any other SDF line is a fault.
expected=0
passed=0
faults=""
for range in $runs; do
  log="$out/macros_$range.log"
  expected=$(( expected + ${range#*-} - ${range%-*} + 1 ))
  rc=$(cat "$out/macros_$range.rc" 2>/dev/null || echo none)
  grep -E "^(note|PASS|FAIL|ERROR|BIST NETLIST)" "$log"
  if grep "^SDF" "$log" | grep -qv "Cannot find u_core in scope"; then
    grep "^SDF" "$log" | grep -v "Cannot find u_core in scope" | head -5
    faults="$faults, SDF annotation of macros $range"
  fi
  grep -q "^BIST NETLIST" "$log" || faults="$faults, no result from macros $range"
  [ "$rc" = 0 ] || faults="$faults, macros $range exit $rc"
  passed=$(( passed + $(grep -c "^PASS  BIST macro" "$log") ))
done
echo "simulation: $(( $(date +%s) - simulation_start )) s, $jobs runs at a time"
[ -z "$faults" ] && [ "$passed" -eq "$expected" ] && finish "BIST NETLIST PASS: $passed of $expected memories pass"
finish "BIST NETLIST FAIL: $passed of $expected memories pass${faults}"
