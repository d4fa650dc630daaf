#!/bin/bash
# Port-trace check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
digest=$root/tests/trace/port_traces.txt
reference=2d95265
record=0
source=$root
for argument in "$@"; do
  case $argument in
    --record) record=1 ;;
    -*) echo "trace: unknown option $argument"; exit 1 ;;
    *) source=$argument ;;
  esac
done
start=$SECONDS
source "$root/tests/design.sh" || exit 1

# Find the RTL
[ -d "$source" ] || { echo "trace: FAIL, no folder $source"; exit 1; }
source=$(realpath "$source")
if [ ! -f "$source/$design_name" ] || [ ! -d "$source/rtl" ]; then
  echo "trace: FAIL, $source holds no rtl/ and $design_name"
  exit 1
fi
label=rtl
[ "$source" = "$root" ] || label=$(basename "$source")
work=$root/$design_build/bench/trace/$label
mkdir -p "$work"
cd "$root" || exit 1

mapfile -t rtl < <(design_rtl "$source" "$source/$design_name")
if [ ${#rtl[@]} -eq 0 ] || [ -z "${rtl[0]}" ]; then
  echo "trace: FAIL, no RTL files in $source/$design_name"
  exit 1
fi

# Record only from the reference RTL, which the digest's title names
if [ $record -eq 1 ]; then
  for file in "${rtl[@]}"; do
    name=${file#"$source"/}
    if ! git -C "$root" show "$reference:$name" 2>/dev/null | cmp -s - "$file"; then
      echo "trace: FAIL, $name differs from the reference RTL ($reference), so it cannot be recorded"
      exit 1
    fi
  done
fi

# Take the runs and files of the locked bench from the repository
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design_file")
mapfile -t bench < <(python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[2]))['bench']['files']))" "$root" "$design_file")
if [ ${#runs[@]} -eq 0 ] || [ -z "${runs[0]}" ] || [ ${#bench[@]} -eq 0 ]; then
  echo "trace: FAIL, no bench runs or files in $design_name"
  exit 1
fi
echo "trace: $design RTL from $source, ${#runs[@]} runs, work in $work"

# Bind the probe to the unit's ports
cat > "$work/trace_bind.sv" << 'EOF'
// Port trace binding

bind pgu pgu_trace_probe trace_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .ingress_tready (ingress_tready),
  .egress_tdata   (egress_tdata),
  .egress_tuser   (egress_tuser),
  .egress_tlast   (egress_tlast),
  .egress_tvalid  (egress_tvalid),
  .scan_out       (scan_out)
);
EOF

# Build the bench as sign-off does
echo "trace: building the bench"
rm -rf "$work/obj" "$work"/run_*.log
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pgu_tb -Mdir "$work/obj" \
  "${design_defines[@]/#/-D}" "${bench[@]}" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "${design_models[@]}" "${rtl[@]}" \
  "$root/tests/trace/pgu_trace_probe.sv" "$work/trace_bind.sv" \
  > "$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log"
  echo "trace: FAIL (build), see $work/build.log"
  exit 1
}
echo "trace: built in $((SECONDS - start)) s"

# Run one entry and print when it ends
run_entry() {
  local index=$1 log=$work/run_$1.log
  local begin=$SECONDS status=0
  timeout 600 "$work/obj/Vpgu_tb" ${runs[$index]} +period_ns=0.709 > "$log" 2>&1 || status=$?
  echo "run exit status $status" >> "$log"
  echo "trace: run $((index + 1)) of ${#runs[@]} (${runs[$index]}) ended in $((SECONDS - begin)) s"
}

# Run every entry, four at once
jobs=${TRACE_JOBS:-4}
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_entry "$index" &
done
wait

