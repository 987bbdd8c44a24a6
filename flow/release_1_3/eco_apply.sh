#!/bin/bash
# eco_apply.sh PATCH OUT_DIR [SOURCE_ROOT]
# Copies every file that PATCH changes (its "+++ b/PATH" lines) from SOURCE_ROOT (the project's root by default) into
# a staging folder, applies PATCH there with no fuzz, and moves the patched copies to OUT_DIR/PATH. Every hunk must
# apply exactly where the patch places it: a failed or reversed hunk, fuzz, an offset, a file that the patch names but
# SOURCE_ROOT lacks, or a patched copy equal to its source stops it, with the copies of that patch removed from OUT_DIR,
# so that no stale copy is left.
patch_file=$1
out_dir=$2
source_root=${3:-.}
if [ -z "$patch_file" ] || [ -z "$out_dir" ]; then
  echo "usage: eco_apply.sh PATCH OUT_DIR [SOURCE_ROOT]"
  exit 2
fi
refuse() {
  echo "FAIL eco: $patch_file does not apply cleanly to $source_root: $1"
  for file in $files; do rm -f "$out_dir/$file"; done
  [ -n "$staging" ] && rm -rf "$staging"
  exit 1
}
[ -f "$patch_file" ] || { echo "FAIL eco: $patch_file is missing"; exit 1; }
files=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
[ -n "$files" ] || refuse "it names no file"
mkdir -p "$out_dir" || exit 1
staging=$(mktemp -d "$out_dir/.staging.XXXXXX") || exit 1
for file in $files; do
  [ -f "$source_root/$file" ] || refuse "$source_root/$file is missing"
  mkdir -p "$staging/$(dirname "$file")" && cp "$source_root/$file" "$staging/$file" || refuse "cannot copy $file"
done
log=$staging/patch.log
if ! patch -p1 --no-backup-if-mismatch -F0 -N --reject-file=- -d "$staging" -i "$(realpath "$patch_file")" \
  > "$log" 2>&1; then
  sed 's/^/  /' "$log"
  refuse "patch refused a hunk"
fi
# patch names each file it patches and is otherwise silent on a hunk that applies where it is placed, so any other
# line is an offset, fuzz or a hunk ignored
if grep -qv "^patching file " "$log"; then
  sed 's/^/  /' "$log"
  refuse "patch reported on a hunk"
fi
for file in $files; do
  cmp -s "$source_root/$file" "$staging/$file" && refuse "$file is unchanged"
done
for file in $files; do
  mkdir -p "$out_dir/$(dirname "$file")" && mv -f "$staging/$file" "$out_dir/$file" || refuse "cannot move $file"
  echo "patched $out_dir/$file"
done
rm -rf "$staging"
