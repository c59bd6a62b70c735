#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs is unchanged since its
# last good run. Dates play no part: the stage's stamp holds a hash of every
# input file's content and of the key (tool versions and settings given on
# the command line).
#
# usage: stage.sh NAME STAMP OUTPUT KEY INPUT... -- COMMAND...
#   NAME    label for the messages
#   STAMP   file that records the inputs' hash after a good run
#   OUTPUT  the stage's product; the stage runs again when it is missing
#   KEY     text folded into the hash
set -euo pipefail

name=$1 stamp=$2 output=$3 key=$4
shift 4
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "$name: no command after --" >&2
    exit 2
fi
shift

for f in "${inputs[@]}"; do
    if [[ ! -f $f ]]; then
        echo "$name: input $f is missing" >&2
        exit 1
    fi
done

hash=$( {
    printf 'key %s\n' "$key"
    for f in "${inputs[@]}"; do
        printf 'file %s %s\n' "$f" "$(sha256sum < "$f" | cut -d' ' -f1)"
    done
} | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && -e $output && $(cat "$stamp") == "$hash" ]]; then
    echo "$name: inputs unchanged, $output kept"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
echo "$name: running"
"$@"
if [[ ! -e $output ]]; then
    echo "$name: finished without writing $output" >&2
    exit 1
fi
echo "$hash" > "$stamp"
