#!/usr/bin/env bash
# Patched copy of the frozen sources for the ECO
# usage: eco/source.sh SRC_DIR [PATCH...]
set -euo pipefail

src=$1
shift

rm -rf "$src"
mkdir -p "$src"
cp -r rtl tb design.json "$src/"

# The equivalence run reads design.json and the tool scripts from its
# working folder, which is this copy.
ln -s "$(pwd)/tools" "$src/tools"

# files a patch may touch
for patch in "$@"; do
  test -s "$patch" || { echo "eco source: FAIL, patch $patch is missing or empty"; exit 1; }
  while read -r path; do
    case "$path" in
      rtl/*|tb/*) ;;
      scripts/tables.py)
        mkdir -p "$src/scripts"
        cp scripts/tables.py "$src/scripts/" ;;
      *)
        echo "eco source: FAIL, $patch changes $path, outside rtl/, tb/ and scripts/tables.py"
        exit 1 ;;
    esac
  done < <(sed -n 's|^+++ [^/]*/\([^[:space:]]*\).*|\1|p' "$patch" | sort -u)
done

# Each patch must apply without fuzz, and leaves no reject file.
: > "$src/patches.new"
for patch in "$@"; do
  if ! patch -p1 -s -F 0 -N --no-backup-if-mismatch -r - -d "$src" < "$patch"; then
    echo "eco source: FAIL, $patch does not apply cleanly"
    exit 1
  fi
  sha256sum "$patch" >> "$src/patches.new"
  echo "eco source: applied $patch"
done

# The table package must be what its patched generator writes.
if [ -f "$src/scripts/tables.py" ]; then
  python3 "$src/scripts/tables.py" "$src/tables_check.sv"
  if ! cmp -s "$src/tables_check.sv" "$src/rtl/pcc_tables_pkg.sv"; then
    echo "eco source: FAIL, rtl/pcc_tables_pkg.sv differs from what the patched scripts/tables.py writes"
    exit 1
  fi
  rm "$src/tables_check.sv"
fi
mv "$src/patches.new" "$src/patches.txt"
echo "eco source: $# patches applied in $src"
