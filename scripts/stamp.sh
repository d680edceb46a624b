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

# A stage keeps a copy of the stamp that it last ran from (STAMP.built). Inputs that return to that state,
# after a make -n with another setting for example, take back its date and redo nothing.
built="$stamp.built"
if cmp -s "$fresh" "$stamp"; then
    rm -f "$fresh"
elif [ -f "$built" ] && cmp -s "$fresh" "$built"; then
    rm -f "$fresh"
    cp -p "$built" "$stamp"
else
    mv "$fresh" "$stamp"
fi
