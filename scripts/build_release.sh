#!/bin/sh
# ============================================================================
# build_release.sh   Rebuild a recorded release and check its layout
# ============================================================================
#
#   sh scripts/build_release.sh NAME COMMIT TARGET VARIANT MD5 WORK THREADS
#
# The release's own files are taken from its commit into WORK, its make
# TARGET builds the layout there with an empty build folder, and the final
# DEF of layout variant VARIANT must have the recorded MD5. TARGET may list
# several make targets, separated by commas, made in that order.

set -u
if [ $# -ne 7 ]; then
    echo "usage: build_release.sh NAME COMMIT TARGET VARIANT MD5 WORK THREADS" >&2
    exit 2
fi
name=$1
commit=$2
target=$3
variant=$4
recorded=$5
work=$6
threads=$7

# Clean work tree
git cat-file -e "$commit^{commit}" 2>/dev/null || { echo "RELEASE $name FAIL: no commit $commit in this clone"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
git archive "$commit" | tar -x -C "$work" || { echo "RELEASE $name FAIL: git archive of $commit"; exit 1; }

# Build
start=$(date +%s)
# The caller's make variables must not reach the release, and its build
# folder is its own.
MAKEFLAGS= MFLAGS= make -C "$work" $(echo "$target" | tr ',' ' ') BUILD=build THREADS="$threads" PNR_THREADS="$threads" > "$work/build.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
    tail -20 "$work/build.log"
    echo "RELEASE $name FAIL: make $target exited $status after $seconds s ($work/build.log)"
    exit 1
fi

# Final layout against the record
def="$work/build/flow/results/ihp-sg13g2/cabourg_et/$variant/6_final.def"
if [ ! -s "$def" ]; then
    echo "RELEASE $name FAIL: $def is missing"
    exit 1
fi
actual=$(md5sum < "$def" | cut -d ' ' -f 1)
if [ "$actual" != "$recorded" ]; then
    echo "RELEASE $name FAIL: final DEF MD5 $actual, recorded $recorded"
    exit 1
fi
echo "RELEASE $name PASS: commit $commit, final DEF MD5 $actual, $seconds s"
