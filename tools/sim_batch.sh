#!/bin/bash
# Simulator batch hook

set -u
top=""
list=""
rows=""
out=""
jobs=4
timeout=3600
options=()
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top="$2"; shift 2 ;;
        --list) list="$2"; shift 2 ;;
        --rows) rows="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --jobs) jobs="$2"; shift 2 ;;
        --timeout) timeout="$2"; shift 2 ;;
        --define) options+=("+define+$2"); shift 2 ;;
        *) echo "sim_batch.sh: unknown argument $1" >&2; exit 2 ;;
    esac
done
if [ -z "$top" ] || [ -z "$list" ] || [ -z "$rows" ] || [ -z "$out" ]; then
    echo "sim_batch.sh: --top, --list, --rows and --out are required" >&2
    exit 2
fi

# Compile once and run every row of plusargs in four states, one thread a
# row. Each row's output goes to OUT/INDEX.log and its exit code to a line
# 'INDEX CODE' of OUT/status.txt. A row runs in a sandbox, so the files that
# it writes are copied to their own paths afterwards: rows must write
# different files. The sandbox keeps a file below the current folder under
# the row's files/, by its path relative to that folder, and any other file
# under the row's root/, by its absolute path.
rm -rf "$out"
mkdir -p "$out"
mapfile -t sources < <(grep -v '^\s*$' "$list")
poppy batch --plain --threads 1 -j "$jobs" --build-threads "$jobs" --timeout "$timeout" \
    --top "$top" --lanes "$rows" --out "$out/batch" "${options[@]}" "${sources[@]}" > "$out.log" 2>&1
status=$?
if [ ! -f "$out/batch/records.txt" ]; then
    echo "sim_batch.sh: the batch wrote no records (code $status, see $out.log)" >&2
    exit 1
fi
sed -n 's/^\([0-9]*\) .*status=\([0-9]*\).*$/\1 \2/p' "$out/batch/records.txt" > "$out/status.txt"
for row in "$out"/batch/rows/*/; do
    index=$(basename "$row")
    cat "$row/stdout" "$row/stderr" > "$out/$index.log" 2>/dev/null
    if [ -d "$row/root" ]; then
        (cd "$row/root" && find . -type f) | while read -r file; do
            mkdir -p "$(dirname "/$file")" && cp "$row/root/$file" "/$file" || exit 1
        done || { echo "sim_batch.sh: could not copy the files of row $index" >&2; exit 1; }
    fi
    if [ -d "$row/files" ]; then
        (cd "$row/files" && find . -type f) | while read -r file; do
            mkdir -p "$(dirname "$file")" && cp "$row/files/$file" "$file" || exit 1
        done || { echo "sim_batch.sh: could not copy the files of row $index" >&2; exit 1; }
    fi
done
