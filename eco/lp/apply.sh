#!/usr/bin/env bash
# Testbench copy of the low-power revision
set -euo pipefail
project=$(cd "$(dirname "$0")/../.." && pwd)
folder=$1

# Copy the frozen testbench, then apply the third and fifth steppings' patches and the halves run
echo "lp: copying tb/ into $folder"
mkdir -p "$folder"
# Work in a copy of this run's own, so that runs side by side do not meet
new=tb.new.$$
rm -rf "${folder:?}/$new"
cp -r "$project/tb" "$folder/$new"
for stepping in third fifth lp; do
  patch_file="$project/eco/$stepping/tb.patch"
  if [ ! -s "$patch_file" ]; then
    echo "lp: no eco/$stepping/tb.patch, or it is empty"
    exit 1
  fi
  echo "lp: applying eco/$stepping/tb.patch"
  patch --quiet --forward --no-backup-if-mismatch -p1 -d "$folder/$new" < "$patch_file"
done

# Replace the copy only when its content changed, so that later steps see the same files
if [ -d "$folder/tb" ] && diff -r -q "$folder/tb" "$folder/$new" > /dev/null; then
  rm -rf "${folder:?}/$new"
else
  rm -rf "${folder:?}/tb"
  mv "$folder/$new" "$folder/tb"
fi
