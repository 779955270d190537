#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

broken=
if [ "${1:-}" = --break ]; then
  broken=${2:?--break needs a chain number}
  shift 2
fi
default=build/flow/3_place.v
[ -f build/flow/6_final.v ] && default=build/flow/6_final.v
netlist=${1:-${NETLIST:-$default}}
chains=${2:-${CHAINS:-build/flow/scan_chains.txt}}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
[ -n "$broken" ] && work=$work/broken
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
mkdir -p "$work"

# chain list
plusargs=$(awk '
  function close_chain() {
    if (chain != "" && members != size[chain]) {
      printf "chain %s lists %d flops, its header says %d\n", chain, members, size[chain] >"/dev/stderr"
      bad = 1
    }
  }
  $1 == "chain" { close_chain(); chain = $2; clock[chain] = $3; size[chain] = $4; members = 0; next }
  NF { members++ }
  END {
    close_chain()
    for (c = 0; c < 16; c++) {
      want = c == 0 ? "clk_fabric" : "clk_core"
      if (clock[c] != want) {
        printf "chain %d is on \"%s\", not %s\n", c, clock[c], want >"/dev/stderr"
        bad = 1
      }
      printf "+length%d=%d ", c, size[c]
    }
    exit bad
  }' "$chains") || fail "bad chain list $chains"
read -ra lengths <<<"$plusargs"
awk '$1 == "chain" { chain = $2; n = 0; next }
  NF { printf "  assign member[%d][%d] = dut.\\%s .QN;\n", chain, n++, $1 }' "$chains" >"$work/members.svh"

# cell models
scripts/cell_models.sh "$work/cells.v" || fail "no cell models"
grep -q '^module SDFHx1_ASAP7_75t_L ' "$work/cells.v" || fail "no SDFHx1 model in the kit"

# broken copy, with the SI of the middle flop of one chain tied low
if [ -n "$broken" ]; then
  victim=$(awk -v chain="$broken" '
    $1 == "chain" { on = $2 == chain; middle = int($4 / 2) + 1; n = 0; next }
    on && ++n == middle { print; exit }' "$chains")
  [ -n "$victim" ] || fail "no chain $broken in $chains"
  awk -v name="$victim" -v tie="1'b0" '
    $2 == name || $2 == "\\" name { hit = 1 }
    hit && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(" tie ")"); hit = 0; done = 1 }
    { print }
    END { exit !done }' "$netlist" >"$work/broken.v" || fail "no SI pin on $victim in $netlist"
  echo "chain $broken broken: SI of $victim tied low in $work/broken.v"
  netlist=$work/broken.v
fi

# compile and shift
echo "scan shift on $netlist, chains from $chains"
iverilog -g2012 -I "$work" -s scan_shift_tb -o "$work/sim.vvp" tests/scan_shift_tb.sv "$netlist" "$work/cells.v" \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv >"$work/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -20 "$work/compile.log"
  grep -q 'members.svh.*Unable to bind' "$work/compile.log" && fail "the chain list names flops that $netlist lacks"
  fail "cannot compile (log in $work/compile.log)"
fi

vvp -n "$work/sim.vvp" "${lengths[@]}" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -qx '16 passed, 0 failed' "$work/sim.log" || fail "simulation ended without a result"
echo "PASS scan shift: 16 chains in ${SECONDS} s"
