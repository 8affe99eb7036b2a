#!/bin/bash
# Equivalence of a netlist with the RTL, run by tools.mk:
#   tools/eqcheck.sh LEVEL NETLIST FOLDER [hints DIR] [scan] [layout] [routed]
# The environment gives EQ_FILES, EQ_LIBS, EQ_CLOCKS, EQ_BLACKBOX and EQ_BUDGET_S.
# Only exit 0 is a pass: 1 is a difference, 2 and up no answer.
set -euo pipefail

level=$1
netlist=$2
# eqcheck refuses a path through a symbolic link, and inputs in its own folder
folder=$(realpath -m "$3")
shift 3
hints=""
scan=0
layout=0
routed=0
while [ $# -gt 0 ]; do
  case $1 in
    hints) hints=$2; shift 2 ;;
    scan) scan=1; shift ;;
    layout) layout=1; shift ;;
    routed) routed=1; shift ;;
    *) echo "eqcheck.sh: unknown word $1" >&2; exit 4 ;;
  esac
done

rm -rf "$folder"
mkdir -p "$folder/in"

# Reference from the RTL, macros and the black box kept as boxes
ref_args=(--top "$level" -o "$folder/in/reference.v" --findings "$folder/in/reference.findings")
for lib in $EQ_LIBS; do
  ref_args+=(--lib "$lib")
done
for box in ${EQ_BLACKBOX:-}; do
  ref_args+=(--blackbox "$box")
done
if [ $scan = 1 ]; then
  ref_args+=(--remove-port scan_out)
fi
gatesyn ref "${ref_args[@]}" $EQ_FILES 2> "$folder/reference.log"

# Scan outputs come off the netlist copy too: the port becomes a plain wire
if [ $scan = 1 ]; then
  perl -0777 -pe '
    s/(module\s+\S+\s*\()(.*?)(\);)/my ($head, $ports, $tail) = ($1, $2, $3); $ports =~ s{\s*,\s*\\?scan_out\b}{}; $ports =~ s{\\?scan_out\s*,\s*}{}; "$head$ports$tail"/se;
    s/\boutput(\s+(?:wire\s+)?\[\d+:\d+\]\s+scan_out\s*;)/wire$1/;
  ' "$netlist" > "$folder/in/netlist.v"
else
  cp "$netlist" "$folder/in/netlist.v"
fi

if [ -n "$hints" ]; then
  cp -r "$hints" "$folder/in/hints"
fi

# An x, undriven net or full_case of the RTL may take any value
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/reference.findings"; then
  golden_x=dont_care
fi

clocks=$(printf "'%s', " $EQ_CLOCKS)
# The job runs in its own folder, so every library goes in by its real path
libs=""
for lib in $EQ_LIBS; do
  libs+="'$(realpath -e "$lib")', "
done
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [${libs%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  # With two clocks the glitch and crossing guard is left to the crossings check
  if [ $(echo $EQ_CLOCKS | wc -w) -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  # A routed netlist holds the tree's clock gate copies and the spare flops,
  # which no register of the reference matches: the copies may stand for
  # their gate, and both designs start from their resets
  if [ $routed = 1 ]; then
    echo "cloned_gates: allow"
    echo "reset: {rst_mesh_n: 0, rst_ring_n: 0}"
    echo "reset_cycles: 4"
    echo "unset_registers: chosen_after_reset"
  fi
  if [ $layout = 1 ]; then
    echo "ignored_cells: [${EQ_IGNORED_CELLS// /, }]"
  fi
  if [ -n "$hints" ]; then
    echo "hints: ['in/hints']"
  fi
  echo "budget_wall_s: ${EQ_BUDGET_S:-3600}"
  echo "threads: ${EQ_THREADS:-4}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log || tail -5 run.log
exit $status
