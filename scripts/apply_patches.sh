#!/bin/bash
# ============================================================================
#  apply_patches.sh                Patched source copy of the metal revision
# ============================================================================

# scripts/apply_patches.sh OUT_DIR
set -uo pipefail

if [ $# -ne 1 ] || [ -z "$1" ]; then
  echo "usage: scripts/apply_patches.sh OUT_DIR"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$root/build")
out_dir=$(realpath -m "$1")

# Emptying OUT_DIR is safe only below the build folder
case "$out_dir" in
  "$build"/?*) ;;
  *)
    echo "APPLY FAIL: $1 is not below the build folder ($build)"
    exit 1
    ;;
esac
mkdir -p "$out_dir" || exit 1

# Patches
required=(metal_rtl metal_model metal_bench)
for name in "${required[@]}"; do
  if [ ! -f "$root/eco/$name.patch" ]; then
    echo "APPLY FAIL: eco/$name.patch is missing"
    exit 1
  fi
done
patches=("$root"/eco/metal_*.patch)

# Fresh copy
find "$out_dir" -mindepth 1 -delete || exit 1
for folder in rtl model tb sim; do
  cp -R "$root/$folder" "$out_dir/$folder" || exit 1
done

# Each hunk must apply exactly where it was made. With no fuzz allowed,
# patch still moves a hunk whose lines have shifted and says so with
# "offset", which is refused too.
failed=0
for path in "${patches[@]}"; do
  name=eco/$(basename "$path")
  output=$(cd "$out_dir" && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i "$path" 2>&1)
  status=$?
  echo "$output" | sed "s|^|$name: |"
  if [ "$status" -ne 0 ]; then
    echo "APPLY FAIL: $name, patch exit status $status"
    failed=1
  elif echo "$output" | grep -qiE 'offset|fuzz|reject|hunk .* failed|reversed|skipping|malformed|garbage'; then
    echo "APPLY FAIL: $name did not apply exactly"
    failed=1
  elif ! echo "$output" | grep -q '^patching file '; then
    echo "APPLY FAIL: $name patched no file"
    failed=1
  fi
done

rejects=$(find "$out_dir" \( -name '*.rej' -o -name '*.orig' \) | head -5)
if [ -n "$rejects" ]; then
  echo "APPLY FAIL: left in the copy: $rejects"
  failed=1
fi

# A half-patched copy is removed, so that nothing can run on it
if [ "$failed" -ne 0 ]; then
  find "$out_dir" -mindepth 1 -delete
  echo "APPLY FAIL: copy in $out_dir removed"
  exit 1
fi
echo "APPLY PASS: ${#patches[@]} patches in $out_dir"
