#!/usr/bin/env bash
set -euo pipefail

kit=${1:?usage: platform.sh KIT_PLATFORM_DIR OUT_DIR}
out=${2:?usage: platform.sh KIT_PLATFORM_DIR OUT_DIR}
withdrawn=fakeram_256x128

if [[ ! -f $kit/config.mk || ! -d $kit/lef || ! -d $kit/lib ]]; then
    echo "platform: $kit is not a platform folder" >&2
    exit 1
fi

# COPY
# Links are followed, so the copy holds plain files only (the equivalence checker refuses links).
staging=$out.partial
rm -rf "$staging"
mkdir -p "$(dirname "$out")"
cp -rL "$kit" "$staging"
chmod -R u+w "$staging"

# WITHDRAWN MACRO
# The memory release withdraws the 256x128 macro, so its views leave every list of the copy.
removed=$(find "$staging" -name "*$withdrawn*" -print)
find "$staging" -name "*$withdrawn*" -delete
echo "platform: removed $(echo ${removed:-nothing} | sed "s|$staging/||g")"

# CHECK
left=$(grep -rl --binary-files=text "$withdrawn" "$staging" || true)
if [[ -n $left ]]; then
    echo "platform: $withdrawn is still named in:" >&2
    echo "$left" >&2
    exit 1
fi
for view in lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib verilog/fakeram_256x64.v; do
    if [[ ! -s $staging/$view ]]; then
        echo "platform: $view is missing from the copy" >&2
        exit 1
    fi
done

# LISTS
# Views of the copy, one list a kind
mkdir -p "$staging/lists"
(cd "$staging" && ls lef/*.lef) > "$staging/lists/lef.txt"
(cd "$staging" && ls gds/*.gds) > "$staging/lists/gds.txt"
(cd "$staging" && ls lib/NLDM/*.lib lib/NLDM/*.lib.gz) > "$staging/lists/lib.txt"
(cd "$staging" && ls verilog/*.v verilog/*.sv) > "$staging/lists/verilog.txt"

rm -rf "$out"
mv "$staging" "$out"
echo "platform: $out"
