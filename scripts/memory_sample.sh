#!/bin/sh
# Samples the machine's used memory every INTERVAL seconds (default 30) into FILE,
# with the five largest processes by resident size and their working folders, so
# that the check running at the peak can be named afterwards.
# Usage: memory_sample.sh FILE [INTERVAL]; it ends when killed.
out=$1
interval=${2:-30}
[ -n "$out" ] || { echo "usage: $0 FILE [INTERVAL]" >&2; exit 2; }
: > "$out"
while :; do
    now=$(date -u +%Y-%m-%dT%H:%M:%S)
    used=$(awk '/^MemTotal:/{t=$2} /^MemAvailable:/{a=$2} END{printf "%d", (t-a)/1024}' /proc/meminfo)
    echo "T $now used_mb=$used" >> "$out"
    ps -eo pid=,rss=,args= --sort=-rss | head -5 | while read -r pid rss args; do
        cwd=$(readlink "/proc/$pid/cwd" 2>/dev/null)
        printf 'P %s rss_mb=%d cwd=%s args=%.300s\n' "$pid" $((rss / 1024)) "$cwd" "$args" >> "$out"
    done
    sleep "$interval"
done
