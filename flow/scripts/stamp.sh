#!/usr/bin/env bash
# Content stamps for the flow stages
set -euo pipefail

action=$1
stamp=$2
shift 2

# hash the settings, then each file's name and content
hash=$( { printf '%s\n' "${STAMP_SETTINGS:-}"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)

# compare with the stamp, or write it
case $action in
  check)
    [[ -f $stamp && $(cat "$stamp") == "$hash" ]]
    ;;
  write)
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
