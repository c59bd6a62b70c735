#!/usr/bin/env bash
# Hand-off view check
# usage: views_check.sh VIEW...
set -euo pipefail

status=0
printf '%-28s %14s %8s\n' view bytes size
for view in "$@"; do
    if [[ -s $view ]]; then
        bytes=$(stat -c %s "$view")
        printf '%-28s %14s %8s\n' "$(basename "$view")" "$bytes" "$(numfmt --to=iec "$bytes")"
    else
        printf '%-28s %14s %8s\n' "$(basename "$view")" - missing
        status=1
    fi
done

if [[ $status -ne 0 ]]; then
    echo "views: a view is missing or empty"
fi
exit $status
