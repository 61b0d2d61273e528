#!/usr/bin/env bash
# the build folder outlives the checkout, so a stage is judged by the content of its
# inputs and of STAMP_SETTINGS (make's own settings), never by file dates
set -euo pipefail

digest() {
    {
        printf '%s\n' "${STAMP_SETTINGS:-}"
        for input in "$@"; do
            printf '%s\n' "$input"
            if [ -f "$input" ]; then
                cat "$input"
            else
                echo "missing"
            fi
        done
    } | sha256sum | cut -d' ' -f1
}

action=$1
stamp=$2
shift 2

case $action in
check)
    output=$1
    shift
    [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$(digest "$@")" ]
    ;;
write)
    mkdir -p "$(dirname "$stamp")"
    digest "$@" >"$stamp"
    ;;
*)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
