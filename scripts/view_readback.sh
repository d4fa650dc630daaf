#!/bin/bash
# Read one hand-off SDC back on the views

set -uo pipefail
design=${DESIGN:-pgu}
sdc=${1:-}
corner=${2:-}
log=${3:-}
view_dir=${VIEW_DIR:-build/views}
timeout_s=${VIEW_TIMEOUT_S:-1800}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
label="view_readback: $(basename "$sdc") $corner"

if [ -z "$sdc" ] || [ -z "$corner" ] || [ -z "$log" ]; then
  echo "usage: scripts/view_readback.sh SDC CORNER LOG"
  exit 1
fi
mkdir -p "$(dirname "$log")"
echo "$label: sta on $view_dir/$design.v and $view_dir/${design}_$corner.spef"

# Time the views under the SDC in a session of its own
VIEW_NETLIST=$view_dir/$design.v VIEW_SPEF=$view_dir/${design}_$corner.spef VIEW_SDC=$sdc VIEW_CORNER=$corner \
  VIEW_LIBERTY_DIR=${view_dir}_work/liberty \
  timeout "$timeout_s" sta -no_init -no_splash -threads 1 -exit scripts/view_readback.tcl > "$log" 2>&1
status=$?

# Stop on any message that read_sdc gave, then on a port path below zero or a compare that disagrees
# sta only warns about a name that matches nothing and reads on, so the log is the verdict.
messages=$(sed -n '/read_sdc begins/,/read_sdc ends/p' "$log" | grep -iE 'warning|error')

# Pass the timer's note on a derate above 2, but only on the SRAM's own check scales
# The SRAM's setup and hold checks at SS grow by more than twice (specification, SRAM corners).
kept=""
while IFS= read -r message; do
  [ -z "$message" ] && continue
  line=$(echo "$message" | sed -nE 's/^Warning 469: .* line ([0-9]+), derating factor greater than 2\.0\.$/\1/p')
  if [ -n "$line" ] && sed -n "${line}p" "$sdc" | grep -qE '^set_timing_derate -(early|late) \$sram_(setup|hold) -cell_check \$srams$'; then
    echo "$label note: $(basename "$sdc") line $line scales the SRAM's check by more than 2, as the specification derives"
    continue
  fi
  kept="$kept$message"$'\n'
done <<< "$messages"
messages=${kept%$'\n'}
grep -E "^view_readback:.*(cells|registers|port|compare|FAIL)|^worst slack" "$log" | sed "s/^worst/$label worst/"
if [ $status -ne 0 ] || ! grep -q "read_sdc ends" "$log" || ! grep -q "^view_readback: .* done" "$log"; then
  echo "$label FAIL, sta ended with $status, see $log"
  exit 1
fi
if [ -n "$messages" ]; then
  echo "$messages" | head -10
  echo "$label FAIL, read_sdc warned or failed $(echo "$messages" | wc -l) times, see $log"
  exit 1
fi
if grep -q "^view_readback: .* FAIL" "$log"; then
  echo "$label FAIL, see $log"
  exit 1
fi
echo "$label PASS, read without a message beyond the notes above, every register clocked, no port path below zero"
