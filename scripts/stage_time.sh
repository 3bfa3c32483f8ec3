#!/usr/bin/env bash
# ============================================================================
# stage_time.sh  Runs one flow stage and logs its wall time
# ============================================================================
set -u

log=$1
name=$2
shift 2
mkdir -p "$(dirname "$log")"

start=$(date +%s)
"$@"
status=$?
printf '%-28s %6d s  exit %d  %s\n' "$(basename "$name")" $(( $(date +%s) - start )) "$status" \
    "$(date -u +%Y-%m-%dT%H:%M:%SZ)" >> "$log"
exit $status
