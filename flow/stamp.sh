#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh : rewrite a stage stamp when its inputs change
# ------------------------------------------------------------------

# Usage: stamp.sh STAMP TEXT FILE...
# The stamp holds a SHA-256 of TEXT and of every file's name and
# content. It is rewritten only when that differs, so make sees a
# new date only after a real change.

set -eu
stamp=$1
text=$2
shift 2

mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

{
  printf '%s\n' "$text"
  sha256sum "$@"
} | sha256sum > "$stamp.new.$$"

if cmp -s "$stamp.new.$$" "$stamp"; then
  rm -f "$stamp.new.$$"
else
  mv "$stamp.new.$$" "$stamp"
fi
