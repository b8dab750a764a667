#!/bin/bash
# Worst setup and hold paths of two releases, their terms, cells and placement, and the databases compared
#
# usage: margin_sessions.sh BEFORE_BUILD BEFORE_SIGNOFF AFTER_BUILD AFTER_SIGNOFF SDC OUT
#   *_BUILD    build folder of each release (flow results)
#   *_SIGNOFF  sign-off output folder of each release (layout/, parasitics/, timing/)
#   SDC        the functional SDC (the same file in both releases)
#   OUT        scratch folder for logs and tables
# Runs each session under taskset on CPUS (default 12-14) with THREADS (default 3).

set -euo pipefail
before_build=$(realpath "$1")
before_signoff=$(realpath "$2")
after_build=$(realpath "$3")
after_signoff=$(realpath "$4")
sdc=$(realpath "$5")
out=$(realpath -m "$6")
here=$(dirname "$(realpath "$0")")
cpus=${CPUS:-12-14}
threads=${THREADS:-3}
mkdir -p "$out"

run() {
  taskset -c "$cpus" openroad -exit -no_init -no_splash -threads "$threads" "$@"
}

libraries() {
  sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$1/timing/func/$2/sta.tcl" | tr -d '"'
}

# Paths named by each release's worst, looked at in both
cat > "$out/paths.txt" <<'EOF'
max - -
max u_free.next[2]$_SDFFE_PN0N_/CLK u_free.bank_request[7]$_SDFF_PN0_/D
max u_free.grant_bearer[1]$_SDFFE_PN0P_/CLK u_free.next[4]$_SDFFE_PN0N_/D
max u_free.grant_bearer[0]$_SDFFE_PN0P_/CLK u_free.bank_row[1]$_DFFE_PP_/D
min - -
min scan_in[7] -
min scan_in[11] -
EOF

for release in before after; do
  build_var=${release}_build
  signoff_var=${release}_signoff
  build=${!build_var}
  signoff=${!signoff_var}
  results=$build/flow/results/asap7/wishram/base
  for corner in SS FF; do
    libs=$(libraries "$signoff" $corner)
    [ -n "$libs" ] || { echo "no library list in $signoff/timing/func/$corner/sta.tcl" >&2; exit 1; }
    DETAIL_ODB=$signoff/layout/final.odb DETAIL_LIBS="$libs" DETAIL_SPEF=$signoff/parasitics/$corner.spef \
      DETAIL_SDC=$sdc DETAIL_PATHS=$out/paths.txt run "$here/path_detail.tcl" > "$out/${release}_$corner.log" 2>&1
  done

  # Before the routed repair's threshold swaps, extracted as sign-off extracts the final layout
  DETAIL_ODB=$results/5_4_repair_buffer.odb DETAIL_LIBS="$(libraries "$signoff" SS)" \
    DETAIL_SPEF=$signoff/parasitics/SS.spef DETAIL_SDC=$sdc DETAIL_PATHS=$out/paths.txt \
    run "$here/path_detail.tcl" > "$out/${release}_SS_before_swaps.log" 2>&1

  for stage in 3_3_place_gp 3_place 4_cts; do
    CELLS_ODB=$results/$stage.odb CELLS_OUT=$out/${release}_$stage.cells.tsv run "$here/cells.tcl" > /dev/null
  done
  CELLS_ODB=$signoff/layout/final.odb CELLS_OUT=$out/${release}_final.cells.tsv run "$here/cells.tcl" > /dev/null
  python3 "$here/net_length.py" "$signoff/layout/final.def" > "$out/${release}_final.nets.tsv"
done

for release in before after; do
  build_var=${release}_build
  logs=${!build_var}/flow/logs/asap7/wishram/base
  echo "== $release: global placement, clock tree and repair lines"
  grep -h 'GPL-1001' "$logs/3_3_place_gp.log"
  grep -h 'FLW-0936\|RSZ-0032' "$logs/4_1_cts.log" "$logs/5_1_grt.log"
  grep -h 'FLW-094[04]' "$logs/5_4_repair.log"
done

for log in "$out"/*.log; do
  echo "== $(basename "$log")"
  grep -E '^DETAIL (worst|at_mean_arrival chose: clk|path|terms)|^Error' "$log"
done

# Cells and nets of the worst paths, in both databases
grep -h '^DETAIL cell' "$out"/before_SS.log "$out"/after_SS.log "$out"/before_FF.log "$out"/after_FF.log \
  | awk '{ sub(/\/[A-Z0-9]+$/, "", $3); gsub(/\\/, "", $10); print $3; print $10 }' | awk '!seen[$0]++' > "$out/names.txt"
for stage in 3_3_place_gp 3_place final; do
  echo "== $stage"
  args=(--before "$out/before_$stage.cells.tsv" --after "$out/after_$stage.cells.tsv" --names "$out/names.txt")
  if [ "$stage" = final ]; then
    args+=(--before-nets "$out/before_final.nets.tsv" --after-nets "$out/after_final.nets.tsv"
           --window 215,40,250,80 --window 90,0,130,80 --window 0,0,70,80)
  fi
  python3 "$here/compare_cells.py" "${args[@]}"
done
