#!/usr/bin/env bash
# Patched copies of the RTL and the testbench
set -euo pipefail
project=$(cd "$(dirname "$0")/../.." && pwd)
folder=$1

# Copy the frozen sources, then apply each patch that is present
echo "third: copying rtl/ and tb/ into $folder"
mkdir -p "$folder"
# Work in copies of this run's own, so that runs side by side do not meet
new=new.$$
rm -rf "$folder/rtl.$new" "$folder/tb.$new"
cp -r "$project/rtl" "$folder/rtl.$new"
cp -r "$project/tb" "$folder/tb.$new"
for part in rtl tb; do
  patch_file="$project/eco/third/$part.patch"
  if [ ! -f "$patch_file" ]; then
    echo "third: no $part.patch"
    exit 1
  fi
  if [ ! -s "$patch_file" ]; then
    echo "third: $part.patch is empty, so the $part copy is unchanged"
    continue
  fi
  echo "third: applying $part.patch"
  patch --quiet --forward --no-backup-if-mismatch -p1 -d "$folder/$part.$new" < "$patch_file"
done

# Replace a copy only when its content changed, so that later steps see the same files
for part in rtl tb; do
  if [ -d "$folder/$part" ] && diff -r -q "$folder/$part" "$folder/$part.$new" > /dev/null; then
    rm -rf "$folder/$part.$new"
  else
    rm -rf "$folder/$part"
    mv "$folder/$part.$new" "$folder/$part"
  fi
done
