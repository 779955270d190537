#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

export ODB=${ODB:-build/flow/3_place.odb}
export CHAINS=${CHAINS:-build/flow/scan_chains.txt}
export SLICES=${SLICES:-build/flow/slice_columns.txt}
export NETLIST=${NETLIST:-build/flow/1_synth.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
  openroad -no_init -no_splash -exit scripts/check_rules.tcl </dev/null 2>&1 | grep -E '^(PASS|FAIL) '
  return "${PIPESTATUS[0]}"
}

# defects, each with the rule that must catch it
cat >"$work/defect.tcl" <<'EOF'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
switch $::env(DEFECT) {
  strip_r0 {
    foreach inst [$block getInsts] {
      if {[regexp {g_buffer\[0\]\.g_bank\[1\]} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
      }
    }
  }
  evt_north {
    set die [$block getDieArea]
    set x [expr {0.012 + round(([ord::dbu_to_microns [$die xMax]] / 4 - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name evt_valid -layer M5 -location [list $x [ord::dbu_to_microns [$die yMax]]] \
      -pin_size {0.024 0.240} -force_to_die_boundary
  }
  open_si {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
}
write_db $::env(BAD_ODB)
EOF
echo "check on $ODB"
check >"$work/good.txt"
cat "$work/good.txt"

# Each defect must fail its own rule on the bad copy, and that rule must pass on the database itself, or the
# defect shows nothing.
failed=0
while IFS=: read -r defect rule; do
  if ! grep -q "^PASS $rule:" "$work/good.txt"; then
    echo "bad: rule '$rule' does not pass on $ODB, so defect $defect proves nothing"
    failed=1
    continue
  fi
  if ! GOOD_ODB=$ODB DEFECT=$defect BAD_ODB=$work/bad.odb \
      openroad -no_init -no_splash -exit "$work/defect.tcl" </dev/null >"$work/$defect.log" 2>&1; then
    echo "bad: cannot make defect $defect"
    tail -5 "$work/$defect.log"
    failed=1
    continue
  fi
  ODB=$work/bad.odb check >"$work/$defect.txt"
  status=$?
  line=$(grep "^[A-Z]* $rule:" "$work/$defect.txt")
  echo "defect $defect: $line"
  if [ "$status" -eq 0 ] || [[ $line != FAIL* ]]; then
    echo "bad: defect $defect is not caught"
    failed=1
  fi
  rm -f "$work/bad.odb"
done <<'EOF'
strip_r0:strip macros
evt_north:pin sides
open_si:scan stitching
EOF

if [ "$failed" -ne 0 ]; then
  echo "bad inputs: some defect was not caught"
  exit 1
fi
echo "bad inputs: every defect caught"
