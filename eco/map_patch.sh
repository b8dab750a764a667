#!/usr/bin/env bash
# Maps eco/patch.v onto the kit's RVT cells: map_patch.sh OUT_DIR
set -euo pipefail
out=$1
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out/lib"

# Run-time copies of the slow-corner Liberty, which ABC reads unpacked
libs=""
for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_2*.lib*; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) zcat "$lib" > "$out/lib/$name" ;;
    *) cp "$lib" "$out/lib/$name" ;;
  esac
  libs="$libs -liberty $out/lib/$name"
done
dont_use=""
for pattern in '*x1p*' '*xp*' 'ICG*' 'DFF*' 'SDF*'; do
  dont_use="$dont_use -dont_use $pattern"
done

# The request gates and the engine and bank terms are shallow and map for
# area. The enqueue denial is the deepest, so it maps for delay.
yosys -q -l "$out/map_patch.log" -p "
  read_verilog -sv eco/patch.v
  proc; opt -full; wreduce; alumacc; opt -full; techmap; opt -fast
  select eco_bank_patch eco_request_gate eco_bank_next eco_engine_patch
  abc $libs $dont_use -script +strash;dch,-f;amap;topo
  select eco_enq_patch
  abc $libs $dont_use -D 1250
  select -clear
  opt_clean -purge
  rename -enumerate -pattern patch_%
  tee -o $out/patch_stat.txt stat
  write_verilog -noattr -noexpr $out/patch_cells.v
"
test -s "$out/patch_cells.v"
if grep -q '^ *assign' "$out/patch_cells.v"; then
  echo "map_patch.sh: the mapped patch has assign statements, which eco_patch.tcl does not take" >&2
  exit 1
fi
grep -c '_ASAP7_75t_' "$out/patch_cells.v" | sed 's/^/patch cells: /'