# Turn a log into its digest lines, or into nothing when the run is not sound
digest_of() {
  awk '
    /^BENCH PASS$/ { passed = 1 }
    /^BENCH FAIL/ { failed = 1 }
    /^run exit status [0-9]+$/ { status = $4; exited = 1 }
    /^trace block [0-9]+ [0-9a-f]+$/ && length($4) == 16 {
      if ($3 != blocks) broken = 1
      block[blocks++] = $4
    }
    /^trace total [0-9]+ [0-9a-f]+$/ && length($4) == 16 { cycles = $3; total = $4; totals++ }
    END {
      if (!passed || failed || !exited || status != 0 || totals != 1 || cycles == 0 || blocks != int((cycles + 1023) / 1024) || broken) exit 1
      print "total " cycles " " total
      for (k = 0; k < blocks; k++) print "block " k " " block[k]
    }' "$1"
}

# Take one run from the record
recorded() {
  awk -v name="$1" '
    /^run / { taking = (substr($0, 5) == name); next }
    taking && NF > 0 && !/^#/ { print }' "$digest"
}

# Name the first block that differs
first_difference() {
  awk 'NR == FNR { if ($1 == "block") expected[$2] = $3; next }
       $1 == "block" && expected[$2] != $3 { print $2; found = 1; exit }
       $1 == "block" { seen[$2] = 1 }
       END { if (!found) for (k = 0; k in expected; k++) if (!(k in seen)) { print k; exit } }' "$1" "$2"
}

failed=0
for index in "${!runs[@]}"; do
  name=${runs[$index]}
  log=$work/run_$index.log
  digest_of "$log" > "$work/run_$index.digest" || {
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    echo "trace: $name: FAIL, ${verdict:-no bench verdict}, $(tail -n 1 "$log"), trace $(grep -c '^trace ' "$log") lines, see $log"
    failed=1
    continue
  }
  cycles=$(awk '$1 == "total" { print $2 }' "$work/run_$index.digest")
  if [ $record -eq 1 ]; then
    echo "trace: $name: $cycles cycles recorded"
    continue
  fi
  if [ ! -f "$digest" ]; then
    echo "trace: $name: FAIL, no record at $digest"
    failed=1
    continue
  fi
  recorded "$name" > "$work/run_$index.recorded"
  expected_cycles=$(awk '$1 == "total" { print $2 }' "$work/run_$index.recorded")
  if [ -z "$expected_cycles" ]; then
    echo "trace: $name: FAIL, run not in the record"
    failed=1
  elif cmp -s "$work/run_$index.recorded" "$work/run_$index.digest"; then
    echo "trace: $name: PASS, $cycles cycles"
  else
    block=$(first_difference "$work/run_$index.recorded" "$work/run_$index.digest")
    echo "trace: $name: FAIL, first difference in block ${block:-?} (cycles $((${block:-0} * 1024)) to" \
      "$((${block:-0} * 1024 + 1023))), $cycles cycles against $expected_cycles recorded"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "trace: FAIL in $((SECONDS - start)) s (logs in $work)"
  exit 1
fi

# Write the record
if [ $record -eq 1 ]; then
  {
    echo "# Port traces of the testbench on the RTL of commit $reference, generated by tests/trace/run.sh --record."
    echo "# That RTL closes both ports at the first edge that samples rst_n low and raises the ingress stall only in"
    echo "# the two frame cycles before a pop slot and at the slot. Later changes must keep every run to these traces."
    echo "# Each run appends +period_ns=0.709. Blocks are 1,024 cycles from the first rising edge out of reset."
    echo "# Runs:"
    for name in "${runs[@]}"; do echo "#   $name"; done
    for index in "${!runs[@]}"; do
      echo ""
      echo "run ${runs[$index]}"
      cat "$work/run_$index.digest"
    done
  } > "$digest.new" && mv "$digest.new" "$digest"
  echo "trace: recorded ${#runs[@]} runs in $digest in $((SECONDS - start)) s"
  exit 0
fi
echo "trace: PASS, ${#runs[@]} runs in $((SECONDS - start)) s"
