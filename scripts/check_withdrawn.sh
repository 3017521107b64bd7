#!/usr/bin/env bash
set -uo pipefail

withdrawn=fakeram_256x128

if [[ $# -eq 0 ]]; then
    echo "usage: check_withdrawn.sh NETLIST.v|LAYOUT.def|STREAM.gds..." >&2
    exit 1
fi

# GDS STRUCTURE NAMES
# Prints every structure that the stream defines or references, and fails on a malformed stream.
gds_names() {
    python3 - "$1" <<'EOF'
import gzip, struct, sys
path = sys.argv[1]
data = (gzip.open if path.endswith(".gz") else open)(path, "rb").read()
if data[2:4] != b"\x00\x02":
    sys.exit(f"{path}: no GDS header")
at, ended = 0, False
while at + 4 <= len(data):
    length, kind = struct.unpack(">HH", data[at:at + 4])
    if length < 4 or at + length > len(data):
        sys.exit(f"{path}: broken record at byte {at}")
    body = data[at + 4:at + length]
    # STRNAME defines a structure, SNAME names the structure that an SREF or AREF places.
    if kind in (0x0606, 0x1206):
        print(("define " if kind == 0x0606 else "place ") + body.rstrip(b"\0").decode("ascii", "replace"))
    if kind == 0x0400:
        ended = True
        break
    at += length
if not ended:
    sys.exit(f"{path}: stream ends without ENDLIB")
EOF
}

failed=0
for file in "$@"; do
    if [[ ! -s $file ]]; then
        echo "check_withdrawn: $file is missing or empty" >&2
        failed=1
        continue
    fi

    case $file in
        *.v | *.v.gz | *.sv | *.def | *.def.gz)
            found=$(zcat -f -- "$file" | grep -n -w -- "$withdrawn")
            status=$?
            if [[ $status -gt 1 ]]; then
                echo "check_withdrawn: could not read $file" >&2
                failed=1
                continue
            fi
            ;;
        *.gds | *.gds.gz)
            names=$(gds_names "$file")
            if [[ $? -ne 0 ]]; then
                echo "check_withdrawn: could not read $file" >&2
                failed=1
                continue
            fi
            found=$(grep -w -- "$withdrawn" <<<"$names")
            ;;
        *)
            echo "check_withdrawn: $file is neither a netlist, a DEF nor a GDS" >&2
            failed=1
            continue
            ;;
    esac

    if [[ -n $found ]]; then
        echo "check_withdrawn: $file uses the withdrawn $withdrawn:" >&2
        head -5 <<<"$found" | sed 's/^/  /' >&2
        failed=1
    else
        echo "check_withdrawn: $file is clean"
    fi
done

exit $failed
