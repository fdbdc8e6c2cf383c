# step runner for ci.sh and signoff.sh: every step runs, even after a failure, and the run ends on a count line
passed=0
failed=0
open=0
failed_steps=""
log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"

step() {
  name=$1
  shift
  start=$(date +%s)
  echo "=== $name: $*"
  "$@" > "$log_dir/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  tail -25 "$log_dir/$name.log"
  if [ $code -eq 0 ]; then
    echo "=== $name: PASS in ${seconds}s"
    passed=$((passed + 1))
  elif grep -q "^$name[[:space:]]" signoff/pending; then
    echo "=== $name: FAIL (exit $code) in ${seconds}s, listed in signoff/pending"
    open=$((open + 1))
  else
    echo "=== $name: FAIL (exit $code) in ${seconds}s"
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
  fi
}

finish() {
  [ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
  echo "$open steps failed as listed in signoff/pending"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
