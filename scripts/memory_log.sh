#!/bin/sh
# =============================================================================
# memory_log.sh : log the machine's memory in use every 10 s
# =============================================================================

# Appends the epoch second and the memory in use (MemTotal less
# MemAvailable, in MB) to the file given, until it is stopped.
log=$1
test -n "$log" || { echo "usage: memory_log.sh FILE" >&2; exit 1; }
while :; do
  awk -v now="$(date +%s)" '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { free = $2 }
    END { if (total && free) printf "%d\t%d\t%d\n", now, (total - free) / 1024, total / 1024 }' /proc/meminfo >> "$log"
  sleep 10
done
