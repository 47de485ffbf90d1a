#!/usr/bin/env bash
set -euo pipefail
action=$1 stamp=$2
shift 2
digest() {
  while [ $# -gt 0 ]; do
    if [ "$1" = "-s" ]; then
      printf 'words %s\n' "$2"
      shift 2
      continue
    fi
    if [ ! -f "$1" ]; then
      echo "stamp: missing input $1" >&2
      printf 'missing %s\n' "$1"
    else
      printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1"
    fi
    shift
  done | sha256sum | cut -d' ' -f1
}
# A stage is up to date when the hash of its inputs' contents equals the one stored at its last run.
case $action in
  check) [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$(digest "$@")" ] ;;
  write) mkdir -p "$(dirname "$stamp")" && digest "$@" > "$stamp" ;;
  *) echo "stamp: unknown action $action" >&2; exit 2 ;;
esac
