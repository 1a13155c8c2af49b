# Builds build/formal/rtl/NAME/rtl: a copy of rtl/ with formal/mutants/NAME.patch applied and each patched module renamed MODULE_mut.
# usage: bash formal/make_mutant.sh NAME   (from the project root; rtl/ itself is never touched)
set -euo pipefail
name=$1
patch_file=formal/mutants/$name.patch
out=build/formal/rtl/$name
[ -f "$patch_file" ] || { echo "make_mutant: no $patch_file" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"
# a real copy (-L), never a link into rtl/, so that the patch below cannot reach rtl/
cp -rL rtl "$out/rtl"
[ ! -L "$out/rtl" ] || { echo "make_mutant: $out/rtl is a link" >&2; exit 1; }
# --forward and no fuzz: a patch that no longer fits the RTL stops the target
patch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d "$out" < "$patch_file"
files=$(sed -n 's#^+++ b/\(rtl/[^[:space:]]*\.v\).*#\1#p' "$patch_file" | sort -u)
[ -n "$files" ] || { echo "make_mutant: $patch_file names no RTL file" >&2; exit 1; }
for f in $files; do
    if cmp -s "rtl/${f#rtl/}" "$out/$f"; then
        echo "make_mutant: $patch_file left $f unchanged" >&2; exit 1
    fi
    module=$(basename "$f" .v)
    sed -i -E "s/^module ${module}\b/module ${module}_mut/" "$out/$f"
    grep -q "^module ${module}_mut\b" "$out/$f" || { echo "make_mutant: no module $module in $f" >&2; exit 1; }
    echo "make_mutant: $name: $f as ${module}_mut"
    diff -u "$f" "$out/$f" | sed -n '/^@@/,$p' | grep '^[-+]' | sed 's/^/    /' || true
done
