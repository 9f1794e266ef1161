#!/usr/bin/env bash
# Stage key from input contents

set -euo pipefail

key_file=$1
settings=$2
shift 2

# Check the inputs
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

# Hash the settings and each input's name and content
key=$( {
  printf '%s\n' "$settings"
  for file in "$@"; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done
} | sha256sum | cut -d' ' -f1)

# Rewrite the key only when it changes, so that make sees a new date only then
mkdir -p "$(dirname "$key_file")"
if [[ ! -f $key_file || $(cat "$key_file") != "$key" ]]; then
  echo "$key" > "$key_file"
  echo "stamp: $(basename "$key_file" .key) inputs changed"
fi
