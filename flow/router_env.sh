#!/bin/bash
# Runs a command under jemalloc and, where the machine allows it, in a
# memory cgroup of its own, so that a router that overruns is stopped
# before it takes other jobs with it.
set -euo pipefail

# ALLOCATOR
# Under glibc's allocator the router kept the freed memory of every window
# and stood at 33 GB a fifth into its first pass on run 017. Under jemalloc
# the same point stood at 6.3 GB, with the same markers.
jemalloc=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2
if [ ! -e "$jemalloc" ]; then
  echo "router_env: $jemalloc is missing (Debian package libjemalloc2)" >&2
  exit 1
fi
export LD_PRELOAD="$jemalloc${LD_PRELOAD:+:$LD_PRELOAD}"

# MEMORY LIMIT
# The limit leaves ROUTER_SPARE_GB of the machine to everything else. Run
# 019's router peaked at 43.7 GiB of the 47.2 GiB machine.
spare_gb=${ROUTER_SPARE_GB:-2}
total_kb=$(awk '/^MemTotal:/ {print $2}' /proc/meminfo)
limit=$(( (total_kb - spare_gb * 1048576) * 1024 ))
group=""
v1=$(awk -F: '$2 == "memory" {print $3}' /proc/self/cgroup)
v2=$(awk -F: '$1 == "0" {print $3}' /proc/self/cgroup)
if [ -n "$v1" ] && [ -w "/sys/fs/cgroup/memory$v1" ]; then
  group="/sys/fs/cgroup/memory$v1/onaway_router_$$"
  mkdir "$group" && echo "$limit" > "$group/memory.limit_in_bytes" || group=""
elif [ -n "$v2" ] && [ -w "/sys/fs/cgroup$v2" ] && [ -e "/sys/fs/cgroup$v2/memory.max" ]; then
  group="/sys/fs/cgroup$v2/onaway_router_$$"
  mkdir "$group" && echo "$limit" > "$group/memory.max" || group=""
fi
if [ -n "$group" ]; then
  echo $$ > "$group/cgroup.procs"
  echo "router_env: memory limit $((limit >> 30)) GB in $group"
else
  echo "router_env: no writable memory cgroup, the router runs without a limit"
fi
echo 0 > /proc/self/oom_score_adj 2>/dev/null || true

status=0
"$@" || status=$?
if [ -n "$group" ]; then
  echo $$ > "$(dirname "$group")/cgroup.procs"
  rmdir "$group" || true
fi
exit $status
