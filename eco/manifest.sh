#!/bin/sh
# ============================================================================
# manifest.sh   MD5 list of the frozen release inputs
# ============================================================================
#
# sh eco/manifest.sh --release COMMIT > eco/release_1.0.md5
#     writes the list of the inputs as committed at COMMIT
# sh eco/manifest.sh --check eco/release_1.0.md5
#     compares the working tree with the list and exits 1 on any difference

set -eu

FROZEN="rtl constraints flow design.json tools/synth.tcl tools/synth.mk tools/pnr.mk"

list() {
    (cd "$1" && find $FROZEN -type f | LC_ALL=C sort | xargs md5sum)
}

case "${1:-}" in
--release)
    tree=$(mktemp -d)
    trap 'rm -rf "$tree"' EXIT
    git archive "$2" $FROZEN | tar -x -C "$tree"
    list "$tree"
    ;;
--check)
    current=$(mktemp)
    trap 'rm -f "$current"' EXIT
    list . > "$current"
    if ! diff -u "$2" "$current"; then
        echo "frozen inputs differ from $2"
        exit 1
    fi
    echo "frozen inputs match $2 ($(wc -l < "$2") files)"
    ;;
*)
    echo "usage: $0 --release COMMIT | --check LIST" >&2
    exit 2
    ;;
esac
