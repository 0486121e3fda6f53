#!/bin/bash
# Runs one command on the top's database: one at a time, and only with memory for it
# Usage: top_session.sh LOCK_FILE GIGABYTES COMMAND...

lock=$1
needed=$2
shift 2

start=$(date +%s)
exec 9> "$lock"
flock 9

# Other jobs on the machine come and go, so we wait for them in 5-minute steps, for an hour at most.
for attempt in $(seq 0 12); do
  available=$(free -g | awk '/^Mem:/ {print $7}')
  if [ "$available" -ge "$needed" ]; then
    echo "top_session: started after $(( $(date +%s) - start )) s, with $available GB available"
    exec "$@"
  fi
  echo "top_session: $available GB available, $needed GB needed"
  if [ "$attempt" -lt 12 ]; then
    sleep 300
  fi
done
echo "top_session: not started, fewer than $needed GB available for an hour"
exit 1
