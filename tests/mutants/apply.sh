#!/usr/bin/env bash
set -euo pipefail
patch_file=$1
out=$2

rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d "$out" < "$patch_file"
