#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

export ODB=${ODB:-build/flow/6_final.odb}
good_odb=$ODB
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

share() {
  REPORT=$work/report.rpt openroad -no_init -no_splash -exit scripts/cell_share.tcl </dev/null >"$1" 2>&1
}

# the database itself must pass
echo "cell share on $good_odb"
share "$work/good.txt"
status=$?
grep -E '^(PASS|FAIL) ' "$work/good.txt"
if [ "$status" -ne 0 ]; then
  echo "bad: $good_odb does not pass, so a defect proves nothing"
  exit 1
fi

# every third counted cell swapped to its SLVT twin, a third of the cells against a limit of 28%
cat >"$work/defect.tcl" <<'EOF'
read_db $::env(GOOD_ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[incr index] % 3 == 0 && [regsub {_L$} [$master getName] _SL twin]} {
    if {![$inst swapMaster [$db findMaster $twin]]} {
      error "cannot swap [$inst getName] to $twin"
    }
    incr swapped
  }
}
puts "swapped $swapped of $index cells to SLVT"
write_db $::env(BAD_ODB)
EOF
if ! GOOD_ODB=$good_odb BAD_ODB=$work/bad.odb \
    openroad -no_init -no_splash -exit "$work/defect.tcl" </dev/null >"$work/defect.log" 2>&1; then
  echo "bad: cannot make the SLVT copy"
  tail -5 "$work/defect.log"
  exit 1
fi
grep '^swapped' "$work/defect.log"

failed=0
ODB=$work/bad.odb share "$work/slvt.txt"
status=$?
line=$(grep '^[A-Z]* SLVT share:' "$work/slvt.txt")
echo "defect slvt: $line"
if [ "$status" -eq 0 ] || [[ $line != FAIL* ]]; then
  echo "bad: the SLVT copy is not caught"
  failed=1
fi

ODB=$work/missing.odb share "$work/missing.txt"
status=$?
echo "defect missing: $(head -1 "$work/missing.txt")"
if [ "$status" -eq 0 ]; then
  echo "bad: a missing database is not caught"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "bad inputs: some defect was not caught"
  exit 1
fi
echo "bad inputs: every defect caught"
