work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
good_odb=$ODB
failed=0

# the database itself
# The caller's check function runs its check on ODB and writes the output to the file given. The output is kept,
# because each defect asks for its check line to pass here first.
database() {
  echo "$1 on $good_odb"
  check "$work/good.txt"
  local status=$?
  grep -E '^(PASS|FAIL) ' "$work/good.txt"
  return "$status"
}

# one defect
# defect NAME TEXT makes the bad copy NAME with $work/defect.tcl, and the check line "TEXT: ..." must fail on it
# and pass on the database itself, or the defect shows nothing. A third argument names another line to pass on the
# database itself, and an empty one asks for none. Log lines that match notes are shown.
defect() {
  local name=$1 text=$2 first=${3-$2} status line
  if [ -n "$first" ] && ! grep -q "^PASS $first:" "$work/good.txt"; then
    echo "bad: check '$first' does not pass on $good_odb, so defect $name proves nothing"
    failed=1
    return
  fi

  if ! GOOD_ODB=$good_odb DEFECT=$name BAD_ODB=$work/bad.odb \
      openroad -no_init -no_splash -exit "$work/defect.tcl" </dev/null >"$work/$name.log" 2>&1; then
    echo "bad: cannot make defect $name"
    tail -5 "$work/$name.log"
    failed=1
    return
  fi
  if [ -n "${notes-}" ]; then
    grep -E "$notes" "$work/$name.log"
  fi

  ODB=$work/bad.odb check "$work/$name.txt"
  status=$?
  line=$(grep -E "^(PASS|FAIL) $text:" "$work/$name.txt" | head -1)
  echo "defect $name: $line"
  if [ "$status" -eq 0 ] || [[ $line != FAIL* ]]; then
    echo "bad: defect $name is not caught"
    failed=1
  fi
  rm -f "$work/bad.odb"
}

# missing database
missing() {
  ODB=$work/missing.odb check "$work/missing.txt"
  local status=$?
  echo "defect missing: $(grep '^FAIL' "$work/missing.txt" | head -1)"
  if [ "$status" -eq 0 ]; then
    echo "bad: a missing database is not caught"
    failed=1
  fi
}

verdict() {
  if [ "$failed" -ne 0 ]; then
    echo "bad inputs: some defect was not caught"
    exit 1
  fi
  echo "bad inputs: every defect caught"
}
