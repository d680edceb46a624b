#!/bin/sh
set -eu

if [ $# -lt 2 ]; then
    echo "usage: stamp.sh STAMP SETTINGS FILE..." >&2
    exit 2
fi

stamp=$1
settings=$2
shift 2

# The stamp keeps its date while the inputs keep their content, so make redoes only what changed
mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new"
{
    printf 'settings %s\n' "$settings"
    sha256sum "$@"
} >"$fresh"

if cmp -s "$fresh" "$stamp"; then
    rm -f "$fresh"
else
    mv "$fresh" "$stamp"
fi
