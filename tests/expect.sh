# Each case names the verdict that the check must give and a line that its
# report must hold. The command's output goes to $work/NAME.out.
passed=0
failed=0

expect() {
  name=$1
  verdict=$2
  pattern=$3
  report=$4
  shift 4
  if "$@" > "$work/$name.out" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  if [ "$result" = "$verdict" ] && grep -q -- "$pattern" "$report"; then
    echo "PASS $name: $verdict, $(grep -m1 -- "$pattern" "$report")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $result where $verdict was expected with \"$pattern\" (see $report)"
    failed=$((failed + 1))
  fi
}
