#!/usr/bin/env bash
set -euo pipefail
def=${1:?usage: picture.sh DEF PNG WIDTH}
png=${2:?usage: picture.sh DEF PNG WIDTH}
width=${3:-1600}

rm -f "$png"
PICTURE_DEF=$def PICTURE_PNG=$png PICTURE_WIDTH=$width QT_QPA_PLATFORM=offscreen \
    openroad -no_init -no_splash -exit "$(dirname "$0")/picture.tcl" > "${png%.png}.log" 2>&1 \
    || { tail -5 "${png%.png}.log" >&2; exit 1; }
if [[ ! -s $png ]]; then
    echo "picture: no image written, see ${png%.png}.log" >&2
    exit 1
fi
echo "picture: $png"
