#!/bin/bash
# ============================================================================
# equiv_predict.sh          PREDICT of two commits compared by yosys equiv
# ============================================================================

# Usage: scripts/equiv_predict.sh COMMIT LANES [OUT_DIR]

# The clock gate cell is read from the kit's Liberty as a black box on both
# sides, so the gated registers match by name.
set -euo pipefail
commit=$1
lanes=$2
out=${3:-build/equiv_predict}
root=$(git rev-parse --show-toplevel)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

mkdir -p "$out"
git -C "$root" show "$commit:rtl/stripe/dog_predict.sv" > "$out/gold_predict.sv"
common="$root/rtl/common/dog_pkg.sv $root/rtl/common/dog_clock_gate.sv $root/rtl/stripe/dog_predict_lane.sv"

# Each side elaborated alone
side() {
  cat <<SIDE
read_liberty -lib $kit
read_slang -G LANES=$lanes --top dog_predict $common $2
hierarchy -top dog_predict
proc; flatten; memory -nomap; memory_map; opt_clean
rename dog_predict $1
design -stash $1
SIDE
}

{
  side gold "$out/gold_predict.sv"
  side gate "$root/rtl/stripe/dog_predict.sv"
  cat <<EQUIV
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_liberty -lib $kit
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
EQUIV
} > "$out/equiv.ys"

if yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1; then
  grep "Equivalence successfully proven" "$out/equiv.log"
  echo "equiv_predict: $commit and the tree are equivalent at LANES = $lanes"
else
  grep -E "unproven|ERROR" "$out/equiv.log" | tail -n 3 || true
  echo "equiv_predict: FAIL, $commit and the tree differ at LANES = $lanes ($out/equiv.log)"
  exit 1
fi
