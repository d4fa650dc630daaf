#!/bin/bash
# Equivalence of the layout netlist to the RTL

set -uo pipefail

layout=${1:-}
work=${2:-build/checks/equiv}
threads=${CHECK_THREADS:-4}
wall=${EQUIV_WALL_S:-900}
flow_dir=${FLOW_DIR:-build/flow}
platform_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lanes=${LANES:-4}
design_file=${DESIGN_FILE:-design.json}
rtl_files=${EQUIV_RTL_FILES:-${RTL_FILES:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")}}
rtl_defines=${RTL_DEFINES-$(python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1])).get("defines", {}).items()))' "$design_file")}
sram_macro=${SRAM_MACRO:-fakeram7_64x256}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}

fail() {
  echo "equiv: FAIL, $*"
  exit 1
}

# Check the inputs
[ -n "$layout" ] || fail "no layout given"
[ -f "$layout" ] || fail "no layout at $layout"
stages=${EQUIV_STAGES:-$flow_dir/synth_stages}
[ -f "$stages/hints.lec" ] || fail "no synthesis stages at $stages (synthesize -stages)"
for file in $rtl_files; do
  [ -f "$file" ] || fail "no RTL file $file"
done

# Prepare the folders
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/job.yaml"
mkdir -p "$work/in"
echo "equiv: layout $layout, work folder $work, $threads threads"

# Collect the slow-corner libraries
lib_dir=$platform_dir/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | sort | head -1)")
  done
  libraries+=("$(ls "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib | sort | head -1)")
done
libraries+=("$lib_dir/$sram_macro.lib")
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "missing library $library"
done

# Write the reference without scan_out
echo "equiv: writing the reference, LANES = $lanes${rtl_defines:+, defines $rtl_defines}"
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done
define_flags=()
for define in $rtl_defines; do
  define_flags+=(-D "$define")
done
$synth ref --top pgu -G LANES="$lanes" "${define_flags[@]}" --threads "$threads" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl_files > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; fail "reference not written, see $work/ref.log"; }
grep -q '^stop' "$work/in/ref.findings" && fail "the reference was refused, see $work/in/ref.findings"

# Let x in the reference take any value only where the findings name one
# Out-of-range reads in the scan unit give x in simulation and any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference holds x ($(grep -Ec '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings") findings), golden_x dont_care"
fi

# Write the netlist without scan_out
echo "equiv: writing the netlist"
PLATFORM_DIR=$platform_dir SRAM_MACRO=$sram_macro EQUIV_DEF=$layout EQUIV_NETLIST=$work/in/net.v \
  openroad -exit -no_init -threads "$threads" tools/equiv.tcl > "$work/netlist.log" 2>&1 \
  || { tail -5 "$work/netlist.log"; fail "netlist not written, see $work/netlist.log"; }
grep "^equiv netlist:" "$work/netlist.log"
[ -f "$work/in/net.v" ] || fail "netlist not written, see $work/netlist.log"

# Link the synthesis stages in as hints
cp -al "$(realpath "$stages")" "$work/in/stages" 2>/dev/null || cp -a "$(realpath "$stages")" "$work/in/stages"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: pgu"
  echo "verilog_design2_top: pgu"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

# Run the check
# Only exit 0 is a proof. Exit 2 means no answer, which can hide a real difference.
echo "equiv: running $equiv --config $work/job.yaml"
start=$SECONDS
(cd "$work" && timeout $((wall + 300)) $equiv --config job.yaml > run.log 2>&1)
status=$?
grep -E "Verdict|not equivalent|differ" "$work/run.log" | tail -5 | sed 's/^.*\] //'
echo "equiv: checker exit $status after $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  fail "checker exit $status, see $work/run.log"
fi
grep -q "Verdict: EQUIVALENT" "$work/run.log" || fail "no verdict of equivalence in $work/run.log"
echo "equiv: PASS, $layout is equivalent to the RTL with scan_en at 0"
