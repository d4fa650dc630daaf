#!/bin/bash
# Reset at the word groups
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:+$(realpath -e "$1" 2>/dev/null || echo "$1")}
tools=$(realpath "${TOOLS_MK:-$root/tools/tools.mk}")
rtl_dir=$(realpath -e "${RTL_DIR:-$root}")
lanes=${LANES:-4}
source "$root/tests/design.sh" || exit 1
work=$root/$design_build/bench/word_groups/$([ -z "$netlist" ] && echo rtl || echo netlist)
mkdir -p "$work"
cd "$work"
rm -f word_groups_in.txt word_groups_out.txt model_out.txt
start=$SECONDS

bench=("$root/tb/pgu_ref_pkg.sv" "$root/tests/reset/pgu_word_group_probe.sv")
models=("${design_models[@]}")
top=$root/tests/reset/pgu_word_group_tb.sv

if [ -z "$netlist" ]; then
  mapfile -t rtl < <(design_rtl "$rtl_dir")
  echo "word groups: $design RTL from $rtl_dir, $lanes lanes"

  # Bind the probe to the tuple bus registers, index 0 at the ingress, and to the run copies
  {
    echo "// Word group probe on the RTL"
    echo ""
    printf 'bind pgu pgu_word_group_probe #(.LANES(%d)) word_group_probe (\n  .groups({' "$lanes"
    for ((k = lanes; k >= 0; k--)); do
      printf '%stuple_control[%d].group' "$([ $k -lt $lanes ] && echo ', ')" $k
    done
    printf '}),\n  .runs({run_lane, run_centre, run_egress, run_ingress})\n);\n'
  } > rtl_bind.sv

  # Build the bench on the RTL as sign-off does
  define=("${design_defines[@]/#/-D}")
  [ "$lanes" -eq 4 ] || define+=(-DPGU_LANES=$lanes)
  echo "word groups: building the bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pgu_word_group_tb -Mdir rtl_obj \
    "${define[@]}" "${bench[@]}" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "${models[@]}" "${rtl[@]}" rtl_bind.sv \
    "$top" > build.log 2>&1 || {
    tail -n 20 build.log
    echo "word groups: FAIL (build)"
    exit 1
  }
  command=./rtl_obj/Vpgu_word_group_tb
  log=rtl.log
