#!/usr/bin/env bash
# ECO patch check

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-eco-patch
scratch=${CHECK_SCRATCH:-build/eco1/patch_test}
patch_file=${CHECK_PATCH:-eco/cem_eco1.patch}
copy=${CHECK_COPY:-build/eco1/src}
base=${CHECK_BASE:-.}
items=(rtl model tb doc/spec.rst doc/interface.rst)

# Stop with the check's FAIL line.
fail() {
  echo "eco patch: $*"
  echo "FAIL $name: $*"
  exit 1
}

# Keep the file names of a unified diff below its top folder, and drop dates and diff command lines.
normalize() {
  sed -E -e '/^diff /d' -e 's#^(---|\+\+\+) [^/]+/([^[:space:]]+).*#\1 \2#'
}

rm -rf "$scratch"
mkdir -p "$scratch/base" "$scratch/patched"
test -s "$patch_file" || fail "no patch at $patch_file"

# Copy the sources that the patch starts from twice and apply the patch to one of them, with no fuzz.
echo "eco patch: applying $patch_file to a fresh copy of ${items[*]} from $base"
for item in "${items[@]}"; do
  test -e "$base/$item" || fail "no $item in $base"
  for copy_root in "$scratch/base" "$scratch/patched"; do
    mkdir -p "$copy_root/$(dirname "$item")"
    cp -r "$base/$item" "$copy_root/$item"
  done
done
patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$scratch/patched" < "$patch_file" > "$scratch/patch.log" 2>&1 \
  || { sed 's/^/  /' "$scratch/patch.log"; fail "$patch_file does not apply to the sources in $base"; }
sed 's/^/  /' "$scratch/patch.log"

# The fresh copy must differ from the sources exactly as the patch says.
(cd "$scratch" && diff -ruN base patched) | normalize > "$scratch/made.diff"
normalize < "$patch_file" > "$scratch/patch.diff"
if ! cmp -s "$scratch/made.diff" "$scratch/patch.diff"; then
  diff "$scratch/patch.diff" "$scratch/made.diff" | head -n 20 | sed 's/^/  /'
  fail "the patched copy differs from the sources in $base otherwise than $patch_file says"
fi
files=$(grep -E '^\+\+\+ ' "$scratch/made.diff" | cut -c5- | tr '\n' ' ')
hunks=$(grep -c '^@@ ' "$scratch/made.diff")
echo "eco patch: the fresh copy differs from the sources in $base in $hunks hunks of ${files% }, as the patch says"

# The copy that the build uses must equal the fresh one.
test -d "$copy" || fail "no patched copy at $copy"
for item in "${items[@]}"; do
  label=${item//\//_}
  if ! diff -r "$scratch/patched/$item" "$copy/$item" > "$scratch/copy_$label.diff" 2>&1; then
    head -n 10 "$scratch/copy_$label.diff" | sed 's/^/  /'
    fail "the build's copy $copy/$item differs from the fresh patched copy"
  fi
done
echo "PASS $name: $patch_file applies exactly, changes ${files% } in $hunks hunks and nothing else, and $copy equals the patched sources"
