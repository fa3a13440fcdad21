#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

: "${EQUIV_DIR:?}" "${EQUIV_TOP:?}" "${EQUIV_CANDIDATE:?}" "${EQUIV_SOURCES:?}" "${EQUIV_LIBS:?}" "${EQUIV_CLOCKS:?}"
constants=${EQUIV_CONSTANTS:-}
removed=${EQUIV_REMOVE:-}
hints=${EQUIV_HINTS:-}
budget=${EQUIV_BUDGET_S:-900}
threads=${THREADS:-4}

# Start from an empty folder with the inputs one level below
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"
cp "$EQUIV_CANDIDATE" "$work/in/candidate.v"
if [ -n "$hints" ]; then
  cp -r "$hints" "$work/in/stages"
fi

# Write the reference, without the outputs that only the netlist drives
echo "equivalence: reference of $EQUIV_TOP from the RTL"
remove_args=()
for port in $removed; do
  remove_args+=(--remove-port "$port")
done
lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$EQUIV_TOP" "${lib_args[@]}" "${remove_args[@]}" --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Stop on findings that would let an unknown value of the reference pass
if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings"; then
  echo "equivalence: the reference holds the findings above"
  exit 1
fi

# Write the job
quoted_list() {
  local items=() item
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted_list $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list $EQUIV_CLOCKS)"
  if [ -n "$constants" ]; then
    echo "constants: {$(echo $constants | sed 's/ /, /g; s/:/: /g')}"
  fi
  if [ -n "$hints" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Run the check in its own folder, which must be no link
echo "equivalence: $EQUIV_TOP, $(basename "$EQUIV_CANDIDATE") against the RTL, budget ${budget} s"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -5 run.log

# Pass on exit 0 alone: 2 is no answer and can hide a real fault
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL, exit $status, see $work/run.log"
  exit 1
fi
echo "equivalence: PASS"
