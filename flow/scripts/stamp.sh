#!/usr/bin/env bash
# Content stamps for the flow stages
set -euo pipefail

action=$1
stamp=$2
shift 2

# hash the settings, then each file's name and content
# Names are taken relative to the checkout, so that another checkout that
# shares the build folder finds the same stamps.
hash=$( { printf '%s\n' "${STAMP_SETTINGS:-}"; for file in "$@"; do printf '%s\n' "${file#"$PWD"/}"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)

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
