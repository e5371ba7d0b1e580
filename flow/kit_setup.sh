#!/usr/bin/env bash
# ASAP7 kit set-up
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit_dir=${KIT_DIR:-$root/build/kit/asap7}
stamp_file=$kit_dir.stamp
withdrawn=fakeram_256x128

if [[ ! -d $source_dir ]]; then
  echo "kit: no platform at $source_dir" >&2
  exit 1
fi

# Hash a tree by path and content
tree_hash() {
  (
    cd "$1"
    find . -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
    find . -type l -printf '%p -> %l\n' | LC_ALL=C sort
  ) | sha256sum | cut -d' ' -f1
}

# List files that carry the withdrawn name
withdrawn_files() {
  (
    cd "$1"
    find . -type f -name "*$withdrawn*"
    find . -type f ! -name '*.gz' -exec grep -l -F -e "$withdrawn" {} + || true
    find . -type f -name '*.gz' -exec sh -c 'for f; do if zcat "$f" | grep -q -F -e "$0"; then echo "$f"; fi; done' "$withdrawn" {} +
  ) | LC_ALL=C sort -u
}

# Wait for another build's copy, since two grades can start side by side in one build folder
mkdir -p "$(dirname "$kit_dir")"
exec 9> "$kit_dir.lock"
flock 9

echo "kit: hashing $source_dir"
source_hash=$(tree_hash "$source_dir")
script_hash=$(sha256sum "${BASH_SOURCE[0]}" | cut -d' ' -f1)
wanted="source $source_hash script $script_hash"

# Keep a copy whose source and content are unchanged
if [[ -f $stamp_file && -d $kit_dir ]]; then
  if [[ "$(sed -n 1p "$stamp_file")" == "$wanted" && "$(sed -n 2p "$stamp_file")" == "copy $(tree_hash "$kit_dir")" ]]; then
    echo "kit: $kit_dir is up to date"
    exit 0
  fi
  echo "kit: source, script or copy changed, copying again"
fi

# Copy the platform
staging=$kit_dir.new
rm -rf "$staging"
echo "kit: copying $source_dir to $kit_dir"
cp -a "$source_dir/." "$staging/"

# Delete every view of the withdrawn macro
mapfile -t doomed < <(withdrawn_files "$staging")
if (( ${#doomed[@]} == 0 )); then
  echo "kit: note: the platform names no $withdrawn"
fi
for file in "${doomed[@]}"; do
  echo "kit: deleting ${file#./}"
  rm -f "$staging/$file"
done

# Check that nothing names it now
left=$(withdrawn_files "$staging")
if [[ -n $left ]]; then
  echo "kit: still naming $withdrawn: $left" >&2
  exit 1
fi

# Replace the copy and stamp it
rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
printf '%s\ncopy %s\n' "$wanted" "$(tree_hash "$kit_dir")" > "$stamp_file"
echo "kit: $kit_dir ready, ${#doomed[@]} files deleted"
