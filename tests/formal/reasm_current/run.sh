#!/bin/bash
# Sequential equivalence of surviving mutant 17 with the reassembler engine.
#
# Mutant 17 of sign-off's mutants check holds the condition of `if (cell_valid)`
# in state IDLE at 1 in the logic of `current` only, so that `current` follows
# `cell_circuit` in every IDLE cycle. This script writes that mutant from
# rtl/reasm_engine.sv with sed, builds a miter of the engine and the mutant in
# Yosys, and asks ABC's dprove (signal correspondence, induction and
# property-directed reachability) whether any input sequence from the all-zero
# register state tells them apart. The engine's inputs are left free, so a proof
# covers every sequence the chip can give it; reset is one of those inputs, so the
# reset state and all that follows it are covered. Undefined constants are set to
# 0 in both designs alike.
#
# Two controls run beside it: an unchanged copy (must prove equivalent) and a
# mutant that loads `current` in HEADER_HIGH as well (must be told apart). Any
# other answer, a time-out or a missing tool fails the script.
#
# Environment: RTL_DIR (default rtl/), BUILD_DIR (default build/formal/reasm_current),
# MUTANT_EDIT (a sed expression that replaces the mutant's edit; used to show the
# check failing on a mutant that is not equivalent).
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/formal/reasm_current}
limit=${TIME_LIMIT:-600}
for tool in yosys yosys-abc sed timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL reasm_current: $tool not found"; exit 1; }
done
[ -f "$rtl/reasm_engine.sv" ] || { echo "FAIL reasm_current: $rtl/reasm_engine.sv not found"; exit 1; }
rm -rf "$build"; mkdir -p "$build"

# The mutant: `current <= cell_circuit;` ahead of `if (cell_valid)` in IDLE.
mutant_edit=${MUTANT_EDIT:-'/^        IDLE: begin$/a\          current <= cell_circuit;'}
# Control: the same load at the start of HEADER_HIGH, which changes what the
# state reads use when cell_circuit moves during a cell.
bad_edit='/^        HEADER_HIGH: begin$/a\          current <= cell_circuit;'

# make VARIANT EDIT: writes reasm_engine_VARIANT from the engine with EDIT and
# checks that the edit added exactly one line.
make_variant() {
  local name=$1 edit=$2 file=$build/$1.sv
  sed -e "s/^module reasm_engine (/module reasm_engine_$name (/" ${edit:+-e "$edit"} \
    "$rtl/reasm_engine.sv" > "$file"
  local added
  added=$(diff "$rtl/reasm_engine.sv" "$file" | grep -c '^>')
  local want=2
  [ -z "$edit" ] && want=1
  if [ "$added" -ne "$want" ]; then
    echo "FAIL reasm_current: the edit for $name did not apply ($added lines differ from the engine, expected $want)"
    exit 1
  fi
}
make_variant same ""
make_variant mutant "$mutant_edit"
make_variant bad "$bad_edit"

# prove VARIANT: prints 'equivalent', 'different' or 'undecided'
prove() {
  local name=$1
  cat > "$build/$name.ys" <<EOS
read_verilog -sv $rtl/reasm_engine.sv
read_verilog -sv $build/$name.sv
prep
async2sync
setundef -zero
miter -equiv -flatten -make_assert reasm_engine reasm_engine_$name miter
hierarchy -top miter
zinit -all
flatten
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
simplemap
dffunmap
aigmap
opt_clean
setundef -zero
stat
write_aiger -zinit -no-startoffset $build/$name.aig
EOS
  if ! yosys -q -l "$build/$name.yosys.log" "$build/$name.ys" > /dev/null 2>&1; then
    echo "undecided (yosys failed, see $build/$name.yosys.log)"
    return
  fi
  timeout "$limit" yosys-abc -c "read_aiger $build/$name.aig; strash; print_stats; dprove; print_status" \
    > "$build/$name.abc.log" 2>&1
  local status
  status=$(grep -o '^Status = -\?[0-9]*' "$build/$name.abc.log" | tail -1)
  if grep -q '^Networks are equivalent' "$build/$name.abc.log" && [ "$status" = "Status = 1" ]; then
    echo equivalent
  elif grep -q '^Networks are not equivalent' "$build/$name.abc.log" && [ "$status" = "Status = 0" ]; then
    echo different
  else
    echo "undecided (see $build/$name.abc.log)"
  fi
}

errors=0
check() {
  local name=$1 want=$2 got
  got=$(prove "$name")
  if [ "$got" = "$want" ]; then
    echo "ok   $name: $got, as expected"
  else
    echo "ERROR $name: $got, expected $want"
    errors=$((errors + 1))
  fi
}
check same equivalent
check bad different
check mutant equivalent
if [ "$errors" -eq 0 ]; then
  echo "PASS reasm_current: mutant 17 is equivalent to the engine"
else
  echo "FAIL reasm_current: $errors errors"
  exit 1
fi