else
  if [ ! -s "$netlist" ]; then
    echo "word groups: no netlist at $netlist" >&2
    exit 1
  fi
  echo "word groups: netlist $netlist"

  # Copy the RVT cell models for each threshold voltage, as the kit has RVT models only
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  : > design.f
  for vt in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v; do
      copy=cells_${vt}_$(basename "$file")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
      echo "$work/$copy" >> design.f
    done
  done

  # Bind the probe to the group flops of the ingress register and of each lane region's register, and to the
  # run copies
  # The group is bits 1:0 of a region's tuple control register. Flops are read through Q, or through QN
  # inverted where the cell has only QN, as the scan flops do.
  awk '
    # Collect the group and run flops
    $3 ~ /^\(/ {
      current = ""
      if (match($2, /^\\((u_ingress\.tuple_group|region\[[0-9]+\]\.tuple_control_q)\[[01]\]|u_(ingress|egress)\.run|u_control\.run_centre|u_control\.run_lane\[[0-9]+\])\$/)) {
        name = substr($2, 2, RLENGTH - 2)
        found[name]++
        instance[name] = $2
        current = name
        if (name ~ /^region/) {
          lane = name
          sub(/^region\[/, "", lane)
          sub(/\].*/, "", lane)
          if (lane + 1 > lanes) lanes = lane + 1
        }
      }
    }

    # Find whether each flop drives Q or QN
    current != "" && /\.QN\(/ { output[current] = "QN" }
    current != "" && /\.Q\(/ { output[current] = "Q" }
    /;/ { current = "" }

    function pin(name) {
      if (found[name] != 1) { print "word groups: found " found[name] + 0 " flops named " name > "/dev/stderr"; exit 1 }
      if (output[name] == "") { print "word groups: no Q or QN on " instance[name] > "/dev/stderr"; exit 1 }
      return (output[name] == "QN" ? "~" : "") instance[name] " ." output[name]
    }

    END {
      if (lanes == 0) { print "word groups: no lane region registers found" > "/dev/stderr"; exit 1 }
      print "// Word group probe on the netlist"
      print ""
      print "bind pgu pgu_word_group_probe #(.LANES(" lanes ")) word_group_probe ("
      printf "  .groups({"
      for (k = lanes - 1; k >= 0; k--)
        printf "%s, %s, ", pin("region[" k "].tuple_control_q[1]"), pin("region[" k "].tuple_control_q[0]")
      print pin("u_ingress.tuple_group[1]") ", " pin("u_ingress.tuple_group[0]") "}),"
      printf "  .runs({"
      for (k = lanes - 1; k >= 0; k--)
        printf "%s, ", pin("u_control.run_lane[" k "]")
      print pin("u_control.run_centre") ", " pin("u_egress.run") ", " pin("u_ingress.run") "})"
      print ");"
      print "// lanes " lanes
    }' "$netlist" > netlist_bind.sv || {
    echo "word groups: FAIL (the probe cannot be bound to $netlist)"
    exit 1
  }
  found=$(sed -nE 's|^// lanes ([0-9]+)$|\1|p' netlist_bind.sv)
  if [ "$found" != "$lanes" ]; then
    echo "word groups: FAIL (the netlist has $found lane regions, the bench runs $lanes)"
    exit 1
  fi
  echo "word groups: probing $((2 * lanes + 2)) group flops and $((lanes + 3)) run copies of $lanes lane regions, the centre and the ports"

  { echo "$netlist"; printf '%s\n' "${models[@]}" "${bench[@]}" "$work/netlist_bind.sv" "$top"; } >> design.f

  # Take the simulator command from the tool settings
  command=$(make --no-print-directory -s -f "$tools" \
    --eval "print-command: ; @echo \$(call sim_netlist_run,design.f,pgu_word_group_tb) \$(call sim_threads,${THREADS:-4})" \
    print-command || true)
  if [ -z "$command" ]; then
    echo "word groups: $tools gives no simulator command" >&2
    exit 1
  fi
  log=netlist.log
fi

# Run every planned reset
echo "word groups: simulating"
status=0
$command ${WORD_GROUP_ARGS:-} > "$log" 2>&1 || status=$?
failed=0
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -qE "%Error|ERROR" "$log"; then
  grep -E "ERROR|%Error" "$log" | head -n 10 | sed 's/^/word groups:   /' || true
  failed=1
fi

# Count the resets by kind, those that met the block frozen, and the bus as the regions took them
for kind in RUNNING INGRESS_FREEZE EGRESS_FREEZE DOUBLE_FREEZE; do
  resets=$(grep "^\[[0-9]*\] reset [0-9]*, $kind," "$log" || true)
  held=$(sed -nE "s/.* and ([0-9]+) as the regions took it .*/\1/p" <<< "$resets" | sort -u | tr '\n' ' ')
  echo "word groups: $(grep -c . <<< "$resets") resets $kind, $(grep -c ", frozen" <<< "$resets") frozen at the reset edge${held:+, bus as taken: $held}"
done
grep -E "results show|resets, .* beats" "$log" | sed 's/^/word groups:   /' || true

# Every planned reset must run at the design's lane count
# At other lane counts some egress holds fit no freeze, and the bench skips those resets.
skipped=$(sed -nE 's/.* resets, ([0-9]+) skipped,.*/\1/p' "$log")
if [ $failed -eq 0 ] && { [ -z "$skipped" ] || { [ -z "${LANES:-}" ] && [ "$skipped" -ne 0 ]; }; }; then
  echo "word groups:   ${skipped:-an unknown number of} planned resets skipped"
  failed=1
fi

# Check the egress beats of every product run after a reset against the model
if [ $failed -eq 0 ]; then
  if ! python3 "$root/model/pgu_model.py" word_groups_in.txt model_out.txt > model.log 2>&1; then
    cat model.log
    failed=1
  elif ! diff <(grep -v '^#' model_out.txt) word_groups_out.txt > model_diff.txt; then
    echo "word groups:   egress differs from the model in $(grep -c '^[<>]' model_diff.txt) lines, see $work/model_diff.txt"
    failed=1
  else
    products=$(grep -c '^0 1 ' word_groups_out.txt || true)
    firsts=$(grep -c '^1 0 ' word_groups_out.txt || true)
    resets=$(sed -nE 's/.* ([0-9]+) resets, [0-9]+ skipped,.*/\1/p' "$log")
    echo "word groups:   $(grep -c . word_groups_out.txt) egress beats match the model ($products products)"
    if [ "$products" != "$((resets + 1))" ] || [ "$firsts" != "$products" ]; then
      echo "word groups:   $products products and $firsts first results checked after $resets resets"
      failed=1
    fi
  fi
fi

if [ $failed -ne 0 ]; then
  echo "word groups: FAIL in $((SECONDS - start)) s (log in $work/$log)"
  exit 1
fi
echo "word groups: PASS in $((SECONDS - start)) s"
