#!/bin/sh
# stamp.sh STAMP FILE... [-- WORD...]
# The stamp holds a hash of the files' contents and the words, and is rewritten only when that hash changes,
# so that make reruns a step on a change of content and not of date.
stamp=$1
shift
: > "$stamp.list" || exit 1
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sha256sum "$1" >> "$stamp.list" || exit 1
  shift
done
[ "$1" = "--" ] && shift
echo "$*" >> "$stamp.list"
sha256sum < "$stamp.list" > "$stamp.new"
rm -f "$stamp.list"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
