#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

export ODB=${ODB:-build/flow/4_cts.odb}
good_odb=$ODB
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

clock_report() {
  REPORT=$work/report.rpt openroad -no_init -no_splash -exit scripts/clock_report.tcl </dev/null >"$1" 2>&1
}

# defects, each with the check that must catch it
# far_leaf moves the clock driver of the evt_ready register to the far side of the core, so that register and its
# neighbours are clocked late. no_fabric_clock takes the clk_fabric port off its net, so clk_fabric has no sinks.
cat >"$work/defect.tcl" <<'EOT'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
switch $::env(DEFECT) {
  far_leaf {
    set register ""
    foreach inst [$block getInsts] {
      if {[string match *evt_ready_reg [string map {\\ {}} [$inst getName]]]} {
        set register $inst
      }
    }
    set driver ""
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set core [$block getCoreArea]
    lassign [$driver getLocation] x y
    if {2 * $x < [$core xMin] + [$core xMax]} {
      set far [expr {[$core xMax] - [[$driver getMaster] getWidth]}]
    } else {
      set far [$core xMin]
    }
    $driver setLocation $far $y
    puts [format "moved %s from x %.1f to %.1f um" [$driver getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $far]]
  }
  no_fabric_clock {
    [$block findBTerm clk_fabric] disconnect
    puts "disconnected port clk_fabric"
  }
}
write_db $::env(BAD_ODB)
EOT

echo "clock report on $good_odb"
clock_report "$work/good.txt"
grep -E '^(PASS|FAIL) ' "$work/good.txt"

# Each defect must fail its check on the bad copy, and that check must pass on the database itself, or the defect
# shows nothing.
failed=0
while IFS=: read -r defect check; do
  if [ "$check" != "cannot be computed" ] && ! grep -q "^PASS $check:" "$work/good.txt"; then
    echo "bad: check '$check' does not pass on $good_odb, so defect $defect proves nothing"
    failed=1
    continue
  fi
  if ! GOOD_ODB=$good_odb DEFECT=$defect BAD_ODB=$work/bad.odb \
      openroad -no_init -no_splash -exit "$work/defect.tcl" </dev/null >"$work/$defect.log" 2>&1; then
    echo "bad: cannot make defect $defect"
    tail -5 "$work/$defect.log"
    failed=1
    continue
  fi
  grep -E '^(moved|disconnected)' "$work/$defect.log"
  ODB=$work/bad.odb clock_report "$work/$defect.txt"
  status=$?
  line=$(grep -F "$check" "$work/$defect.txt" | grep -E '^(PASS|FAIL) ' | head -1)
  echo "defect $defect: $line"
  if [ "$status" -eq 0 ] || [[ $line != FAIL* ]]; then
    echo "bad: defect $defect is not caught"
    failed=1
  fi
  rm -f "$work/bad.odb"
done <<'EOT'
far_leaf:evt/pix registers from the mean clk_core arrival, slow
no_fabric_clock:cannot be computed
EOT

ODB=$work/missing.odb clock_report "$work/missing.txt"
status=$?
echo "defect missing: $(grep '^FAIL' "$work/missing.txt" | head -1)"
if [ "$status" -eq 0 ]; then
  echo "bad: a missing database is not caught"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "bad inputs: some defect was not caught"
  exit 1
fi
echo "bad inputs: every defect caught"
