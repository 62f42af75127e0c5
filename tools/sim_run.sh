#!/bin/bash
# Simulator hook

set -u
top=""
list=""
log=""
options=()
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top="$2"; shift 2 ;;
        --list) list="$2"; shift 2 ;;
        --log) log="$2"; shift 2 ;;
        --define) options+=("+define+$2"); shift 2 ;;
        --include) options+=("+incdir+$2"); shift 2 ;;
        --plusarg) plusargs+=("$2"); shift 2 ;;
        *) echo "sim_run.sh: unknown argument $1" >&2; exit 2 ;;
    esac
done
if [ -z "$top" ] || [ -z "$list" ] || [ -z "$log" ]; then
    echo "sim_run.sh: --top, --list and --log are required" >&2
    exit 2
fi

# Run in four states on four threads, with the compiled design kept beside
# the log. The exit code is 1 on a compile error, $error or a failed assertion.
cache="$(dirname "$log")/sim_cache"
mkdir -p "$cache"
mapfile -t sources < <(grep -v '^\s*$' "$list")
poppy sim --top "$top" --threads 4 --build-threads 4 --cache "$cache" "${options[@]}" "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1
