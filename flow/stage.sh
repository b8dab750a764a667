#!/usr/bin/env bash
# Runs one flow stage only when its inputs' content has changed.
#
#   flow/stage.sh RESULTS STAGE
#
# A stage's key is a SHA-256 over the key of the stage before it, the
# committed files that the stage reads, its recipe in the Makefile, the
# Makefile's shared settings (the lines above "# Flow stages") and the tool
# versions. After the stage succeeds and its last output exists, the key is
# written to RESULTS/stamps/STAGE. A stage whose stamp equals its key and
# whose output exists is skipped; otherwise it runs, and every later stamp is
# removed first. Dates play no part. STAGE_KEY_ONLY=1 prints the key only.
set -euo pipefail
cd "$(dirname "$0")/.."

results=$1
stage=$2
stages=(synth floorplan place cts grt route repair final gds)

# Files that each stage reads besides those of the stages before it
files_of() {
  case $1 in
    synth) echo rtl/*.sv constraints/func.sdc flow/config.mk ;;
    floorplan) echo flow/scan_replace.tcl flow/floorplan.tcl flow/pdn.tcl ;;
    place) echo flow/hook_gates.tcl flow/spare_field.tcl flow/spares.tcl flow/scan_stitch.tcl ;;
    cts) echo flow/cts_setup.tcl flow/cts_finish.tcl ;;
    grt) echo ;;
    route) echo ;;
    repair) echo flow/repair_extract.tcl flow/repair_buffer.tcl flow/repair_fix.tcl flow/eco_reserve.txt ;;
    final) echo flow/final_setup.tcl ;;
    gds) echo ;;
    *) echo "stage.sh: unknown stage $1" >&2; exit 2 ;;
  esac
}

# The output whose presence shows that the stage finished
output_of() {
  case $1 in
    synth) echo 1_synth.odb ;;
    floorplan) echo 2_floorplan.odb ;;
    place) echo 3_place.odb ;;
    cts) echo 4_cts.odb ;;
    grt) echo 5_1_grt.odb ;;
    route) echo 5_3_fillcell.odb ;;
    repair) echo 5_route.odb ;;
    final) echo 6_final.odb ;;
    gds) echo 6_final.gds ;;
  esac
}

recipe_of() {
  awk -v target="$1:" '$1 == target {on = 1} on && /^$/ {exit} on {print}' Makefile
}

key_of() {
  local name=$1 previous=$2
  {
    echo "stage $name"
    echo "previous $previous"
    for file in $(files_of "$name"); do
      echo "file $file $(sha256sum < "$file" | cut -d' ' -f1)"
    done
    recipe_of "$name"
    if [ "$name" = synth ]; then
      # Synthesis reads only the file list of design.json (flow/config.mk);
      # the bench's part of it is no input of the flow
      echo "design files $(python3 -c 'import json, sys; print(json.dumps(json.load(open(sys.argv[1]))["files"]))' design.json | sha256sum | cut -d' ' -f1)"
      sed '/^# Flow stages/q' Makefile
      openroad -version 2>&1 | head -1
      yosys -V 2>&1 | head -1
      flow_home=${FLOW_HOME:-/opt/orfs/flow}
      echo "flow $(cat "$flow_home"/Makefile "$flow_home"/scripts/*.tcl "$flow_home"/scripts/*.mk | sha256sum | cut -d' ' -f1)"
    fi
  } | sha256sum | cut -d' ' -f1
}

key=none
for name in "${stages[@]}"; do
  key=$(key_of "$name" "$key")
  [ "$name" = "$stage" ] && break
done
[ "$name" = "$stage" ] || { echo "stage.sh: unknown stage $stage" >&2; exit 2; }

if [ -n "${STAGE_KEY_ONLY:-}" ]; then
  echo "$stage $key"
  exit 0
fi

stamp=$results/stamps/$stage
output=$results/$(output_of "$stage")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] && [ -f "$output" ]; then
  echo "== $stage: inputs unchanged (key ${key:0:12}), skipped"
  exit 0
fi

# This stage and every later one are rebuilt
found=0
for name in "${stages[@]}"; do
  [ "$name" = "$stage" ] && found=1
  [ $found = 1 ] && rm -f "$results/stamps/$name"
done
rm -f "$output"

echo "== $stage: running (key ${key:0:12})"
make --no-print-directory "$stage"
test -f "$output" || { echo "stage.sh: $stage left no $output" >&2; exit 1; }
mkdir -p "$results/stamps"
echo "$key" > "$stamp"
echo "== $stage: done, stamp written"
