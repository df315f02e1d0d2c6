#!/usr/bin/env bash
# Own check runner

set -u

# Arguments: the check's name, its log file and the command
name="$1"
log="$2"
shift 2
mkdir -p "$(dirname "$log")"

# Run, keeping the whole output and showing it without the tools' notes
"$@" 2>&1 | tee "$log" | grep --line-buffered -v -E '^(\[INFO |read .*generated-by|wrote .*generated-by|generated-by)'
status=${PIPESTATUS[0]}

# Pass only on status 0 with "NAME PASS" as the last line
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
case "$last" in
  "$name PASS"*)
    if [ "$status" -eq 0 ]; then
      exit 0
    fi
    echo "$name FAIL the command ended with status $status after its verdict, see $log"
    ;;
  "$name FAIL"*)
    ;;
  *)
    echo "$name FAIL the command ended with status $status and no verdict, see $log"
    ;;
esac
exit 1
