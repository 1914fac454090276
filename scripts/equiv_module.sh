#!/bin/sh
# Proves that a module of the RTL is sequentially equivalent to the same
# module at an earlier revision, for a rewrite that must not change function.
# usage: scripts/equiv_module.sh REVISION FILE MODULE [NEW_FILE]
# Exits non-zero unless every equivalence cell is proven.
set -eu
revision=$1
file=$2
module=$3
new_file=${4:-$file}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show "$revision:$file" | sed "s/^module $module\b/module ${module}_before/" > "$work/before.sv"
sed "s/^module $module\b/module ${module}_after/" "$new_file" > "$work/after.sv"
cat > "$work/equiv.ys" <<SCRIPT
read_slang rtl/rtu_pkg.sv $work/before.sv $work/after.sv --top ${module}_before --top ${module}_after
proc
opt_clean
async2sync
equiv_make ${module}_before ${module}_after equiv
hierarchy -top equiv
flatten
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
SCRIPT
yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null || { tail -5 "$work/equiv.log"; echo "equiv: $module differs from $revision"; exit 1; }
grep "Equivalence successfully proven" "$work/equiv.log" > /dev/null || { echo "equiv: no proof in the log"; exit 1; }
grep "are proven" "$work/equiv.log"
echo "equiv: $module equals $revision"
