#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

export ODB=${ODB:-build/flow/6_final.odb}
source scripts/defects.sh

check() {
  REPORT=$work/report.rpt openroad -no_init -no_splash -exit scripts/cell_share.tcl </dev/null >"$1" 2>&1
}

# the database itself must pass
if ! database "cell share"; then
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

notes='^swapped'
defect slvt 'SLVT share'
missing
verdict
