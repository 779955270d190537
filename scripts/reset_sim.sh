#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL reset X: $*"
  exit 1
}

bad=0
if [ "${1:-}" = --bad ]; then
  bad=1
  shift
fi
netlist=${1:-${NETLIST:-build/flow/1_synth.v}}
work=${RESET_SIM_DIR:-build/reset_sim}
[ "$bad" -eq 1 ] && work=$work/bad
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"

# cell models
scripts/cell_models.sh "$work/cells.v" || fail "no cell models"
grep -q '^module DFFHQNx1_ASAP7_75t_L ' "$work/cells.v" || fail "no DFFHQNx1 model in the kit"

# bad copy, in which the HRESP register holds its power-up value instead of resetting
if [ "$bad" -eq 1 ]; then
  awk '
    $2 == "\\u_ahb.ahb_hresp_reg" { hit = 1 }
    hit && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(ahb_hresp)"); hit = 0; done = 1 }
    { print }
    END { exit !done }' "$netlist" >"$work/bad.v" || fail "no register u_ahb.ahb_hresp_reg in $netlist"
  echo "bad copy: u_ahb.ahb_hresp_reg fed from its own output, so it keeps its power-up X, in $work/bad.v"
  netlist=$work/bad.v
fi

# compile and run
echo "reset X on $netlist"
iverilog -g2012 -s reset_x_tb -o "$work/sim.vvp" tests/reset_x_tb.sv "$netlist" "$work/cells.v" \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv >"$work/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -20 "$work/compile.log"
  fail "cannot compile (log in $work/compile.log)"
fi

vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -qx '3 passed, 0 failed' "$work/sim.log" || fail "simulation ended without a result"
echo "PASS reset X: 3 phases in ${SECONDS} s"
