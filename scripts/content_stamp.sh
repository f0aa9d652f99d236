#!/bin/sh
# Rewrites STAMP with a hash of TEXT and the files' contents, only when that hash changes
# usage: content_stamp.sh STAMP TEXT FILE..

stamp=$1
text=$2
shift 2

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "content_stamp: missing input $file" >&2
        exit 1
    fi
done

hash=$({
    printf '%s\n' "$text"
    for file in "$@"; do
        printf '%s ' "$file"
        sha256sum < "$file"
    done
} | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
    echo "content_stamp: $stamp changed"
fi
