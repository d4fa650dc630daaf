# Design selection for the simulation scripts

# Pick the design file and build folder
# DESIGN and DESIGN_FILE are the ones that the Makefile exports. Without them the scripts run the unit.
design_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd -P)
design=${DESIGN:-pgu}
case $design in
  pgu)
    design_file=${DESIGN_FILE:-design.json}
    design_build=build
    ;;
  pgu_deep)
    design_file=${DESIGN_FILE:-design_deep.json}
    design_build=build/deep
    ;;
  *)
    echo "design: unknown design $design, give pgu or pgu_deep" >&2
    return 1
    ;;
esac
[ "${design_file:0:1}" = / ] || design_file=$design_root/$design_file
if [ ! -s "$design_file" ]; then
  echo "design: no design file $design_file" >&2
  return 1
fi
design_name=$(basename "$design_file")

# Print one field of a design file, an item a line
design_list() {
  python3 - "$1" "$2" << 'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
field = sys.argv[2]
if field == "defines":
    items = [f"{name}={value}" for name, value in design.get("defines", {}).items()]
else:
    items = design[field]
print("\n".join(items))
EOF
}

# Print the RTL files of the design, or of another copy of its design file, under a folder
design_rtl() {
  design_list "${2:-$design_file}" files | sed "s|^|$1/|"
}

# Read the defines and macros
mapfile -t design_defines < <(design_list "$design_file" defines | grep .)
mapfile -t design_macros < <(design_list "$design_file" macros | grep .)
if [ ${#design_macros[@]} -eq 0 ]; then
  echo "design: no macros in $design_file" >&2
  return 1
fi

# Take the SRAM cell name, which must be one of the design's macros
sram_macro=${SRAM_MACRO:-${design_macros[0]}}
if ! printf '%s\n' "${design_macros[@]}" | grep -qx "$sram_macro"; then
  echo "design: SRAM_MACRO $sram_macro is not a macro of $design_file (${design_macros[*]})" >&2
  return 1
fi

# List the bench model of every macro
design_models=()
for design_macro in "${design_macros[@]}"; do
  design_model=$design_root/tb/models/$design_macro.sv
  if [ ! -s "$design_model" ]; then
    echo "design: no bench model $design_model for the macro $design_macro" >&2
    return 1
  fi
  design_models+=("$design_model")
done

# Give the defines as options of the simulator in the tool settings
design_sim_defines() {
  local define
  for define in "${design_defines[@]}"; do
    printf ' $(call sim_define,%s,%s)' "${define%%=*}" "${define#*=}"
  done
}
