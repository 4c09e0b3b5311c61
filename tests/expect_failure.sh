# Failure expectation of the check scripts

# Expect a nonzero exit and every named line in the log
# The caller must set check to its own name and passed and failed to 0. A
# pattern that begins with PASS or FAIL names a whole verdict line, and any
# other pattern names the text of a FAIL line.
expect_failure() {
  local name=$1 log=$2 code=$3
  shift 3
  local missing=0 line
  if [ "$code" -eq 0 ]; then
    echo "$check: $name passed a faulty input"
    missing=1
  fi
  for pattern in "$@"; do
    case $pattern in
      PASS*|FAIL*) line="^  $pattern" ;;
      *) line="^  FAIL  $pattern" ;;
    esac
    if ! grep -qE "$line" "$log"; then
      echo "$check: $name did not report: $pattern"
      missing=1
    fi
  done
  if [ $missing -eq 0 ]; then
    echo "$check: $name failed as it must (exit $code, $(grep -c '^  FAIL ' "$log") FAIL lines)"
    grep -E '^  FAIL ' "$log"
    passed=$((passed + 1))
  else
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}
