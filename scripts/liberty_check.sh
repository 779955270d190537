#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL liberty check: $*"
  exit 1
}

bad=0
if [ "${1:-}" = --bad ]; then
  bad=1
fi
export FLOW_DIR=${FLOW_DIR:-build/flow} SYNTH_DIR=${SYNTH_DIR:-build/synth}
for tool in openroad sta; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# one session for the block and one for its model, at one corner each
block() {
  if ! SIDE=block CORNER=$1 FIGURES=$work/block_$1.txt openroad -no_init -no_splash -exit \
      scripts/liberty_check.tcl </dev/null >"$work/block_$1.log" 2>&1; then
    grep '^FAIL' "$work/block_$1.log" || tail -5 "$work/block_$1.log"
    fail "cannot time the block at the $1 corner"
  fi
}

model() {
  SIDE=model CORNER=$1 FIGURES=$work/block_$1.txt LIB=$2 REPORT=$3 sta -no_init -no_splash -exit \
    scripts/liberty_check.tcl </dev/null >"$work/model.log" 2>&1
  local status=$?
  if ! grep -q '^\(PASS\|FAIL\) liberty check' "$work/model.log"; then
    tail -5 "$work/model.log"
    echo "FAIL liberty check $1: the model session stopped without a verdict"
    return 1
  fi
  return "$status"
}

if [ "$bad" -eq 0 ]; then
  mkdir -p "$FLOW_DIR/reports"
  status=0
  for corner in slow fast; do
    lib=$FLOW_DIR/views/verden_sra_$corner.lib
    [ -f "$lib" ] || fail "no model $lib"
    block "$corner"
    model "$corner" "$lib" "$FLOW_DIR/reports/liberty_$corner.rpt" || status=1
    cat "$work/model.log"
  done
  exit "$status"
fi

# damaged copy of the slow model, whose clk_core to pix_valid arc is 10% slower
lib=$FLOW_DIR/views/verden_sra_slow.lib
[ -f "$lib" ] || fail "no model $lib"
awk -v scale=1.1 '
  /^    pin\("pix_valid"\)/ { inside = 1 }
  inside && /^    }/ { inside = 0 }
  inside && /cell_(rise|fall)\(/ { delay = 1 }
  inside && delay && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    list = ""
    for (i = 1; i <= count; i++) {
      list = list (i > 1 ? "," : "") sprintf("%.5f", values[i] * scale)
    }
    sub(/"[^"]*"/, "\"" list "\"")
    delay = 0
    scaled++
  }
  { print }
  END { exit scaled != 2 }' "$lib" >"$work/bad.lib" || fail "no clk_core to pix_valid delay tables in $lib"

block slow
if ! model slow "$lib" "$work/good.rpt"; then
  grep '^FAIL' "$work/model.log"
  echo "bad: $lib does not pass, so the damaged copy proves nothing"
  exit 1
fi
echo "model itself: $(grep '^PASS liberty check' "$work/model.log")"
model slow "$work/bad.lib" "$work/bad.rpt"
status=$?
echo "damaged copy, clk_core to pix_valid delays scaled by 1.1:"
cat "$work/model.log"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL liberty check slow: largest difference .* at pix_valid,' "$work/model.log"; then
  echo "bad: the damaged model is not caught"
  exit 1
fi
echo "bad model: caught"
