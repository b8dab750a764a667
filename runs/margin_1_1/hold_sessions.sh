#!/bin/bash
# Hold of scan_in[11] to u_ctx_state.fence[39]/SI at FF in sessions that change one term at a time
#
# usage: hold_sessions.sh BUILD SDC OUT
#   BUILD  build folder of base 1.1 (flow results, sign-off layout and parasitics)
#   SDC    the functional SDC of the same commit (constraints/func.sdc)
#   OUT    scratch folder for logs and the extracted SPEF
# Runs each session under taskset on CPUS (default 12-14) with THREADS (default 3).

set -euo pipefail
build=$(realpath "$1")
sdc=$(realpath "$2")
out=$(realpath -m "$3")
here=$(dirname "$(realpath "$0")")
cpus=${CPUS:-12-14}
threads=${THREADS:-3}
results=$build/flow/results/asap7/wishram/base
logs=$build/flow/logs/asap7/wishram/base
signoff=$build/signoff/wishram
mkdir -p "$out"

# Library lists as the flow and sign-off read them
flow_slow=$(sed -n 's/^read_liberty -corner slow //p' "$logs/5_4_repair.log" | tr '\n' ' ')
flow_fast=$(sed -n 's/^read_liberty -corner fast //p' "$logs/5_4_repair.log" | tr '\n' ' ')
signoff_fast=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$signoff/timing/func/FF/sta.tcl" | tr -d '"')
if [ -z "$flow_slow" ] || [ -z "$flow_fast" ] || [ -z "$signoff_fast" ]; then
  echo "hold_sessions: library lists not found in the flow log or sign-off script" >&2
  exit 1
fi

session() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  (
    export TERMS_ODB=$results/5_route.odb TERMS_CORNERS="slow fast" SLOW_LIBS="$flow_slow" FAST_LIBS="$flow_fast"
    export TERMS_SDC=$sdc TERMS_PRE_SDC=$results/5_1_grt.sdc TERMS_SPEF=$out/flow_extract.spef TERMS_ORDER=sdc_first
    export TERMS_FROM='scan_in[11]' TERMS_TO='u_ctx_state.fence[39]$_SDFF_PN0_/SI' TERMS_OUT=$out/$name
    export "$@"
    taskset -c "$cpus" openroad -exit -no_init -no_splash -threads "$threads" "$here/hold_terms.tcl"
  ) > "$out/$name/$name.log" 2>&1 || echo "session $name failed, see $out/$name/$name.log"
  echo "== $name"
  grep -E '^TERMS (worst|reference held|path)|^TERMS hold end at fast|^Error' "$out/$name/$name.log" | grep -v 'hold end' ; grep -m3 '^TERMS hold end at fast' "$out/$name/$name.log"
}

# The routed repair's session: extraction after the SDC, at both corners
session flow TERMS_RCX_RULES=${RCX_RULES:-/opt/orfs/flow/platforms/asap7/rcx_patterns.rules}
cmp <(tail -n +4 "$out/flow_extract.spef") <(tail -n +4 "$signoff/parasitics/FF.spef") \
  && echo "flow extraction equals sign-off's FF.spef below its date line"

# One term at a time
session spef_first TERMS_ORDER=spef_first
session fast_flow_spef TERMS_CORNERS=fast TERMS_ORDER=spef_first
session signoff TERMS_CORNERS=fast TERMS_ORDER=spef_first TERMS_PRE_SDC= FAST_LIBS="$signoff_fast" \
  TERMS_ODB=$signoff/layout/final.odb TERMS_SPEF=$signoff/parasitics/FF.spef
session flow_signoff_reference 'TERMS_REFERENCE=u_ctx_state.fence[346]$_SDFF_PN0_/CLK'
session signoff_flow_reference TERMS_CORNERS=fast TERMS_ORDER=spef_first TERMS_PRE_SDC= FAST_LIBS="$signoff_fast" \
  TERMS_ODB=$signoff/layout/final.odb TERMS_SPEF=$signoff/parasitics/FF.spef \
  'TERMS_REFERENCE=u_ctx_state.done_slots[16]$_SDFFE_PP0P_/CLK'
session fast_sdc_first TERMS_CORNERS=fast

# The flow's final report: its written SDC, one read_spef for both corners
session final_report TERMS_SDC=$results/6_final.sdc TERMS_PRE_SDC= TERMS_SPEF=$results/6_final.spef TERMS_SPEF_CORNERS=one
session final_sdc_each_corner TERMS_SDC=$results/6_final.sdc TERMS_PRE_SDC= TERMS_SPEF=$results/6_final.spef

# Estimated parasitics, as the clock tree and global route stages time hold
session fast_placement_estimate TERMS_CORNERS=fast TERMS_ORDER=spef_first TERMS_ESTIMATE=placement \
  TERMS_RC=${PLATFORM_RC:-/opt/orfs/flow/platforms/asap7/setRC.tcl} 'TERMS_REFERENCE=u_ctx_state.fence[346]$_SDFF_PN0_/CLK'
session cts_placement_estimate TERMS_ODB=$results/4_cts.odb TERMS_PRE_SDC= TERMS_SDC=$results/4_cts.sdc \
  TERMS_ESTIMATE=placement TERMS_RC=${PLATFORM_RC:-/opt/orfs/flow/platforms/asap7/setRC.tcl}
